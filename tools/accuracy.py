#!/usr/bin/env python3
# ============================================================================
# accuracy.py  Event times of the bit-exact model against the reference
# ============================================================================
"""Builds every case, runs the bit-exact model over the given number of
windows and compares its switch transitions with two references: one that
takes each gate edge at the sample that first sees it, and one that takes
it at its own time. Prints one table and exits non-zero when a network of
the requirement misses 99 % against either reference."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "build" / "model" / "grassbird_model"
REQUIRED = ["buck_dcm", "inverter_rl", "inverter_rl_dt500", "bridge_rc"]
CASES = REQUIRED + ["inverter_rl_start", "full_size"]


def run(command, **options):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True,
                            text=True, **options)
    return result.returncode, result.stdout + result.stderr


def share(text):
    match = re.search(r"within 6\.667 ns\s+(\d+)\s+\(([\d.]+) %\)", text)
    misses = re.search(r"^misses\s+(\d+)", text, re.M)
    kinds = re.search(r"^misses by kind\s+B (\d+)\s+D (\d+)\s+G (\d+)\s+unmatched (\d+)", text, re.M)
    if not match or not misses or not kinds:
        raise RuntimeError("compare_events printed no share:\n" + text[-2000:])
    return float(match.group(2)), int(misses.group(1)), tuple(int(kinds.group(k)) for k in range(1, 5))


def one_case(case, windows, out, variant, cases):
    folder = cases / case
    network = ROOT / "tests" / "cases" / case / "network.yaml"
    if not network.exists():
        network = ROOT / "tests" / "cases" / case.split("_dt")[0].replace("_start", "") / "network.yaml"
    exact = out / case / "exact"
    exact.mkdir(parents=True, exist_ok=True)
    for name in ("meta.json", "gates.txt", "image.txt"):
        shutil.copy(folder / name, exact / name)
    code, text = run([sys.executable, "tools/reference.py", exact, "--network", network,
                      "--windows", windows, "--exact-gates"])
    if code:
        raise RuntimeError(f"{case}: exact-edge reference failed\n{text[-2000:]}")
    model = out / case / "model"
    code, text = run([MODEL, "--case", folder, "--windows", windows, "--out", model, *variant])
    if code:
        raise RuntimeError(f"{case}: model failed\n{text[-2000:]}")
    results = {}
    for name, reference in (("sampled", folder / "ref_events.txt"),
                            ("exact", exact / "ref_events.txt")):
        _, text = run([sys.executable, "tools/compare_events.py", reference,
                       model / "events.txt", "--list", "200"])
        (out / case / f"compare_{name}.txt").write_text(text)
        results[name] = share(text)
    counters = dict(line.split() for line in (model / "counters.txt").read_text().splitlines()
                    if len(line.split()) == 2)
    return case, results, counters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, default=100000)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--out", default=str(ROOT / "build" / "accuracy"))
    parser.add_argument("--pipeline90", action="store_true",
                        help="model the lane pipeline built for the 90 MHz solve clock")
    parser.add_argument("--speculate", action="store_true",
                        help="model speculation on gate edges and the step end")
    parser.add_argument("--extended-state", metavar="CASES",
                        help="model option of that name, with images of extended state rows for the cases "
                             "listed (comma-separated, or all)")
    parser.add_argument("--cycle-budget", type=int, help="overrides the CYCLE_BUDGET of every image")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    # full_size has w = 20, which leaves no columns for extended state rows
    extended = set()
    if arguments.extended_state:
        extended = set(arguments.extended_state.split(","))
        if extended == {"all"}:
            extended = set(CASES) - {"full_size"}
        unknown = extended - set(CASES)
        if unknown:
            sys.exit("accuracy: no case " + ", ".join(sorted(unknown)))
    arguments.cases = arguments.cases or CASES
    variant = [flag for flag, on in (("--pipeline90", arguments.pipeline90),
                                     ("--speculate", arguments.speculate),
                                     ("--extended-state", extended)) if on]
    if arguments.cycle_budget is not None:
        variant += ["--cycle-budget", arguments.cycle_budget]

    # extended images go to their own folder, so the lane's own images stay built
    out = Path(arguments.out)
    folders = {}
    for state_rows, names in (("plain", [c for c in arguments.cases if c not in extended]),
                              ("extended", [c for c in arguments.cases if c in extended])):
        if not names:
            continue
        cases = ROOT / "build" / ("cases" if state_rows == "plain" else "cases_extended")
        code, text = run([sys.executable, "tools/cases.py", *names, "--windows", arguments.windows,
                          "--out", cases, "--state-rows", state_rows])
        if code:
            sys.exit("accuracy: case build failed\n" + text[-3000:])
        folders.update({name: cases for name in names})
    code, text = run(["make", "-C", "model"])
    if code or not MODEL.exists():
        sys.exit("accuracy: model build failed\n" + text[-3000:])

    with ThreadPoolExecutor(arguments.jobs) as pool:
        rows = list(pool.map(lambda case: one_case(case, arguments.windows, out, variant, folders[case]),
                             arguments.cases))

    print(f"Lane variant: {' '.join(str(flag) for flag in variant) or 'present'}"
          + (f", extended state rows on {', '.join(sorted(extended))}" if extended else ""))
    print(f"{'Case':<20} {'Sampled edges':>16} {'Exact edges':>16} {'Cut steps':>10} {'Retries':>8}")
    failed = 0
    for case, results, counters in rows:
        cuts = sum(int(counters.get(name, 0)) for name in ("CUT_FOURTH", "CUT_RETRY", "CUT_CYCLES"))
        line = (f"{case:<20} {results['sampled'][0]:>9.3f} % {results['sampled'][1]:>4} "
                f"{results['exact'][0]:>9.3f} % {results['exact'][1]:>4} {cuts:>10} "
                f"{counters.get('RETRIES', '?'):>8}")
        if case in REQUIRED and min(results["sampled"][0], results["exact"][0]) < 99.0:
            failed += 1
            line += "  below 99 %"
        print(line)

    print()
    print(f"{'Case':<20} {'Misses B':>9} {'D':>6} {'G':>6} {'Unmatched':>10} "
          f"{'FOURTH':>7} {'CYCLES':>7} {'RETRY':>6} {'Cycles max':>11}")
    for case, results, counters in rows:
        b, d, g, unmatched = results["sampled"][2]
        print(f"{case:<20} {b:>9} {d:>6} {g:>6} {unmatched:>10} {counters.get('CUT_FOURTH', '?'):>7} "
              f"{counters.get('CUT_CYCLES', '?'):>7} {counters.get('CUT_RETRY', '?'):>6} "
              f"{counters.get('CYCLES_MAX', '?'):>11}")
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
