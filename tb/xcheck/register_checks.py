#!/usr/bin/env python3
# ============================================================================
# register_checks.py  Checked register lists for the four-state run
# ============================================================================

import argparse
import collections
import json
import re
import sys

DOMAINS = {"clk_solve": "solve", "clk_sample": "sample", "clk_mem": "mem", "usb_clk": "usb"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre"}
RESET_FLOPS = {"$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
STOPS = FLOPS | {"$memrd", "$memrd_v2", "$mem", "$mem_v2", "EHXPLLL", "MULT18X18D"}
RESET_NAME = re.compile(r"^(rst\w*|\w*_rst_n|\w*_rst|lane_reset)$")


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append((name, None if len(bits) == 1 else index + net.get("offset", 0)))
    return names


def public(candidates):
    visible = [entry for entry in candidates if not entry[0].startswith("$")]
    # the deepest name is the register's own, the others are port aliases
    return min(visible, key=lambda entry: (-entry[0].count("."), len(entry[0]))) if visible else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"]["grassbird_top"]
    names = bit_names(module)
    cells = module["cells"]

    # Drivers of every bit
    driver = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell

    def cone(start, stop_at_reset):
        found, seen, stack = [], set(), [bit for bit in start if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if stop_at_reset and any(RESET_NAME.match(name.split(".")[-1]) for name, _ in names[bit]):
                return True
            cell = driver.get(bit)
            if cell is None:
                continue
            if cell["type"] in STOPS:
                found.append(cell)
                continue
            for port, bits in cell["connections"].items():
                # a tristate's data reaches the pin only while enabled, where the pin check sees it
                if cell["type"] == "$tribuf" and port == "A":
                    continue
                if cell["port_directions"].get(port) == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
        return False if stop_at_reset else found

    # Registers behind the output pins
    pin_bits = []
    for port in module["ports"].values():
        if port["direction"] in ("output", "inout"):
            pin_bits.extend(port["bits"])
    pin_cells = {id(cell) for cell in cone(pin_bits, False) if cell["type"] in FLOPS}

    # Every flop bit by domain and kind
    clock_domain = {}
    for name, domain in DOMAINS.items():
        clock_domain[module["netnames"][name]["bits"][0]] = domain
    groups = collections.defaultdict(list)
    unnamed = collections.Counter()
    skipped = collections.Counter()
    for cell in cells.values():
        if cell["type"] not in FLOPS:
            continue
        domain = clock_domain.get(cell["connections"]["CLK"][0])
        if domain is None:
            sys.exit(f"flop on an unknown clock: {cell['connections']['CLK']}")
        if id(cell) in pin_cells:
            kind = "pin"
        elif cell["type"] in RESET_FLOPS:
            control = cell["connections"].get("ARST") or cell["connections"].get("SRST") or \
                cell["connections"].get("SET", []) + cell["connections"].get("CLR", [])
            kind = "state" if cone(control, True) else None
        else:
            kind = None
        if kind is None:
            skipped[domain] += len(cell["connections"]["Q"])
            continue
        for bit in cell["connections"]["Q"]:
            entry = public(names[bit]) if isinstance(bit, int) else None
            if entry is None:
                unnamed[domain] += 1
                continue
            unit = entry[0].split(".")[0]
            groups[(domain, kind, unit)].append(entry)

    # One line per bit, each group's bits together
    with open(args.output, "w") as handle:
        for (domain, kind, unit), entries in sorted(groups.items()):
            for name, index in sorted(set(entries), key=lambda entry: (entry[0], entry[1] or 0)):
                handle.write(f"{domain} {kind} {unit} {name} {'-' if index is None else index}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"{'domain':8}{'kind':7}{'unit':12}{'bits':>7}\n")
        for (domain, kind, unit), entries in sorted(groups.items()):
            handle.write(f"{domain:8}{kind:7}{unit:12}{len(set(entries)):7}\n")
        for domain in DOMAINS.values():
            handle.write(f"{domain:8}{'free':7}{'':12}{skipped[domain]:7}\n")
            if unnamed[domain]:
                handle.write(f"{domain:8}{'nameless':7}{'':12}{unnamed[domain]:7}\n")


if __name__ == "__main__":
    main()
