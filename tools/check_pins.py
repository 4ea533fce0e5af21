#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Check of the constraint file against ports and banks
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# ----------------------------------------------------------------------------
# Bank plan of the architecture, floorplan and pins section
# ----------------------------------------------------------------------------
LEFT, RIGHT, TOP, BOTTOM = {6, 7}, {2, 3}, {0, 1}, {8}
PORT_BANKS = {
    "clk_ref_25": LEFT, "rst_n_ext": LEFT, "gate_in": LEFT, "interlock_n": LEFT,
    "dac_data": RIGHT, "dac_sclk": RIGHT, "dac_cs_n": RIGHT, "dac_ldac_n": RIGHT,
    "trigger_out": RIGHT, "status_led": RIGHT,
    "sdram_clk": TOP, "sdram_cke": TOP, "sdram_cs_n": TOP, "sdram_ras_n": TOP, "sdram_cas_n": TOP,
    "sdram_we_n": TOP, "sdram_ba": TOP, "sdram_addr": TOP, "sdram_dqm": TOP, "sdram_dq": TOP,
    "usb_clk": TOP, "usb_data": TOP, "usb_rxf_n": TOP, "usb_txe_n": TOP, "usb_rd_n": TOP,
    "usb_wr_n": TOP, "usb_oe_n": TOP, "usb_siwu_n": TOP,
    "flash_cs_n": BOTTOM, "flash_mosi": BOTTOM, "flash_miso": BOTTOM, "flash_wp_n": BOTTOM,
    "flash_hold_n": BOTTOM,
}
# clock port, required pin function pattern, frequency in MHz
CLOCK_PORTS = {
    "clk_ref_25": (r"^[UL][LR]C_GPLL\dT_IN$", 25.0),
    "usb_clk": (r"^[UL][LR]C_GPLL\dT_IN$", 60.0),
}
IO_VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2",
}


class LpfError(Exception):
    pass


def load_pins(database):
    with open(database) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for ball, location in iodb["packages"][PACKAGE].items():
        info = metadata[(location["row"], location["col"], location["pio"])]
        pins[ball] = (info["bank"], info.get("function", ""))
    return pins


def load_ports(netlist, top):
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if top is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).lstrip("0") not in ("", "0")]
        if len(tops) != 1:
            raise LpfError(f"netlist has {len(tops)} top modules, give --top")
        top = tops[0]
    if top not in modules:
        raise LpfError(f"module {top} is not in the netlist")
    ports = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        offset = int(port.get("offset", 0))
        if width == 1 and offset == 0:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    return ports


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def load_source_ports(path):
    """Ports from the header of a SystemVerilog top module, one per line."""
    text = open(path).read()
    header = text[text.index("module "):text.index(");")]
    ports = {}
    for line in header.splitlines()[1:]:
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise LpfError(f"unparsed port line in {path}: {line.strip()}")
        direction, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4)
        if high is None:
            ports[name] = direction
        else:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise LpfError(f"no port found in {path}")
    return ports


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_lpf(path):
    with open(path) as handle:
        text = handle.read()
    statements = []
    body = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        body.append((number, line))
    buffer, start = "", None
    for number, line in body:
        for character in line:
            if start is None and not character.isspace():
                start = number
            if character == ";":
                statements.append((start, buffer.split()))
                buffer, start = "", None
            else:
                buffer += character
        buffer += " "
    if buffer.strip():
        raise LpfError(f"line {start}: statement without ';'")

    locate = defaultdict(list)
    iobuf = defaultdict(list)
    frequency = {}
    vccio = {}
    for number, words in statements:
        if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
            locate[unquote(words[2])].append((number, unquote(words[4])))
        elif len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT":
            settings = {}
            for setting in words[3:]:
                key, equals, value = setting.partition("=")
                if not equals or not value:
                    raise LpfError(f"line {number}: '{setting}' is not KEY=VALUE")
                settings[key] = value
            iobuf[unquote(words[2])].append((number, settings))
        elif len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET") \
                and words[4].upper() == "MHZ":
            frequency[unquote(words[2])] = float(words[3])
        elif len(words) == 5 and words[0] == "BANK" and words[2] == "VCCIO" and words[4] == "V":
            vccio[int(words[1])] = words[3]
        else:
            raise LpfError(f"line {number}: statement '{' '.join(words)}' is not understood")
    return locate, iobuf, frequency, vccio


def check(ports, lpf, pins):
    locate, iobuf, frequency, vccio = lpf
    errors = []
    site_users = defaultdict(list)
    bank_standards = defaultdict(set)

    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"{name}: constrained but not a top-level port")

    for name in sorted(ports):
        base = name.split("[")[0]
        if len(locate[name]) != 1:
            errors.append(f"{name}: {len(locate[name])} LOCATE lines")
        if len(iobuf[name]) != 1:
            errors.append(f"{name}: {len(iobuf[name])} IOBUF lines")
        if base not in PORT_BANKS:
            errors.append(f"{name}: port has no bank rule")
        if not locate[name]:
            continue
        site = locate[name][0][1]
        site_users[site].append(name)
        if site not in pins:
            errors.append(f"{name}: site {site} is not a {PACKAGE} user pin")
            continue
        bank, function = pins[site]
        if base in PORT_BANKS and bank not in PORT_BANKS[base]:
            errors.append(f"{name}: site {site} is in bank {bank}, plan allows {sorted(PORT_BANKS[base])}")
        if base in CLOCK_PORTS and not any(re.match(CLOCK_PORTS[base][0], f) for f in function.split("/")):
            errors.append(f"{name}: site {site} ({function or 'no function'}) is not a clock input of the right kind")
        if iobuf[name]:
            standard = iobuf[name][0][1].get("IO_TYPE")
            if standard is None:
                errors.append(f"{name}: IOBUF has no IO_TYPE")
            elif standard not in IO_VCCIO:
                errors.append(f"{name}: I/O standard {standard} is not a single-ended standard of the plan")
            else:
                bank_standards[bank].add(IO_VCCIO[standard])

    for site, users in sorted(site_users.items()):
        if len(users) > 1:
            errors.append(f"site {site} is used by {', '.join(users)}")

    for bank, supplies in sorted(bank_standards.items()):
        if len(supplies) > 1:
            errors.append(f"bank {bank} mixes supplies {sorted(supplies)}")
        if bank not in vccio:
            errors.append(f"bank {bank} has no BANK VCCIO line")
        elif supplies != {vccio[bank]}:
            errors.append(f"bank {bank} is supplied at {vccio[bank]} V, its pins need {sorted(supplies)}")

    for name, (_, target) in CLOCK_PORTS.items():
        if name in ports and frequency.get(name) != target:
            errors.append(f"{name}: FREQUENCY is {frequency.get(name)}, plan is {target} MHz")

    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the top-level ports and the bank plan.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="yosys JSON netlist holding the top module")
    source.add_argument("--top-source", help="SystemVerilog file whose module header lists the ports")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DEFAULT_DATABASE))
    args = parser.parse_args()

    try:
        pins = load_pins(args.database)
        if args.netlist:
            ports = load_ports(args.netlist, args.top)
        else:
            ports = load_source_ports(args.top_source)
        errors = check(ports, parse_lpf(args.lpf), pins)
    except (OSError, KeyError, ValueError, LpfError) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"FAIL {error}")
    print(f"check_pins: {len(ports)} port bits, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
