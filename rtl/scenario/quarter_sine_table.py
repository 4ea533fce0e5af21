#!/usr/bin/env python3
# ============================================================================
# quarter_sine_table.py  Writes the packed quarter-wave sine table
# ============================================================================
"""Write quarter_sine.mem next to this script, or check it with --check.

The table is S[i] = round(2**27 * sin(pi/2 * i/4096)) for i from 0 to 4096.
Word j holds the four entries 4j to 4j + 3 and entry 4j + 4 as

    S[4j + m] = base + m * delta + e[m],   e[0] = e[1] = 0

so every entry and its successor come from one word. The fields are listed
in FIELDS, lowest bits first, and each must hold its value exactly.
"""

import argparse
import math
import sys
from pathlib import Path

ENTRIES = 4096
SCALE = 2 ** 27
WORDS = ENTRIES // 4
OUTPUT = Path(__file__).resolve().with_name("quarter_sine.mem")

# name, bits, signed
FIELDS = (
    ("base", 27, False),
    ("delta", 16, False),
    ("e2", 9, True),
    ("e3", 9, True),
    ("e4", 11, True),
)
WIDTH = sum(bits for _, bits, _ in FIELDS)


def entries():
    values = []
    for i in range(ENTRIES + 1):
        exact = SCALE * math.sin(math.pi / 2 * i / ENTRIES)
        # double precision is exact enough only away from a rounding tie
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise SystemExit(f"entry {i} is too close to a rounding tie: {exact!r}")
        values.append(int(math.floor(exact + 0.5)))
    return values


def pack(values):
    words = []
    for j in range(WORDS):
        base = values[4 * j]
        delta = values[4 * j + 1] - base
        fields = dict(base=base, delta=delta)
        for m in (2, 3, 4):
            fields[f"e{m}"] = values[4 * j + m] - base - m * delta
        word = 0
        shift = 0
        for name, bits, signed in FIELDS:
            value = fields[name]
            low, high = (-(2 ** (bits - 1)), 2 ** (bits - 1) - 1) if signed else (0, 2 ** bits - 1)
            if not low <= value <= high:
                raise SystemExit(f"word {j}: {name} = {value} does not fit in {bits} bits")
            word |= (value & (2 ** bits - 1)) << shift
            shift += bits
        words.append(word)
    return words


def unpack(words):
    """Entries 0 to 4096 as the source engine rebuilds them."""
    values = []
    for j, word in enumerate(words):
        fields = {}
        shift = 0
        for name, bits, signed in FIELDS:
            value = (word >> shift) & (2 ** bits - 1)
            if signed and value >> (bits - 1):
                value -= 2 ** bits
            fields[name] = value
            shift += bits
        spread = [0, 0, fields["e2"], fields["e3"], fields["e4"]]
        for m in range(4 if j < WORDS - 1 else 5):
            values.append(fields["base"] + m * fields["delta"] + spread[m])
    return values


def text():
    words = pack(entries())
    if unpack(words) != entries():
        raise SystemExit("packed table does not rebuild the entries")
    digits = (WIDTH + 3) // 4
    lines = [
        "// " + "=" * 76,
        "// quarter_sine.mem  Packed quarter-wave sine table, generated",
        "// " + "=" * 76,
        "// Written by quarter_sine_table.py. Do not edit.",
    ]
    lines += [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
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
