# ============================================================================
# test_undef.py  Undefined-bit sources against their reviewed list
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "undef_report.py"
REVIEWED = ROOT / "tests" / "cases" / "undef_reviewed.txt"
RANGES = ROOT / "tests" / "cases" / "undef_ranges.sv"
BUILD = ROOT / "build" / "undef"

# The sampler's shoot-through loop once read a pair above the top of
# LEG_PAIRS. A fifth pair brings that read back.
PLANT_FILE = Path("rtl") / "sampler" / "gate_sampler.sv"
PLANT_EDITS = [("logic [3:0]  pair_shorted;", "logic [4:0]  pair_shorted;"),
               ("for (int pair = 0; pair < 4; pair++) begin", "for (int pair = 0; pair < 5; pair++) begin")]


# A third unit in the memory region would leave selected beyond the three
# units the region decoder reads.
RANGE_PLANT_FILE = Path("rtl") / "host" / "mem_region_decoder.sv"
RANGE_PLANT_EDIT = ("8'h60:   index = 2'd2;", "8'h60:   index = 2'd3;")


def report(*arguments):
    return subprocess.run([sys.executable, str(TOOL), *arguments], cwd=ROOT, capture_output=True, text=True,
                          timeout=900)


def test_every_source_is_reviewed():
    result = report("--build", str(BUILD / "ci"), "--check", str(REVIEWED))
    assert result.returncode == 0, (result.stdout + result.stderr)[-4000:]
    assert "PASS every one of" in result.stdout


def test_planted_out_of_range_select_is_caught(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    planted = tmp_path / PLANT_FILE
    text = planted.read_text()
    for old, new in PLANT_EDITS:
        assert text.count(old) == 1, f"planted line gone from {PLANT_FILE}: {old}"
        text = text.replace(old, new)
    planted.write_text(text)

    result = report("--root", str(tmp_path), "--build", str(BUILD / "planted"), "--check", str(REVIEWED))
    assert result.returncode == 1, (result.stdout + result.stderr)[-4000:]
    assert f"NEW {PLANT_FILE.as_posix()}:" in result.stdout, result.stdout[-4000:]
    assert "GONE" not in result.stdout


def test_malformed_list_fails(tmp_path):
    listing = tmp_path / "reviewed.txt"
    listing.write_text("rtl/lane/lane_shift.sv | d | no such class | x\n")
    result = report("--build", str(BUILD / "malformed"), "--check", str(listing))
    assert result.returncode == 2
    assert "expected 'file | class | reason | source line'" in result.stderr


def prove_ranges(root, log):
    sources = sorted(str(path.relative_to(root)) for path in root.glob("rtl/*/*.sv"))
    environment = dict(os.environ, UNDEF_SOURCES=" ".join(sources), UNDEF_RANGES=str(RANGES))
    log.parent.mkdir(parents=True, exist_ok=True)
    log.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(ROOT / "flow" / "undef_ranges.tcl")],
                            cwd=root, env=environment, capture_output=True, text=True, timeout=900)
    return result.returncode, log.read_text() if log.exists() else result.stdout + result.stderr


def test_guarded_ranges_hold():
    code, text = prove_ranges(ROOT, BUILD / "ranges.log")
    assert code == 0 and "Induction step proven: SUCCESS!" in text, text[-4000:]


def test_planted_range_is_caught(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    planted = tmp_path / RANGE_PLANT_FILE
    text = planted.read_text()
    old, new = RANGE_PLANT_EDIT
    assert text.count(old) == 1, f"planted line gone from {RANGE_PLANT_FILE}: {old}"
    planted.write_text(text.replace(old, new))

    code, text = prove_ranges(tmp_path, BUILD / "ranges_planted.log")
    assert code != 0 and "model found for base case: FAIL!" in text, text[-4000:]
