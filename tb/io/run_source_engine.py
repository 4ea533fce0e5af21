#!/usr/bin/env python3
# ============================================================================
# run_source_engine.py  Runs the source engine testbench and checks answers
# ============================================================================

import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import source_model  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
FIELDS = ("mode", "offset_lo", "offset_hi", "ampl_lo", "ampl_hi", "phase", "frequency")


def draw_sources(seed):
    generator = random.Random(seed)
    sources = []
    corner_ampl = [2 ** 35 - 1, -(2 ** 35), 2 ** 34, -1, 0, 1]
    corner_offset = [2 ** 35 - 1, -(2 ** 35), 0, 12345]
    corner_phase = [0, 2 ** 30, 2 ** 31, 3 * 2 ** 30, 2 ** 30 - 1, 0xFFFFFFFF, 2 ** 30 + 2 ** 18]
    for index in range(24):
        mode = [2, 2, 2, 2, 2, 2, 2, 1, 0, 2, 3, 2][index % 12]
        ampl = corner_ampl[index] if index < len(corner_ampl) else signed_random(generator, 36)
        offset = corner_offset[index % 4] if index % 3 == 0 else signed_random(generator, 36)
        phase = corner_phase[index] if index < len(corner_phase) else generator.getrandbits(32)
        frequency = generator.choice([0x0418_9375, 2 ** 30, 2 ** 32 - 2 ** 22, generator.getrandbits(32)])
        sources.append(dict(mode=mode, offset=offset, ampl=ampl, phase=phase, frequency=frequency))
    return sources


def signed_random(generator, bits):
    return generator.getrandbits(bits) - 2 ** (bits - 1)


def words(source):
    offset = source["offset"] & (2 ** 36 - 1)
    ampl = source["ampl"] & (2 ** 36 - 1)
    return [source["mode"], offset & 0xFFFFFFFF, offset >> 32, ampl & 0xFFFFFFFF, ampl >> 32,
            source["phase"], source["frequency"]]


def main():
    build = ROOT / os.environ.get("IO_BUILD", "build/io") / "source_engine"
    build.mkdir(parents=True, exist_ok=True)
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    sources = draw_sources(seed)
    parameter_file = build / "parameters.mem"
    parameter_file.write_text("".join(f"{word:08x}\n" for source in sources for word in words(source)))

    problem = source_model.check_table()
    if problem:
        print(f"FAIL {problem}")
        return 1

    image = build / "tb_source_engine.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "tb_source_engine",
                    str(ROOT / "tb/io/tb_source_engine.sv"),
                    os.environ.get("ENGINE_SOURCE", str(ROOT / "rtl/scenario/source_engine.sv")),
                    str(ROOT / "rtl/scenario/quarter_sine_rom.sv")], check=True, cwd=ROOT)
    result = subprocess.run(["vvp", "-n", str(image), f"+parameters={parameter_file}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    mismatches = 0
    answers = 0
    for lane, source, window, start, change in re.findall(
            r"^ANSWER (\d+) (\d+) (\d+) ([0-9a-fx]+) ([0-9a-fx]+)$", result.stdout, re.MULTILINE):
        lane, source, window = int(lane), int(source), int(window)
        parameters = sources[lane * 4 + source]
        expected = source_model.window_values(
            parameters["mode"], parameters["offset"], parameters["ampl"], parameters["phase"],
            parameters["frequency"], window)
        got = (source_model.signed(int(start, 16), 36) if "x" not in start else None,
               source_model.signed(int(change, 16), 36) if "x" not in change else None)
        answers += 1
        if got != expected:
            mismatches += 1
            if mismatches <= 10:
                print(f"lane {lane} source {source} window {window}: got {got}, expected {expected}")
    verdict = re.findall(r"^(PASS|FAIL) tb_source_engine", result.stdout, re.MULTILINE)
    print(f"{answers} answers, {mismatches} mismatches, testbench {verdict}")
    if verdict != ["PASS"] or mismatches or answers != 6 * 4 * 24:
        print(result.stdout[-2000:])
        return 1
    print("PASS source engine")
    return 0


if __name__ == "__main__":
    sys.exit(main())
