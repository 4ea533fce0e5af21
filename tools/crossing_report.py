#!/usr/bin/env python3
# ============================================================================
# crossing_report.py  Routed clock crossings against their listed bounds
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque

# First synchronizer flops of each block, after the instance name. An
# instance counts as found only with the parts its block always keeps,
# because yosys merges equal reset flops across instances. The acknowledge
# of a pulse_sync goes when its busy output is not used. Each half of a
# crossing_gate takes the other half's up flag and its echo of this half's.
INDEX = r"(?:\[\d+\])*"
GATE = r"gate\.[ab]_(?:peer|echo)_sync"
GATE_PARTS = {f"gate.{half}_{kind}_sync" for half in "ab" for kind in ("peer", "echo")}
FIRST_FLOPS = {
    "sync_bit": rf"\.stage{INDEX}",
    "reset_sync": rf"\.chain{INDEX}",
    "pulse_sync": rf"\.(?P<part>toggle_sync|ack_sync|{GATE})\.stage{INDEX}",
    "async_fifo": rf"\.(?:(?P<part>wr_ptr_sync|rd_ptr_sync|{GATE})\.stage|rd_data|storage\.\S+){INDEX}",
    "block_ram": r"\.\S+",
    "held": "",
    "io_register": "",
    "interface": "",
}
PARTS = {
    "pulse_sync": {"toggle_sync"} | GATE_PARTS,
    "async_fifo": {"wr_ptr_sync", "rd_ptr_sync"} | GATE_PARTS,
}
# Blocks whose instance holds synchronizers in both directions
BOTH_WAYS = ("pulse_sync", "async_fifo")
UNCLOCKED = {"TRELLIS_IO": "pin", "EHXPLLL": "pll"}
FIELDS = ["source", "destination", "signals", "block", "instance", "count", "per_lane", "bound_ns"]


class CrossingError(Exception):
    pass


# ----------------------------------------------------------------------------
# Crossing list
# ----------------------------------------------------------------------------

