#!/usr/bin/env python3
# ============================================================================
# lean_blocks.py  Lean lane blocks synthesized and packed alone
# ============================================================================
"""Synthesizes every block of the lean lane alone (synth_ecp5 -nowidelut),
packs it out of context on the LFE5U-85F, and prints each block's cells and
the lane total against its budget. With --timing the blocks named there are
also placed and routed out of context on several seeds. A block whose report
is missing or unreadable fails the run."""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
BUDGET = {"TRELLIS_COMB": 7000, "DP16KD": 27, "MULT18X18D": 24}

RECORDS = ["rtl/lane/lane_records.sv"]

# name, top, parameters, copies in a lane, taken into the lane total, extra
# sources. The alternatives that are not taken are synthesized beside the
# chosen form so that the table shows what each choice costs.
BLOCKS = [
    ("pair",             "lean_pair",           [],                   12, True,  []),
    ("pair_no_bend",     "lean_pair",           ["CURVATURE=0"],      12, False, []),
    ("pair_lut_test",    "lean_pair",           ["TEST_PRODUCTS=0"],  12, False, []),
    ("row_shift",        "lean_row_shift",      [],                   4,  True,  []),
    ("judge",            "lean_judge",          [],                   1,  True,  []),
    ("judge_lut_test",   "lean_judge",          ["TEST_IN_LUTS=1"],   1,  False, []),
    ("judge_one_stream", "lean_judge",          ["STREAMS=1"],        1,  False, []),
    ("divider",          "lean_divider",        [],                   1,  True,  []),
    ("divider_radix16",  "lean_divider",        ["STEPS=2"],          1,  False, []),
    ("bus",              "lean_bus",            [],                   2,  True,  []),
    ("sequencer_core",   "lean_sequencer_core", [],                   1,  True,  RECORDS),
    ("sequencer_13",     "lean_sequencer_core", ["STATES=13"],        1,  False, RECORDS),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def sources(extra):
    return [str(path) for path in sorted((ROOT / "rtl" / "lean").glob("*.sv"))] + [str(ROOT / path) for path in extra]


def synthesize(block, build):
    name, top, parameters, _, _, extra = block
    out = build / name
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.json", "report.json", "timing"):
        path = out / stale
        if path.is_file():
            path.unlink()
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    settings = " ".join(f"-G {parameter}" for parameter in parameters)
    script = (f"read_slang -v {cells}/ecp5/cells_bb.v {settings} {' '.join(sources(extra))} --top {top}; "
              f"synth_ecp5 -nowidelut -top {top} -json {out}/netlist.json; tee -o {out}/synth.stat.txt stat")
    if run(["yosys", "-q", "-p", script], out / "synth.log"):
        return name, f"synthesis failed, see {out}/synth.log"
    if run(["nextpnr-ecp5", *DEVICE, "--json", str(out / "netlist.json"), "--out-of-context", "--pack-only",
            "--report", str(out / "report.json"), "--log", str(out / "pack.log"), "--quiet"], out / "pack.out"):
        return name, f"pack failed, see {out}/pack.log"
    return name, None


def place(block, build, frequency, seed):
    name, _, _, _, _, _ = block
    out = build / name / f"seed{seed}"
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.json"
    if report.is_file():
        report.unlink()
    code = run(["nextpnr-ecp5", *DEVICE, "--json", str(build / name / "netlist.json"), "--out-of-context",
                "--freq", str(frequency), "--placer", "static", "--seed", str(seed), "--threads", "1",
                "--timing-allow-fail", "--report", str(report), "--log", str(out / "pnr.log"), "--quiet"],
               out / "pnr.out")
    return name, seed, None if code == 0 else f"place and route failed, see {out}/pnr.log"


def utilization(path):
    try:
        report = json.loads(path.read_text())
        used = report["utilization"]
        return {resource: int(used[resource]["used"]) for resource in RESOURCES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"{path}: no utilization ({error})")


def fmax(path):
    try:
        report = json.loads(path.read_text())
        clocks = report["fmax"]
        return min(float(entry["achieved"]) for entry in clocks.values())
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"{path}: no fmax ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "lean_blocks"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timing", type=lambda text: text.split(","), default=[], metavar="BLOCK,...",
                        help="blocks also placed and routed")
    parser.add_argument("--frequency", type=float, default=120.0)
    parser.add_argument("--seeds", type=lambda text: [int(seed) for seed in text.split(",")], default=[1, 2, 3],
                        metavar="SEED,...")
    parser.add_argument("--table-only", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("blocks", nargs="*")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    chosen = [block for block in BLOCKS if not arguments.blocks or block[0] in arguments.blocks]
    unknown = set(arguments.blocks) - {block[0] for block in BLOCKS}
    if unknown:
        raise SystemExit(f"unknown block {sorted(unknown)}")

    failures = []
    if not arguments.table_only:
        with ThreadPoolExecutor(arguments.jobs) as pool:
            for name, error in pool.map(lambda block: synthesize(block, build), chosen):
                if error:
                    failures.append(f"{name}: {error}")
        timed = [block for block in chosen if block[0] in arguments.timing]
        runs = [(block, seed) for block in timed for seed in arguments.seeds]
        with ThreadPoolExecutor(arguments.jobs) as pool:
            for name, seed, error in pool.map(lambda item: place(item[0], build, arguments.frequency, item[1]),
                                              runs):
                if error:
                    failures.append(f"{name} seed {seed}: {error}")
    if failures:
        print("\n".join(failures), file=sys.stderr)
        return 1

    # block table
    header = f"{'Block':<18} {'COMB':>6} {'FF':>6} {'EBR':>4} {'MULT18':>6} {'Copies':>6} {'Lane COMB':>9}  Taken"
    print(header)
    total = dict.fromkeys(RESOURCES, 0)
    for name, _, _, copies, taken, _ in chosen:
        used = utilization(build / name / "report.json")
        print(f"{name:<18} {used['TRELLIS_COMB']:>6,} {used['TRELLIS_FF']:>6,} {used['DP16KD']:>4} "
              f"{used['MULT18X18D']:>6} {copies:>6} {used['TRELLIS_COMB'] * copies:>9,}  {'yes' if taken else 'no'}")
        if taken:
            for resource in RESOURCES:
                total[resource] += used[resource] * copies
    print(f"{'Lane, taken blocks':<18} {total['TRELLIS_COMB']:>6,} {total['TRELLIS_FF']:>6,} "
          f"{total['DP16KD']:>4} {total['MULT18X18D']:>6}")
    print(f"{'Budget':<18} {BUDGET['TRELLIS_COMB']:>6,} {'':>6} {BUDGET['DP16KD']:>4} {BUDGET['MULT18X18D']:>6}")

    # timing table
    timed = [block[0] for block in chosen if block[0] in arguments.timing]
    if timed:
        print()
        print(f"{'Block':<18} " + " ".join(f"{'Seed ' + str(seed):>8}" for seed in arguments.seeds)
              + f"  Target {arguments.frequency:g} MHz")
        for name in timed:
            results = [fmax(build / name / f"seed{seed}" / "report.json") for seed in arguments.seeds]
            verdict = "met" if all(result >= arguments.frequency for result in results) else "missed"
            print(f"{name:<18} " + " ".join(f"{result:>8.2f}" for result in results) + f"  {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
