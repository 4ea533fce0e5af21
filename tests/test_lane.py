# ============================================================================
# test_lane.py  Solver lane RTL against the bit-exact model
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "build" / "lane_tb" / "obj" / "tb_lane"
UNIT = ROOT / "build" / "model" / "test_model"
CASES = ROOT / "build" / "cases"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

DIRECTED = ["three_events_retry", "fourth_event_boundary", "no_table_entry", "retry_limit", "shoot_through",
            "retry_at_start", "invalid_switch_init", "boundary_after_cut", "diode_hints", "two_batches", "no_states",
            "cycle_cut", "late_start", "budget_boundary",
            "band_edge", "cut_at_shoot_through", "run_at_token", "lane_running", "overflow", "counter_clear",
            "load_after_load", "boundary_no_entry", "empty_shape_steps", "empty_shape_halt", "overflow_bursts"]

# The lane reads STATE, CURV, OUT and KOUT rows from batch 0 only, so the four-batch image is a known miss.
NETWORKS = ["buck_dcm", "bridge_rc", "inverter_rl", "inverter_rl_dt500", "inverter_rl_start",
            pytest.param("full_size", marks=pytest.mark.xfail(
                strict=True, reason="state and output rows outside batch 0 are not read by the lane"))]


@pytest.fixture(scope="module", autouse=True)
def build():
    for target in (["make", "-C", str(ROOT / "model"), "-j3"], ["make", "-C", str(ROOT / "tb" / "lane")]):
        result = subprocess.run(target, capture_output=True, text=True, timeout=1800)
        assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]


def run_bench(*arguments, timeout=1800):
    result = subprocess.run([str(BENCH), *arguments], capture_output=True, text=True, timeout=timeout)
    found = CLOSING.findall(result.stdout)
    assert found, "no closing line:\n" + result.stdout[-3000:] + result.stderr[-3000:]
    passed, failed = map(int, found[-1])
    return result, passed, failed


@pytest.mark.parametrize("name", DIRECTED)
def test_directed(name):
    result, passed, failed = run_bench("--directed", name)
    assert failed == 0 and passed > 0 and f"PASS {name}" in result.stdout, result.stdout[-3000:]


@pytest.mark.parametrize("name", NETWORKS)
def test_network(name):
    case = CASES / name
    if not (case / "image.txt").exists():
        subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)
    result, passed, failed = run_bench("--case", str(case), "--windows", "2000")
    assert failed == 0 and passed > 1000, result.stdout[-3000:]


@pytest.mark.parametrize("name", ["buck_dcm", "inverter_rl"])
def test_network_paced(name):
    case = CASES / name
    if not (case / "image.txt").exists():
        subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)
    result, passed, failed = run_bench("--case", str(case), "--windows", "5000", "--paced")
    assert failed == 0 and passed > 5000, result.stdout[-3000:]


def case_directory(name):
    case = CASES / name
    if not (case / "image.txt").exists():
        subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)
    return case


# A lab loads one network after another without a power cycle, so the second
# network must give the steps of a fresh load.
@pytest.mark.parametrize("before, name", [("inverter_rl", "buck_dcm"), ("buck_dcm", "bridge_rc")])
def test_network_after_network(before, name):
    earlier, case = case_directory(before), case_directory(name)
    result, passed, failed = run_bench("--case", str(case), "--after", str(earlier), "--windows", "2000")
    halted = f"{before}: 300 windows run and halted" in result.stdout
    assert failed == 0 and passed > 1000 and halted, result.stdout[-3000:]


# Registers and memories without a reset or initial contents start at
# random values. A start with update_write set and update_index at 15 writes
# one into the counters' zero entry at the first edge, which the device cannot
# do because its flip-flops start at their reset values, so a seed that fails
# only on counters one too high has met that start.
RANDOM_START = ["+verilator+rand+reset+2"]


