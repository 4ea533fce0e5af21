# ============================================================================
# test_lean_blocks.py  Lean lane blocks: lint, testbenches, planted faults
# ============================================================================

import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "lean"
LEAN = ROOT / "rtl" / "lean"
BENCH = ROOT / "tb" / "lean"
MULT_MODEL = ROOT / "tb" / "common" / "mult18x18d_model.sv"
RECORDS = ROOT / "rtl" / "lane" / "lane_records.sv"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def hexword(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def sat36(value):
    return max(-2**35, min(2**35 - 1, value))


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------
def row_result(sums, fresh, direct, pick, shift):
    if fresh:
        high, low, extension = sums
        z = high * 2**17 + low + extension * 2**8
        return sat36((z + 2**(8 + shift)) >> (9 + shift))
    chosen = sums[2] if pick & 2 else sums[1] if pick & 1 else sums[0]
    value = chosen if direct else chosen * 2**8
    return sat36((value + (1 << (shift - 1))) >> shift) if shift else sat36(value)


def spread(generator, bits):
    exponent = generator.randint(0, bits - 1)
    return generator.randint(-2**exponent, 2**exponent - 1)


def row_shift_vectors(path, count=4000, seed=1):
    generator = random.Random(seed)
    lines = []
    for _ in range(count):
        sums = [spread(generator, 40) for _ in range(3)]
        fresh = generator.random() < 0.3
        direct = not fresh and generator.random() < 0.3
        pick = generator.randint(0, 3)
        shift = generator.randint(0, 31)
        expected = row_result(sums, fresh, direct, pick, shift)
        lines.append(" ".join([hexword(value, 40) for value in sums] +
                              [str(int(fresh)), str(int(direct)), str(pick), format(shift, "x"),
                               hexword(expected, 36)]))
    path.write_text("\n".join(lines) + "\n")
    return lines


def divider_vectors(path, count=3000, seed=2):
    generator = random.Random(seed)
    lines = []
    for index in range(count):
        bits = generator.randint(1, 35)
        denominator = generator.randint(1, 2**bits)
        if index % 7 == 0:
            denominator = 2**35 - (index % 2)
        numerator = denominator - 1 if index % 11 == 0 else generator.randint(0, denominator - 1)
        lines.append(f"{numerator:x} {denominator:x} {(numerator << 16) // denominator:x}")
    path.write_text("\n".join(lines) + "\n")
    return lines


def diode_on_bit(switches, index):
    return bool(switches >> index & 1)


def judge_pass(generator):
    switches = generator.getrandbits(12)
    band = generator.choice([0, 1, generator.getrandbits(8), generator.getrandbits(20)])
    known = generator.choice([65536, generator.randint(0, 65536), generator.randint(0, 300)])
    tie = generator.random() < 0.3
    winner = generator.randint(0, 12)
    monitors = []
    flip = crossing = early = 0
    for index in range(12):
        value = spread(generator, 36)
        change = spread(generator, 36)
        if generator.random() < 0.4:
            change = -value + spread(generator, 20)
        if generator.random() < 0.1:
            value = generator.choice([0, -2**35, 2**35 - 1, band, -band])
        time_used = known + (1 if tie and index < winner else 0)
        if generator.random() < 0.3:
            # a crossing at or next to the known time
            magnitude = min(2**35 - 1, (time_used * abs(change)) // 2**16 + generator.randint(-1, 1))
            value = magnitude if diode_on_bit(switches, index) else -magnitude
        diode_on = bool(switches >> index & 1)
        value_magnitude = min(abs(value), 2**35 - 1)
        change_magnitude = min(abs(change), 2**35 - 1)
        forbidden = value < 0 if diode_on else value > 0
        change_forbidden = change < 0 if diode_on else change > 0
        if forbidden and (value_magnitude > band or change_forbidden):
            flip |= 1 << index
        following = value + change
        crosses = (value >= 0 and following < 0) if diode_on else (value <= 0 and following > 0)
        bound = -(-(time_used * change_magnitude) // 2**16)
        if crosses:
            crossing |= 1 << index
            if value_magnitude * 2**16 < time_used * change_magnitude:
                early |= 1 << index
        monitors.append((value, change, bound))
    lowest = (early & -early).bit_length() - 1 if early else 0
    several = int(bin(early).count("1") > 1)
    fields = [format(switches, "x"), format(band, "x"), format(known, "x"), str(int(tie)), format(winner, "x")]
    for value, change, bound in monitors:
        fields += [hexword(value, 36), hexword(change, 36), format(bound, "x")]
    fields += [format(flip, "x"), format(crossing, "x"), format(early, "x"), str(int(flip != 0)), str(several),
               format(lowest, "x")]
    return " ".join(fields)


def bus_vectors(path, count=3000, seed=4):
    generator = random.Random(seed)
    words = {}
    lines = []
    for bank in range(5):
        for address in range(16):
            word = spread(generator, 36)
            if generator.random() < 0.1:
                word = generator.choice([2**35 - 1, -2**35, 2**35 - 2**17, 2**17 - 1, -2**17])
            words[bank, address] = word
            lines.append(f"0 {bank} {address:x} {hexword(word, 36)}")
    reads = 0
    for _ in range(count):
        bank, address = generator.randint(0, 4), generator.randint(0, 15)
        scaled, verbatim = generator.random() < 0.4, generator.random() < 0.1
        gain, fraction = generator.randint(0, 7), generator.randint(0, 65536)
        if verbatim:
            value = fraction
            rounded = fraction
        else:
            value = sat36(words[bank, address] << gain) if scaled else words[bank, address]
            rounded = max(-2**17, min(2**17 - 1, (value + 2**17) >> 18))
        lines.append(" ".join(["1", str(bank), format(address, "x"), str(int(scaled)), str(int(verbatim)),
                               str(gain), format(fraction, "x"), hexword(rounded, 18), hexword(value >> 18, 18),
                               hexword((value >> 1) & (2**17 - 1), 18)]))
        reads += 1
    path.write_text("\n".join(lines) + "\n")
    return reads


def judge_vectors(path, count=600, seed=3):
    generator = random.Random(seed)
    lines = [judge_pass(generator) for _ in range(count)]
    path.write_text("\n".join(lines) + "\n")
    return lines


# ----------------------------------------------------------------------------
# Testbench build and run
# ----------------------------------------------------------------------------
def build(name, top, sources, parameters=()):
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    result = subprocess.run(
        [tool("verilator"), "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         *[f"-G{parameter}" for parameter in parameters], "--top-module", top, "-Mdir", str(work / "obj"),
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, sources)],
        capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    return work / "obj" / f"V{top}"


def run(binary, top, *plusargs):
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    counts = re.findall(r"^CHECKS (\d+) ERRORS (\d+)", text, re.MULTILINE)
    verdict = re.findall(rf"^(PASS|FAIL) {top}$", text, re.MULTILINE)
    return text, counts, verdict


def planted(name, source, original, replacement):
    text = source.read_text()
    assert text.count(original) == 1, f"planted fault {name} no longer matches {source.name}"
    copy = BUILD / "planted" / name / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, replacement))
    return copy


def passes(binary, top, vectors, expected_checks):
    text, counts, verdict = run(binary, top, f"+vectors={vectors}")
    assert verdict == ["PASS"] and counts == [(str(expected_checks), "0")], text[-3000:]


def fails(binary, top, vectors):
    text, counts, verdict = run(binary, top, f"+vectors={vectors}")
    assert verdict == ["FAIL"] and counts and int(counts[0][1]) > 0, text[-3000:]


# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
LINT = [
    ("lean_pair", [MULT_MODEL, LEAN / "lean_pair.sv", LEAN / "lean_multiplier.sv"],
     [[], ["CURVATURE=0"], ["TEST_PRODUCTS=0"], ["FRESH_LOW=1"]]),
    ("lean_row_shift", [LEAN / "lean_row_shift.sv"], [[]]),
    ("lean_judge", [LEAN / "lean_judge.sv"], [[], ["TEST_IN_LUTS=1"], ["STREAMS=1"]]),
    ("lean_divider", [LEAN / "lean_divider.sv"], [[], ["STEPS=2"]]),
    ("lean_bus", [LEAN / "lean_bus.sv"], [[]]),
    ("lean_sequencer_core", [LEAN / "lean_sequencer_core.sv", RECORDS], [[], ["STATES=13"]]),
]


@pytest.mark.parametrize("top,sources,variants", LINT, ids=[entry[0] for entry in LINT])
def test_lint(top, sources, variants):
    for parameters in variants:
        result = subprocess.run(
            [tool("verilator"), "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", top,
             *[f"-G{parameter}" for parameter in parameters], *map(str, sources)],
            capture_output=True, text=True, timeout=300)
        assert result.returncode == 0, f"{top} {parameters}\n{result.stderr}"


def test_not_in_the_image():
    top = (ROOT / "rtl" / "top" / "grassbird_top.sv").read_text()
    assert not re.search(r"\blean_\w+\s+(#|\w+\s*\()", top)


# ----------------------------------------------------------------------------
# Testbenches, each also run on a planted fault
# ----------------------------------------------------------------------------
def test_row_shift():
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / "row_shift.txt"
    lines = row_shift_vectors(vectors)
    bench = BENCH / "tb_lean_row_shift.sv"
    passes(build("row_shift", "tb_lean_row_shift", [bench, LEAN / "lean_row_shift.sv"]), "tb_lean_row_shift",
           vectors, len(lines))

    # the round bit dropped from the last stage
    fault = planted("row_shift_round", LEAN / "lean_row_shift.sv",
                    "shifted[35:1]} + 36'(shifted[0]);", "shifted[35:1]};")
    fails(build("row_shift_planted", "tb_lean_row_shift", [bench, fault]), "tb_lean_row_shift", vectors)


@pytest.mark.parametrize("steps", [1, 2])
def test_divider(steps):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / "divider.txt"
    lines = divider_vectors(vectors)
    bench = BENCH / "tb_lean_divider.sv"
    top = "tb_lean_divider"
    passes(build(f"divider{steps}", top, [bench, LEAN / "lean_divider.sv"], [f"STEPS={steps}"]), top, vectors,
           len(lines))

    # a quotient digit 3 recorded as 2
    fault = planted(f"divider_digit{steps}", LEAN / "lean_divider.sv",
                    "step_digit[s]         = 2'd3;", "step_digit[s]         = 2'd2;")
    fails(build(f"divider{steps}_planted", top, [bench, fault], [f"STEPS={steps}"]), top, vectors)


def test_pair():
    bench = BENCH / "tb_lean_pair.sv"
    top = "tb_lean_pair"
    sources = [bench, LEAN / "lean_multiplier.sv", MULT_MODEL]
    text, counts, verdict = run(build("pair", top, sources + [LEAN / "lean_pair.sv"]), top)
    assert verdict == ["PASS"] and counts == [("1400", "0")], text[-3000:]

    # the round bit of the lower local product taken one place low
    fault = planted("pair_round", LEAN / "lean_pair.sv", ": product[1][15]);", ": product[1][14]);")
    text, counts, verdict = run(build("pair_planted", top, sources + [fault]), top)
    assert verdict == ["FAIL"] and int(counts[0][1]) > 0, text[-3000:]


def test_bus():
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / "bus.txt"
    reads = bus_vectors(vectors)
    bench = BENCH / "tb_lean_bus.sv"
    top = "tb_lean_bus"
    passes(build("bus", top, [bench, LEAN / "lean_bus.sv"]), top, vectors, reads)

    # the positive clamp of the rounded form lost
    fault = planted("bus_clamp", LEAN / "lean_bus.sv", "else if (!round_sum[18] && round_sum[17])",
                    "else if (1'b0)")
    fails(build("bus_planted", top, [bench, fault]), top, vectors)


@pytest.mark.parametrize("luts", [0, 1])
def test_judge(luts):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / "judge.txt"
    judge_vectors(vectors)
    bench = BENCH / "tb_lean_judge.sv"
    top = "tb_lean_judge"
    text, counts, verdict = run(build(f"judge{luts}", top, [bench, LEAN / "lean_judge.sv"],
                                      [f"TEST_IN_LUTS={luts}"]), top, f"+vectors={vectors}")
    assert verdict == ["PASS"] and counts and int(counts[0][0]) > 3600 and counts[0][1] == "0", text[-3000:]

    # the tie offset given to the monitors above the winner, or the bound
    # compare taking a crossing at the bound as early
    if luts:
        fault = planted("judge_tie", LEAN / "lean_judge.sv", "index_1[l] < winner_index", "index_1[l] > winner_index")
    else:
        fault = planted("judge_bound", LEAN / "lean_judge.sv", "36'(value_magnitude_2[l]) < bound_2[l]",
                        "36'(value_magnitude_2[l]) <= bound_2[l]")
    text, counts, verdict = run(build(f"judge{luts}_planted", top, [bench, fault], [f"TEST_IN_LUTS={luts}"]),
                                top, f"+vectors={vectors}")
    assert verdict == ["FAIL"] and int(counts[0][1]) > 0, text[-3000:]


# ----------------------------------------------------------------------------
# Block table
# ----------------------------------------------------------------------------
def test_block_table(tmp_path):
    command = [sys.executable, str(ROOT / "tools" / "lean_blocks.py"), "--build", str(tmp_path), "--jobs", "2",
               "divider", "row_shift"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = dict(re.findall(r"^(divider|row_shift)\s+([\d,]+)\s", result.stdout, re.MULTILINE))
    assert set(rows) == {"divider", "row_shift"} and all(int(count.replace(",", "")) > 100
                                                         for count in rows.values()), result.stdout

    # a report that is missing fails the table
    (tmp_path / "divider" / "report.json").unlink()
    result = subprocess.run(command + ["--table-only"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0 and "divider" in result.stdout + result.stderr
