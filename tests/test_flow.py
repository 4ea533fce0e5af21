# ============================================================================
# test_flow.py  Lint, whole-design synthesis, pin check and pack
# ============================================================================

import re
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"
RTL = sorted(str(path.relative_to(ROOT)) for path in ROOT.glob("rtl/*/*.sv"))
PRIMITIVES = sorted(str(path.relative_to(ROOT)) for path in ROOT.glob("tb/common/*_model.sv"))

DEVICE = {
    "TRELLIS_COMB": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "EHXPLLL": 4,
}


def run(command, timeout):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def test_lint_whole_design():
    result = run(["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME",
                  "--top-module", "grassbird_top", *PRIMITIVES, *RTL], 600)
    assert result.returncode == 0, result.stderr[-4000:]


def test_standin_top_lints(tmp_path):
    top = tmp_path / "grassbird_top.sv"
    made = run(["python3", "tools/standin_top.py", "--lanes", "5", "rtl/top/grassbird_top.sv", str(top)], 60)
    assert made.returncode == 0, made.stderr
    sources = [path for path in RTL if path != "rtl/top/grassbird_top.sv"]
    # The lanes left out leave unused and narrower bits, which only warn.
    result = run(["verilator", "--lint-only", "-Wno-fatal",
                  "--top-module", "grassbird_top", *PRIMITIVES, *sources, str(top)], 600)
    assert result.returncode == 0, result.stderr[-4000:]


def test_standin_top_refuses_unknown_top(tmp_path):
    made = run(["python3", "tools/standin_top.py", "--lanes", "5", "rtl/lane/solver_lane.sv",
                str(tmp_path / "top.sv")], 60)
    assert made.returncode != 0


@pytest.fixture(scope="module")
def packed():
    # The session start launched synthesis and pack in the background.
    code_file = BUILD / "ci.rc"
    deadline = time.time() + 3000
    while not code_file.exists() and time.time() < deadline:
        time.sleep(10)
    if not code_file.exists():
        result = run(["make", "-f", "flow/flow.mk", "FLOW_BUILD=build/flow", "pins", "pack"], 3000)
        assert result.returncode == 0, (result.stdout + result.stderr)[-4000:]
    else:
        code = code_file.read_text().strip()
        assert code == "0", f"synthesis and pack exit {code}:\n" + (BUILD / "ci.log").read_text()[-4000:]
    return (BUILD / "pack.log").read_text()


def utilisation(log):
    table = {}
    for name, used, available in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", log):
        table[name] = (int(used), int(available))
    return table


def test_pins_match_plan(packed):
    report = (BUILD / "pins.txt").read_text()
    assert "0 errors" in report.splitlines()[-1], report[-2000:]


def test_design_fits_device(packed):
    table = utilisation(packed)
    missing = [name for name in DEVICE if name not in table]
    assert not missing, f"pack log has no utilisation line for {missing}"
    over = {name: table[name] for name in DEVICE if table[name][0] > DEVICE[name]}
    assert not over, f"over the device: {over}"
    print({name: table[name][0] for name in DEVICE})
