#!/usr/bin/env python3
# ============================================================================
# quarter_sine_table.py  Writes the quarter-wave sine table memory file
# ============================================================================
"""Write quarter_sine.mem next to this script.

Entry i is round(2**27 * sin(pi/2 * i/4096)) for i from 0 to 4095, in 7 hex
digits. Entry 4096 is 2**27 and is not stored, because the source generator
substitutes it. Run with --check to compare the committed file instead.
"""

import argparse
import math
import sys
from pathlib import Path

ENTRIES = 4096
SCALE = 2 ** 27
OUTPUT = Path(__file__).resolve().with_name("quarter_sine.mem")


def table():
    values = []
    for i in range(ENTRIES):
        exact = SCALE * math.sin(math.pi / 2 * i / ENTRIES)
        # double precision is exact enough only away from a rounding tie
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise SystemExit(f"entry {i} is too close to a rounding tie: {exact!r}")
        values.append(int(math.floor(exact + 0.5)))
    return values


def text():
    lines = [
        "// " + "=" * 76,
        "// quarter_sine.mem  Quarter-wave sine table, generated",
        "// " + "=" * 76,
        "// Written by quarter_sine_table.py. Do not edit.",
    ]
    lines += [f"{value:07x}" for value in table()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    arguments = parser.parse_args()
    wanted = text()
    if arguments.check:
        if not OUTPUT.exists() or OUTPUT.read_text() != wanted:
            print(f"{OUTPUT} differs from its generator", file=sys.stderr)
            return 1
        print(f"{OUTPUT} matches its generator")
        return 0
    OUTPUT.write_text(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
