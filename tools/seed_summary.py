#!/usr/bin/env python3
# ============================================================================
# seed_summary.py  One table of Fmax over place-and-route seeds
# ============================================================================

import json
import sys
from pathlib import Path

TARGETS = {"clk_solve": 90.0, "clk_sample": 150.0, "clk_mem": 100.0, "clk_usb": 60.0}


def clock_name(name):
    name = name.removeprefix("$glbnet$")
    return name.split("$")[0]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: seed_summary.py BUILD SEED...")
    build = Path(sys.argv[1])
    print(f"{'Seed':<6}" + "".join(f"{name:>12}" for name in TARGETS) + "  Hold  Result")
    met = 0
    for seed in sys.argv[2:]:
        report = build / f"seed{seed}" / "report.json"
        log = build / f"seed{seed}" / "pnr.log"
        if not report.exists() or not log.exists():
            print(f"{seed:<6} no report (run failed or missing)")
            continue
        fmax = {clock_name(name): entry["achieved"]
                for name, entry in json.loads(report.read_text())["fmax"].items()}
        hold = "FAIL" if "Hold/min time violation" in log.read_text() else "ok"
        passed = hold == "ok" and all(fmax.get(name, 0.0) >= target for name, target in TARGETS.items())
        met += passed
        print(f"{seed:<6}" + "".join(f"{fmax.get(name, 0.0):>12.2f}" for name in TARGETS)
              + f"  {hold:<4}  {'met' if passed else 'missed'}")
    print(f"{met} of {len(sys.argv) - 2} seeds meet every clock")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
