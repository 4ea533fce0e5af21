#!/usr/bin/env python3
# ============================================================================
# timing_report.py  Summary and pass check of a nextpnr report
# ============================================================================

import argparse
import json
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
]


ASYNC = "<async>"


class ReportError(Exception):
    pass


def section(report, name):
    if name not in report:
        raise ReportError(f"section '{name}' is missing")
    return report[name]


def clock_name(edge):
    name = edge.split(" ", 1)[1] if " " in edge else edge
    return name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def path_delay(path):
    try:
        return sum(float(step["delay"]) for step in path["path"])
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"critical path {path.get('from')} -> {path.get('to')} is malformed: {error}")


def parse_expect(items):
    expected = {}
    for item in items:
        name, _, frequency = item.partition("=")
        try:
            expected[name] = float(frequency)
        except ValueError:
            raise ReportError(f"--expect {item} is not NAME=MHZ")
    return expected


def worst_paths(paths):
    lines = []
    for path in paths:
        steps = path.get("path")
        if not isinstance(steps, list) or not steps:
            raise ReportError(f"critical path {path.get('from')} -> {path.get('to')} has no steps")
        start, end = steps[0]["from"], steps[-1]["to"]
        logic = sum(float(step["delay"]) for step in steps if step.get("type") != "routing")
        routing = sum(float(step["delay"]) for step in steps if step.get("type") == "routing")
        lines.append(f"{clock_name(path['from'])} -> {clock_name(path['to'])}: {path_delay(path):.3f} ns "
                     f"({logic:.3f} logic, {routing:.3f} routing, {len(steps)} steps)")
        lines.append(f"  from {start['cell']} ({start['loc'][0]},{start['loc'][1]}) {start['port']}")
        lines.append(f"  to   {end['cell']} ({end['loc'][0]},{end['loc'][1]}) {end['port']}")
    return lines


def summarize(report, expected, crossing_limit):
    failures = []
    lines = []

    # clocks
    fmax = section(report, "fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise ReportError("section 'fmax' holds no clock")
    fmax = {clock_name(name): entry for name, entry in fmax.items()}
    lines.append(f"{'Clock':<24} {'Target MHz':>10} {'Fmax MHz':>10} {'Slack ns':>9}  Result")
    for name in sorted(fmax):
        entry = fmax[name]
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"clock {name} has no achieved or constraint figure")
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        slack = 1000.0 / target - 1000.0 / achieved
        result = "pass" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(f"clock {name} reaches {achieved:.2f} of {target:.2f} MHz")
        lines.append(f"{name:<24} {target:>10.2f} {achieved:>10.2f} {slack:>9.3f}  {result}")
    for name, target in expected.items():
        if name not in fmax:
            failures.append(f"clock {name} is not in the report")
        elif abs(float(fmax[name]["constraint"]) - target) > 1e-3 * target:
            failures.append(f"clock {name} is constrained to {fmax[name]['constraint']} MHz, not {target}")

    # crossings
    paths = section(report, "critical_paths")
    if not isinstance(paths, list):
        raise ReportError("section 'critical_paths' is not a list")
    # Paths from or to an unclocked point (<async>) are ports and resets. They
    # are listed for the interface budgets and not judged here.
    crossings = [p for p in paths if clock_name(p.get("from", "")) != clock_name(p.get("to", ""))
                 and ASYNC not in (p.get("from"), p.get("to"))]
    unclocked = [p for p in paths if ASYNC in (p.get("from"), p.get("to"))]
    if crossings:
        lines.append("")
        lines.append(f"{'Crossing':<48} {'Delay ns':>9} {'Limit ns':>9}  Result")
    for path in crossings:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        delay = path_delay(path)
        periods = [1000.0 / float(fmax[c]["constraint"]) for c in (source, destination) if c in fmax]
        limit = crossing_limit if crossing_limit is not None else min(periods, default=None)
        if limit is None:
            failures.append(f"crossing {source} -> {destination} has no clock to bound it")
            result, limit_text = "FAIL", "--"
        else:
            result = "pass" if delay <= limit else "FAIL"
            limit_text = f"{limit:.3f}"
            if result == "FAIL":
                failures.append(f"crossing {source} -> {destination} takes {delay:.3f} ns of {limit:.3f}")
        lines.append(f"{source + ' -> ' + destination:<48} {delay:>9.3f} {limit_text:>9}  {result}")

    if unclocked:
        lines.append("")
        lines.append(f"{'Unclocked path':<48} {'Delay ns':>9}")
    for path in unclocked:
        label = f"{clock_name(path['from'])} -> {clock_name(path['to'])}"
        lines.append(f"{label:<48} {path_delay(path):>9.3f}")

    # utilization
    utilization = section(report, "utilization")
    lines.append("")
    lines.append(f"{'Resource':<10} {'Cell':<14} {'Used':>7} {'Available':>10} {'Share':>7}")
    for label, cell in RESOURCES:
        if cell not in utilization:
            raise ReportError(f"utilization has no {cell} entry")
        used, available = int(utilization[cell]["used"]), int(utilization[cell]["available"])
        share = 100.0 * used / available if available else 0.0
        lines.append(f"{label:<10} {cell:<14} {used:>7} {available:>10} {share:>6.1f}%")

    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr --report JSON file.")
    parser.add_argument("report")
    parser.add_argument("--expect", action="append", default=[], metavar="CLOCK=MHZ",
                        help="a clock that must be in the report with this target")
    parser.add_argument("--paths", action="store_true", help="also print the worst path of each clock pair")
    parser.add_argument("--crossing-limit", type=float, default=None, metavar="NS",
                        help="largest routed crossing delay, default the shorter period of its two clocks")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if not isinstance(report, dict):
            raise ReportError("report is not a JSON object")
        lines, failures = summarize(report, parse_expect(args.expect), args.crossing_limit)
        if args.paths:
            lines += ["", "Worst paths"] + worst_paths(section(report, "critical_paths"))
    except (OSError, json.JSONDecodeError, ReportError) as error:
        print(f"timing_report: {args.report}: {error}", file=sys.stderr)
        return 2

    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print("timing: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