@pytest.mark.parametrize("seed", [1, 2])
def test_random_start(seed):
    start = [*RANDOM_START, f"+verilator+seed+{seed}"]
    result, passed, failed = run_bench("--directed", *start)
    assert failed == 0 and result.stdout.count("PASS ") == len(DIRECTED), result.stdout[-3000:]
    for name in ("buck_dcm", "inverter_rl"):
        result, passed, failed = run_bench("--case", str(case_directory(name)), "--windows", "2000", *start)
        assert failed == 0 and passed > 1000, result.stdout[-3000:]


def test_random_start_planted():
    # Without its initial contents the zero entry of the counters starts at
    # random, which a zero start cannot show.
    planted = ROOT / "build" / "lane_planted_counter_initial"
    rtl = planted / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "rtl" / "lane").glob("*.sv"):
        text = source.read_text()
        if source.name == "solver_lane.sv":
            initial = "initial for (int k = 0; k < 16; k++) counter_memory[k] = '0;"
            assert text.count(initial) == 1, "initial contents of counter_memory not found in solver_lane.sv"
            text = text.replace(initial, "")
        target = rtl / source.name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
    built = subprocess.run(["make", "-C", str(ROOT / "tb" / "lane"), f"RTL_DIR={rtl}", f"BUILD={planted / 'obj'}"],
                           capture_output=True, text=True, timeout=1800)
    assert built.returncode == 0, built.stdout[-4000:] + built.stderr[-4000:]
    bench = [str(planted / "obj" / "tb_lane"), "--directed", "three_events_retry"]
    zero = subprocess.run(bench, capture_output=True, text=True, timeout=600)
    assert zero.returncode == 0 and "PASS three_events_retry" in zero.stdout, zero.stdout[-3000:]
    random = subprocess.run([*bench, *RANDOM_START, "+verilator+seed+1"], capture_output=True, text=True, timeout=600)
    assert random.returncode != 0 and "FAIL three_events_retry" in random.stdout, random.stdout[-3000:]


def test_swing(tmp_path):
    subprocess.run([str(UNIT), "--write-case", str(tmp_path), "3000"], check=True, timeout=60)
    result, passed, failed = run_bench("--case", str(tmp_path), "--windows", "3000", "--seed", "7")
    assert failed == 0 and passed > 1000, result.stdout[-3000:]


@pytest.mark.parametrize("limit", ["cycle_limit", "event_limit"])
def test_budget_compare_planted(limit):
    # The boundary case must fail on a lane whose budget check cuts at equality.
    planted = ROOT / "build" / f"lane_planted_{limit}"
    rtl = planted / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "rtl" / "lane").glob("*.sv"):
        text = source.read_text()
        if source.name == "lane_sequencer.sv":
            compare = f"(cycle[7:0] > 8'({limit}))"
            assert text.count(compare) == 1, f"budget compare on {limit} not found in lane_sequencer.sv"
            text = text.replace(compare, f"(cycle[7:0] >= 8'({limit}))")
        target = rtl / source.name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
    built = subprocess.run(["make", "-C", str(ROOT / "tb" / "lane"), f"RTL_DIR={rtl}", f"BUILD={planted / 'obj'}"],
                           capture_output=True, text=True, timeout=1800)
    assert built.returncode == 0, built.stdout[-4000:] + built.stderr[-4000:]
    result = subprocess.run([str(planted / "obj" / "tb_lane"), "--directed", "budget_boundary"],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode != 0 and "FAIL budget_boundary budget " in result.stdout, result.stdout[-3000:]


def test_unknown_directed_case_fails():
    result, passed, failed = run_bench("--directed", "no_such_case")
    assert failed == 1 and result.returncode != 0


def test_smoke_random_images():
    # Random images against the lane reference of the smoke testbench, with
    # its checks on the snapshot port, the gate pipeline and the parabola weight.
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "lane_smoke" / "run_smoke.py")], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800,
                            env={**os.environ, "LANE_SMOKE_BUILD": str(ROOT / "build" / "lane" / "smoke")})
    verdicts = re.findall(r"^(\w+): (PASS|FAIL)", result.stdout, re.MULTILINE)
    assert result.returncode == 0 and len(verdicts) == 4 and all(v == "PASS" for _, v in verdicts), \
        result.stdout[-3000:] + result.stderr[-3000:]
