#!/usr/bin/env python3
# ============================================================================
# faults.py  Planted-fault table: draw, apply and judge
# ============================================================================
"""Planted faults for CI.

draw   picks lines from the design and flow files with a fixed seed and a
       fault for each from a fixed list of operators, and appends rows to
       the table. Rows already in the table are never changed.
apply  writes a copy of the tree with one row's fault in it.
run    applies every row in turn, runs the row's check on the copy and
       fails unless the check fails on every planted fault.
"""

import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "planted", "check"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator maps one source line to a faulty line, or None where it
# does not apply. The list is fixed: a new operator goes at the end.

def _swap(pattern, replacement):
    def operator(line):
        new, count = re.subn(pattern, replacement, line, count=1)
        return new if count else None
    return operator


RTL_OPERATORS = {
    "equal_to_unequal": _swap(r"(?<![=!<>])==(?!=)", "!="),
    "unequal_to_equal": _swap(r"!=(?!=)", "=="),
    "less_to_less_equal": _swap(r"(?<![<=])<(?![<=])", "<="),
    "and_to_or": _swap(r"&&", "||"),
    "plus_to_minus": _swap(r"(?<![+])\+(?![+:])", "-"),
    "one_to_zero": _swap(r"1'b1", "1'b0"),
    "zero_to_one": _swap(r"1'b0", "1'b1"),
    "invert_condition": _swap(r"\bif \(", "if (!"),
}

CONSTRAINT_OPERATORS = {
    "move_site": _swap(r'SITE "([A-Z])(\d+)"',
                       lambda m: f'SITE "{m.group(1)}{int(m.group(2)) % 20 + 1}"'),
    "io_standard": _swap(r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"),
    "halve_frequency": _swap(r"FREQUENCY (PORT|NET) \"?([\w\[\]./]+)\"? (\d+(\.\d+)?)",
                             lambda m: m.group(0).replace(m.group(3),
                                                          str(float(m.group(3)) / 2))),
}

FLOW_OPERATORS = {
    "speed_grade": _swap(r"--speed 8", "--speed 6"),
    "package": _swap(r"--package CABGA381", "--package CABGA256"),
    "seed": _swap(r"--seed (\d+)", lambda m: f"--seed {int(m.group(1)) + 1}"),
    "double_bound": _swap(r",(\d+\.\d+)$", lambda m: f",{float(m.group(1)) * 2:.3f}"),
}


def operators_for(path):
    if path.endswith(".lpf"):
        return CONSTRAINT_OPERATORS
    if path.startswith("flow/"):
        return FLOW_OPERATORS
    return RTL_OPERATORS


def is_code(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".sv"):
        return not stripped.startswith("//")
    return not stripped.startswith("#")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(files, count, seed, check, match=None):
    rows = read_table()
    taken = {(row["file"], row["original"]) for row in rows}
    generator = random.Random(seed)
    candidates = []
    for name in files:
        lines = (ROOT / name).read_text().splitlines()
        for number, text in enumerate(lines, start=1):
            if not is_code(name, text) or (match and not re.search(match, text)):
                continue
            for operator, function in operators_for(name).items():
                planted = function(text)
                if planted is not None and planted != text:
                    candidates.append((name, number, operator, text, planted))
    generator.shuffle(candidates)
    added = 0
    for name, number, operator, text, planted in candidates:
        if added == count:
            break
        if (name, text) in taken:
            continue
        taken.add((name, text))
        rows.append({"id": f"F{len(rows) + 1:02d}", "file": name, "line": number,
                     "operator": operator, "original": text, "planted": planted,
                     "check": check})
        added += 1
    if added < count:
        sys.exit(f"faults: only {added} of {count} faults could be drawn")
    write_table(rows)
    for row in rows[-added:]:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")

# ----------------------------------------------------------------------------
# Apply and run
# ----------------------------------------------------------------------------

def locate(lines, row):
    """Find the row's line by its text, nearest to the recorded number."""
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda index: abs(index + 1 - int(row["line"])))


def apply(row, destination):
    if destination.exists():
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=False)
    if not row["file"]:
        return 0, ""
    target = destination / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    bare = [line.rstrip("\n") for line in lines]
    index = locate(bare, row)
    if index is None:
        raise SystemExit(f"faults: {row['id']} line not found in {row['file']}: "
                         f"{row['original']!r}")
    lines[index] = row["planted"] + "\n"
    target.write_text("".join(lines))
    digest = hashlib.sha256(target.read_bytes()).hexdigest()[:12]
    return index + 1, digest


# A check that is itself a pytest run must not start the suite's shared builds
# (whole-design synthesis among them) inside the copy.
CHECK_ENVIRONMENT = dict(os.environ, GRASSBIRD_NO_PREBUILD="1")


def baseline(rows, build):
    """Each check must pass on an unmodified copy, or a caught fault means nothing."""
    failures = 0
    for index, check in enumerate(sorted({row["check"] for row in rows})):
        copy = build / f"baseline-{'-'.join(row['id'] for row in rows)}-{index}"
        apply({"file": "", "line": 0, "original": None, "planted": None}, copy)
        result = subprocess.run(check.split(), cwd=copy, capture_output=True, text=True,
                                timeout=1800, env=CHECK_ENVIRONMENT)
        state = "passes" if result.returncode == 0 else "FAILS"
        print(f"baseline check '{check}' exit {result.returncode} {state}")
        if result.returncode != 0:
            failures += 1
            print(result.stdout[-2000:] + result.stderr[-2000:])
    return failures


def run(rows, build):
    failures = baseline(rows, build)
    for row in rows:
        copy = build / row["id"]
        line, digest = apply(row, copy)
        command = row["check"].split()
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True,
                                timeout=1800, env=CHECK_ENVIRONMENT)
        caught = result.returncode != 0
        state = "caught" if caught else "MISSED"
        print(f"{row['id']} {row['file']}:{line} {row['operator']} "
              f"check '{row['check']}' exit {result.returncode} {state}")
        if not caught:
            failures += 1
            print(result.stdout[-2000:])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--match", help="draw only lines that match this regular expression")
    draw_parser.add_argument("files", nargs="+")
    apply_parser = sub.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("destination")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()

    if arguments.command == "draw":
        draw(arguments.files, arguments.count, arguments.seed, arguments.check, arguments.match)
        return 0
    rows = read_table()
    if not rows:
        sys.exit("faults: the table is empty")
    if arguments.command == "apply":
        row = next((row for row in rows if row["id"] == arguments.id), None)
        if row is None:
            sys.exit(f"faults: no row {arguments.id}")
        print(apply(row, Path(arguments.destination)))
        return 0
    chosen = [row for row in rows if not arguments.ids or row["id"] in arguments.ids]
    failures = run(chosen, Path(arguments.build))
    print(f"{len(chosen) - failures} caught or passing, {failures} missed or failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