def read_list(path, lanes):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise CrossingError(f"{path}: header is {reader.fieldnames}, not {FIELDS}")
            rows = list(reader)
    except OSError as error:
        raise CrossingError(f"{path}: {error}")
    if not rows:
        raise CrossingError(f"{path}: no crossing listed")
    for number, row in enumerate(rows, start=2):
        where = f"{path}:{number}"
        if row["block"] not in FIRST_FLOPS:
            raise CrossingError(f"{where}: block {row['block']!r} is not one of {', '.join(FIRST_FLOPS)}")
        if row["source"] == "any" and row["block"] != "reset_sync":
            raise CrossingError(f"{where}: only a reset_sync line may take any source")
        if row["per_lane"] not in ("yes", "no"):
            raise CrossingError(f"{where}: per_lane must be yes or no")
        try:
            row["regex"] = re.compile(f"({row['instance']}){FIRST_FLOPS[row['block']]}")
            count = int(row["count"])
            row["bound"] = None if row["bound_ns"] == "-" else float(row["bound_ns"])
        except (re.error, ValueError) as error:
            raise CrossingError(f"{where}: {error}")
        if row["per_lane"] == "yes":
            if lanes is None:
                raise CrossingError(f"{where}: a per-lane count needs --lanes")
            count *= lanes
        row["expected"] = count
        row["line"] = number
    return rows

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
# nextpnr writes one statement a line. Every line must be one of these, so a
# cut or foreign file stops the check instead of losing paths.

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
LINE_FORMS = [
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider", re.compile(r"\(DIVIDER (\S)\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (\d+)(ps|ns)\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?((?:\\.|[^\\)])*)\)$")),
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                             + TRIPLE + " " + TRIPLE + r"\)$")),
    ("close", re.compile(r"\)$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, divider):
    index = len(text) - 1
    while index > 0 and not (text[index] == divider and text[index - 1] != "\\"):
        index -= 1
    if index <= 0:
        raise CrossingError(f"no pin in {text!r}")
    return unescape(text[:index]), text[index + 1:]


class Timing:
    """Cells, arcs and checks of one SDF file, delays in ns (the maximum)."""

    def __init__(self):
        self.celltype = {}
        self.interconnect = []
        self.iopath = []
        self.setup = {}


def read_sdf(path):
    timing = Timing()
    scale = None
    divider = "/"
    depth = 0
    cell = None
    try:
        handle = open(path)
    except OSError as error:
        raise CrossingError(f"{path}: {error}")
    with handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line:
                continue
            for kind, form in LINE_FORMS:
                match = form.match(line)
                if match:
                    break
            else:
                raise CrossingError(f"{path}:{number}: unparsed line {line[:100]!r}")
            if kind == "open":
                depth += 1
                if match.group(1) == "CELL":
                    cell = {"type": None, "instance": None}
            elif kind == "close":
                depth -= 1
                if depth < 0:
                    raise CrossingError(f"{path}:{number}: unbalanced parenthesis")
            elif kind == "header":
                continue
            elif kind == "divider":
                divider = match.group(1)
            elif kind == "timescale":
                scale = float(match.group(1)) * (1e-3 if match.group(2) == "ps" else 1.0)
            elif kind == "celltype":
                cell["type"] = match.group(1)
            elif kind == "instance":
                cell["instance"] = unescape(match.group(1))
                if cell["instance"]:
                    timing.celltype[cell["instance"]] = cell["type"]
            elif scale is None:
                raise CrossingError(f"{path}:{number}: delay before the TIMESCALE line")
            elif kind == "interconnect":
                source = split_pin(match.group(1), divider)
                sink = split_pin(match.group(2), divider)
                timing.interconnect.append((source, sink, int(match.group(5)) * scale))
            elif kind == "iopath":
                timing.iopath.append((cell["instance"], match.group(1), match.group(2),
                                      int(match.group(5)) * scale))
            elif kind == "setuphold":
                key = (cell["instance"], match.group(1), match.group(2))
                timing.setup[key] = max(timing.setup.get(key, 0.0), int(match.group(5)) * scale)
    if depth != 0:
        raise CrossingError(f"{path}: file ends inside a statement (depth {depth}), so it is cut short")
    if not timing.interconnect or not timing.setup:
        raise CrossingError(f"{path}: no interconnect or no timing check")
    return timing

# ----------------------------------------------------------------------------
# Clock domains and paths
# ----------------------------------------------------------------------------

def clock_name(instance, pin, celltype):
    if celltype == "DCCA":
        name = instance.removeprefix("$gbuf$").removesuffix("$TRELLIS_IO_IN")
    else:
        name = f"{instance}/{pin}"
    return name.removeprefix("clk_").removesuffix("_clk")


def find_crossings(timing):
    """Every sequential input whose data starts in another domain, and every
    RAM written in one domain and read in another."""
    driver = {sink: source for source, sink, _ in timing.interconnect}
    clock_pins = {(instance, clock) for instance, _, clock in timing.setup}
    clock_pins |= {sink for source, sink, _ in timing.interconnect
                   if timing.celltype.get(source[0]) == "DCCA"}

    def domain(instance, pin):
        source = driver.get((instance, pin))
        if source is None:
            return None
        return clock_name(source[0], source[1], timing.celltype.get(source[0]))

    # Arcs of the data graph
    successors = defaultdict(list)
    indegree = defaultdict(int)
    starts = defaultdict(dict)
    for instance, pin_in, pin_out, delay in timing.iopath:
        if timing.celltype.get(instance) == "DCCA":
            continue
        if (instance, pin_in) in clock_pins:
            launch = domain(instance, pin_in)
            if launch is not None:
                starts[(instance, pin_out)][launch] = (delay, instance)
            continue
        successors[(instance, pin_in)].append(((instance, pin_out), delay))
        indegree[(instance, pin_out)] += 1
    for source, sink, delay in timing.interconnect:
        if sink in clock_pins or timing.celltype.get(sink[0]) == "DCCA":
            continue
        successors[source].append((sink, delay))
        indegree[sink] += 1
    for source in list(successors):
        kind = UNCLOCKED.get(timing.celltype.get(source[0]))
        if kind and indegree[source] == 0 and source not in starts:
            starts[source][kind] = (0.0, source[0])

    # A LUT RAM read port carries the write domain's data, untimed.
    ram_write = {}
    for (instance, _, clock) in timing.setup:
        if timing.celltype.get(instance) == "TRELLIS_COMB" and clock == "WCK":
            ram_write[instance] = domain(instance, clock)
    for instance, pin_in, pin_out, _ in timing.iopath:
        if instance in ram_write and ram_write[instance] is not None:
            starts[(instance, pin_out)]["ram:" + ram_write[instance]] = (0.0, instance)

    # Longest arrival per launch domain, in topological order
    arrival = defaultdict(dict)
    for node, launches in starts.items():
        arrival[node].update(launches)
    queue = deque(node for node in set(successors) | set(starts) if indegree[node] == 0)
    while queue:
        node = queue.popleft()
        here = arrival.get(node, {})
        for successor, delay in successors.get(node, ()):
            there = arrival[successor]
            for launch, (time, origin) in here.items():
                if launch not in there or there[launch][0] < time + delay:
                    there[launch] = (time + delay, origin)
            indegree[successor] -= 1
            if indegree[successor] == 0:
                queue.append(successor)
    stuck = [node for node, count in indegree.items() if count > 0]
    if stuck:
        raise CrossingError(f"combinational loop through {len(stuck)} pins, first {stuck[0][0]}/{stuck[0][1]}")

    unclocked = sorted({instance for instance, _, clock in timing.setup if domain(instance, clock) is None})
    if unclocked:
        raise CrossingError(f"{len(unclocked)} timed cells have no clock, first {unclocked[0]}")

    # Endpoints
    crossings = []
    for (instance, pin, clock), setup in timing.setup.items():
        capture = domain(instance, clock)
        if capture is None:
            continue
        for launch, (time, origin) in arrival.get((instance, pin), {}).items():
            if launch == capture:
                continue
            if launch.startswith("ram:"):
                if launch[4:] == capture:
                    continue
                crossings.append({"source": launch[4:], "destination": capture, "cell": instance, "pin": pin,
                                  "origin": origin, "delay": None, "kind": "ram"})
            else:
                kind = launch if launch in UNCLOCKED.values() else "register"
                crossings.append({"source": launch, "destination": capture, "cell": instance, "pin": pin,
                                  "origin": origin, "delay": time + setup, "kind": kind})

    # Input registers in the I/O cells take the pad without a timed arc.
    for instance, pin_in, pin_out, _ in timing.iopath:
        if timing.celltype.get(instance) in ("IOLOGIC", "SIOLOGIC") and pin_out == "INFF":
            capture = domain(instance, pin_in)
            if capture is not None:
                crossings.append({"source": "pin", "destination": capture, "cell": instance, "pin": "INFF",
                                  "origin": instance, "delay": None, "kind": "pin"})

    # Block RAMs with a port in each domain
    for instance, celltype in timing.celltype.items():
        if celltype != "DP16KD":
            continue
        ports = {port: domain(instance, "CLK" + port) for port in "AB"}
        if None in ports.values() or ports["A"] == ports["B"]:
            continue
        writes = [port for port in "AB" if (instance, f"WE{port}") in driver]
        for port in writes or "A":
            other = "B" if port == "A" else "A"
            crossings.append({"source": ports[port], "destination": ports[other], "cell": instance,
                              "pin": "CLK" + other, "origin": instance, "delay": None, "kind": "ram"})
    return crossings

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def read_names(path):
    """Every net name of each flop's output, and the RTL line of each cell,
    from the synthesized netlist. Yosys merges equal flops of several
    instances, and the merged flop keeps the names of all of them."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CrossingError(f"{path}: {error}")
    if len(tops) != 1:
        raise CrossingError(f"{path}: {len(tops)} top modules, expected one")
    aliases = defaultdict(list)
    for name, net in tops[0].get("netnames", {}).items():
        for bit in net.get("bits", []):
            aliases[bit].append(name)
    names = {}
    for name, cell in tops[0].get("cells", {}).items():
        found = [""]
        for entry in cell.get("attributes", {}).get("src", "").split("|"):
            match = re.match(r"(.*\.sv):(\d+)", entry)
            if match:
                source = match.group(1)
                source = source[source.find("rtl/"):] if "rtl/" in source else source.rsplit("/", 1)[-1]
                found[0] = f"{source}:{match.group(2)}"
                break
        for bit in cell.get("connections", {}).get("Q", []):
            found += aliases.get(bit, [])
        names[name] = found
    if not names:
        raise CrossingError(f"{path}: no cell in the top module")
    return names


def crossing_names(crossing, names):
    cell = crossing["cell"]
    base = cell.split("$")[0] if not cell.startswith("$") else cell
    return [base, re.sub(r"_TRELLIS_\w*$", "", base)] + [name for name in names.get(cell, names.get(base, []))
                                                           if name]


def readable(cell, names):
    """A net name of the cell's output that a reader recognises, else its RTL line."""
    candidates = names.get(cell, names.get(cell.split("$")[0], []))
    clean = [name for name in candidates[1:] if not re.search(r"\$|_LUT4|_TRELLIS|_CCU2", name)]
    if clean:
        return min(clean, key=len)
    return candidates[0] if candidates and candidates[0] else cell


def row_instances(row, crossing, names):
    pair = (crossing["source"], crossing["destination"])
    wanted = (row["source"], row["destination"])
    if row["block"] == "interface":
        # Matched on the pad, since it feeds many registers of its interface
        if crossing["kind"] != "pin" or row["source"] != "pin" or row["destination"] != crossing["destination"]:
            return {}
        match = row["regex"].fullmatch(crossing["origin"].split("$")[0])
        return {match.group(1): {None}} if match else {}
    if row["block"] == "reset_sync" and row["source"] == "any":
        if crossing["destination"] != row["destination"] or crossing["pin"] != "LSR":
            return {}
    elif crossing["kind"] in ("pin", "pll"):
        if row["source"] != crossing["kind"] or row["destination"] != crossing["destination"]:
            return {}
    elif pair != wanted and not (row["block"] in BOTH_WAYS and pair == wanted[::-1]):
        return {}
    found = defaultdict(set)
    for name in crossing_names(crossing, names):
        match = row["regex"].fullmatch(name)
        if match:
            found[match.group(1)].add(match.groupdict().get("part"))
    # Yosys can leave a reset_sync flop with none of its RTL names, for
    # example where its output is inverted into a LUT. Known only by its RTL
    # line, it counts for the one reset_sync line of its domain, if there is
    # only one, and names no instance.
    if not found and row.get("sole_reset"):
        line = names.get(crossing["cell"], names.get(crossing["cell"].split("$")[0], [""]))[0]
        if line.startswith("rtl/common/reset_sync.sv:"):
            found[""] = set()
    return found


def judge(rows, crossings, names):
    failures = []
    found = {id(row): defaultdict(set) for row in rows}
    paths = {id(row): 0 for row in rows}
    worst = {id(row): None for row in rows}
    unlisted = []
    reset_rows = defaultdict(list)
    for row in rows:
        if row["block"] == "reset_sync" and row["source"] == "any":
            reset_rows[row["destination"]].append(row)
    for row in rows:
        row["sole_reset"] = reset_rows.get(row["destination"]) == [row]
    for crossing in crossings:
        matched = False
        for row in rows:
            instances = row_instances(row, crossing, names)
            if not instances:
                continue
            matched = True
            paths[id(row)] += 1
            for instance, parts in instances.items():
                found[id(row)][instance] |= parts
            if row["block"] == "interface":
                continue
            if crossing["delay"] is not None and (worst[id(row)] is None
                                                   or crossing["delay"] > worst[id(row)]["delay"]):
                worst[id(row)] = crossing
        if not matched:
            unlisted.append(crossing)

    lines = [f"{'Line':>4}  {'From':<6} {'To':<6} {'Block':<11} {'Found':>7} {'Paths':>6} "
             f"{'Delay ns':>9} {'Bound ns':>9}  {'Result':<6}  Signals"]
    for row in rows:
        needed = PARTS.get(row["block"], set())
        instances = [name for name, parts in found[id(row)].items() if name and needed <= parts]
        path = worst[id(row)]
        result = "pass"
        for name, parts in sorted(found[id(row)].items()):
            if name and not needed <= parts:
                failures.append(f"line {row['line']} ({row['signals']}): {name} has no "
                                f"{', '.join(sorted(needed - parts))}")
        if len(instances) != row["expected"]:
            result = "FAIL"
            failures.append(f"line {row['line']} ({row['signals']}): {len(instances)} of {row['expected']} "
                            f"{row['block']} instances found")
        if path is not None:
            if row["bound"] is None:
                result = "FAIL"
                failures.append(f"line {row['line']} ({row['signals']}): a timed path and no bound")
            elif path["delay"] > row["bound"]:
                result = "FAIL"
                failures.append(f"line {row['line']} ({row['signals']}): {path['delay']:.3f} ns over "
                                f"{row['bound']:.3f} from {readable(path['origin'], names)} to "
                                f"{readable(path['cell'], names)} {path['pin']}")
        delay_text = "--" if path is None else f"{path['delay']:.3f}"
        bound_text = "--" if row["bound"] is None else f"{row['bound']:.3f}"
        found_text = f"{len(instances)}/{row['expected']}"
        lines.append(f"{row['line']:>4}  {row['source']:<6} {row['destination']:<6} {row['block']:<11} "
                     f"{found_text:>7} {paths[id(row)]:>6} {delay_text:>9} {bound_text:>9}  {result:<6}  "
                     f"{row['signals']}")
    lines += ["", "Worst path of each line"]
    for row in rows:
        path = worst[id(row)]
        if path is not None:
            lines.append(f"{row['line']:>4}  {path['delay']:6.3f} ns  {readable(path['origin'], names)} to "
                         f"{readable(path['cell'], names)} {path['pin']}")
    for crossing in unlisted:
        delay = "untimed" if crossing["delay"] is None else f"{crossing['delay']:.3f} ns"
        failures.append(f"unlisted {crossing['source']} -> {crossing['destination']} crossing at "
                        f"{crossing['cell']} {crossing['pin']} ({readable(crossing['cell'], names)}) from "
                        f"{readable(crossing['origin'], names)} ({delay})")
    lines.append("")
    lines.append(f"{len(crossings)} crossing paths, {len(unlisted)} unlisted")
    return lines, failures


def compare_report(report_path, crossings):
    """nextpnr's own worst path of each clock pair must be measured the same."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CrossingError(f"{report_path}: {error}")
    lines, failures = [], []
    by_end = defaultdict(list)
    for crossing in crossings:
        by_end[(crossing["cell"], crossing["pin"])].append(crossing)
    for path in paths:
        source, destination = (clock_name(name.split(" ")[-1].removeprefix("$glbnet$"), "", "DCCA")
                               for name in (path.get("from", ""), path.get("to", "")))
        if "<async>" in (path.get("from"), path.get("to")) or source == destination:
            continue
        try:
            steps = path["path"]
            delay = sum(float(step["delay"]) for step in steps)
            end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
        except (KeyError, TypeError, ValueError, IndexError) as error:
            raise CrossingError(f"{report_path}: path {source} -> {destination} is malformed: {error}")
        ours = [c for c in by_end.get(end, []) if c["source"] == source and c["delay"] is not None]
        measured = max((c["delay"] for c in ours), default=None)
        if measured is None or abs(measured - delay) > 0.002:
            failures.append(f"nextpnr's worst {source} -> {destination} path ends at {end[0]} {end[1]} "
                            f"in {delay:.3f} ns, measured {measured}")
            result = "FAIL"
        else:
            result = "pass"
        lines.append(f"{source + ' -> ' + destination:<16} {delay:>9.3f} "
                     f"{'--' if measured is None else format(measured, '.3f'):>9}  {result}  {end[0]} {end[1]}")
    if not lines:
        raise CrossingError(f"{report_path}: no path between two clocks to compare")
    header = f"{'nextpnr path':<16} {'Report':>9} {'Measured':>9}  Result  Endpoint"
    return [header] + lines, failures


def table(rows):
    """The list as the crossings table of the clocks chapter."""
    columns = [("From, to", 16), ("Signals", 52), ("Block", 16), ("Count", 12), ("Bound", 11)]
    rule = "  ".join("=" * width for _, width in columns)
    lines = [rule, "  ".join(f"{title:<{width}}" for title, width in columns).rstrip(), rule]
    for row in rows:
        count = f"{row['count']} per lane" if row["per_lane"] == "yes" else row["count"]
        bound = "not timed" if row["bound"] is None else f"{row['bound']:.3f} ns"
        cells = [f"{row['source']}, {row['destination']}", row["signals"], f"``{row['block']}``", count, bound]
        for text, (_, width) in zip(cells, columns):
            if len(text) > width:
                raise CrossingError(f"line {row['line']}: {text!r} is wider than its table column")
        lines.append("  ".join(f"{text:<{width}}" for text, (_, width) in zip(cells, columns)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design.")
    parser.add_argument("sdf", nargs="?", help="SDF written by nextpnr for the routed design")
    parser.add_argument("--list", required=True, help="crossing list (CSV)")
    parser.add_argument("--netlist", help="synthesized netlist (JSON) of the routed design")
    parser.add_argument("--lanes", type=int, help="solver lanes in the design, for per-lane counts")
    parser.add_argument("--report", help="nextpnr JSON report of the same route, whose cross-clock paths "
                                         "must be measured the same")
    parser.add_argument("--paths", help="write every crossing path found to this JSON file")
    parser.add_argument("--table", action="store_true", help="print the list as a reStructuredText table")
    args = parser.parse_args()

    try:
        if args.table:
            print("\n".join(table(read_list(args.list, 1))))
            return 0
        if not args.sdf or not args.netlist:
            raise CrossingError("a check needs the SDF file and --netlist")
        rows = read_list(args.list, args.lanes)
        crossings = find_crossings(read_sdf(args.sdf))
        lines, failures = judge(rows, crossings, read_names(args.netlist))
        if args.report:
            extra, more = compare_report(args.report, crossings)
            lines += [""] + extra
            failures += more
        if args.paths:
            with open(args.paths, "w") as handle:
                json.dump(crossings, handle, indent=1)
    except CrossingError as error:
        print(f"crossing_report: {error}", file=sys.stderr)
        return 2

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("crossings: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
