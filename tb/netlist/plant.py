#!/usr/bin/env python3
# ============================================================================
# plant.py  Netlist copy with bits of one output port held at zero
# ============================================================================

import re
import sys


def plant(text, module, port, high, low):
    start = text.index(f"\nmodule {module}(")
    start = text.index(");", start) + 2
    end = text.index("\nendmodule", start)
    body = text[start:end]

    declared = re.search(rf"^\s*output (?:\[(\d+):0\] )?{port};$", body, re.MULTILINE)
    if not declared:
        sys.exit(f"plant: no output {port} in module {module}")
    width = int(declared.group(1) or 0) + 1
    if not 0 <= low <= high < width:
        sys.exit(f"plant: bits {high}:{low} outside {port} of {width} bits")

    # Every driver and reader of the port moves to a new net, and the port
    # takes that net with the planted bits cleared.
    name = re.compile(rf"(?<![\w.\\$]){port}(?![\w.])")
    declaration = re.compile(rf"^\s*(?:output|wire|reg)\b.*\b{port};$")
    lines = []
    for line in body.split("\n"):
        lines.append(line if declaration.match(line) else name.sub(f"{port}_planted", line))
    mask = ((1 << width) - 1) & ~(((1 << (high - low + 1)) - 1) << low)
    lines.append(f"  wire [{width - 1}:0] {port}_planted;")
    lines.append(f"  assign {port} = {port}_planted & {width}'h{mask:x};")
    moved = sum(line.count(f"{port}_planted") for line in lines) - 2
    if moved < 1:
        sys.exit(f"plant: nothing drives {port} in module {module}")
    return text[:start] + "\n".join(lines) + text[end:]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: plant.py NETLIST OUTPUT MODULE PORT HIGH:LOW")
    source, target, module, port, bits = sys.argv[1:]
    high, low = (int(value) for value in bits.split(":"))
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(plant(text, module, port, high, low))


if __name__ == "__main__":
    main()
