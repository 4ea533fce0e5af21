# ============================================================================
# test_common.py  Unit testbenches of the shared clock-crossing blocks
# ============================================================================

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
COMMON = ROOT / "rtl" / "common"
TOP = ROOT / "rtl" / "top"
TESTBENCHES = ROOT / "tb" / "common"
MODULES = ["reset_sync", "sync_bit", "crossing_gate", "pulse_sync", "async_fifo"]
PLL_MODEL = TESTBENCHES / "ehxplll_model.sv"
MULTIPLIER_MODEL = TESTBENCHES / "mult18x18d_model.sv"
LANE = ROOT / "rtl" / "lane"


def design_sources(name):
    if name == "lane_multiplier":
        return [LANE / "lane_multiplier.sv", MULTIPLIER_MODEL]
    sources = sorted(COMMON.glob("*.sv"))
    if name == "clock_reset":
        sources += [TOP / "clock_reset.sv", PLL_MODEL]
    return sources


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def run_testbench(name, workdir, sources=None, plusargs=(), defines=()):
    sources = sources or design_sources(name)
    image = workdir / f"{name}.vvp"
    subprocess.run(
        [tool("iverilog"), "-g2012", "-Wall", *defines, "-o", str(image), "-s", f"tb_{name}",
         str(TESTBENCHES / f"tb_{name}.sv"), *map(str, sources)],
        check=True, capture_output=True, text=True, timeout=120)
    result = subprocess.run([tool("vvp"), "-n", str(image), *plusargs],
                            capture_output=True, text=True, timeout=300)
    verdicts = re.findall(r"^(PASS|FAIL) tb_", result.stdout, re.MULTILINE)
    return result, verdicts


# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("module", MODULES + ["clock_reset"])
def test_lint(module):
    result = subprocess.run(
        [tool("verilator"), "--lint-only", "-Wall", "--timing", "--timescale", "1ns/1ps", "--top-module", module,
         *map(str, design_sources(module))],
        capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr


# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
CASES = [
    ("reset_sync", ()),
    ("sync_bit", ()),
    ("pulse_sync", ()),
    ("pulse_sync", ("+slow_dst",)),
    ("async_fifo", ()),
    ("async_fifo", ("+slow_read",)),
    ("async_fifo", ("+slow_write",)),
    ("clock_reset", ()),
    ("lane_multiplier", ()),
]


@pytest.mark.parametrize("name,plusargs", CASES)
def test_testbench(name, plusargs, tmp_path):
    result, verdicts = run_testbench(name, tmp_path, plusargs=plusargs)
    assert verdicts == ["PASS"], result.stdout[-3000:] + result.stderr


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault is put in a copy of the block, and the testbench of the block
# (or of the block that holds it) must fail.
FAULTS = [
    ("async_fifo", "return value ^ (value >> 1);", "return value;"),
    ("async_fifo", "assign rd_gray_full = rd_gray_in_wr ^ FULL_MASK;", "assign rd_gray_full = rd_gray_in_wr;"),
    ("async_fifo", "end else if (!rd_open) begin", "end else if (1'b0) begin"),
    ("async_fifo", "assign rd_valid    = rd_held & rd_open;", "assign rd_valid    = rd_held;"),
    ("pulse_sync", "assign dst_pulse = dst_edge & dst_open;", "assign dst_pulse = dst_edge;"),
    ("pulse_sync", "dst_edge <= dst_toggle ^ dst_seen;", "dst_edge <= dst_toggle;"),
    ("crossing_gate", "a_armed <= ~a_echo;", "a_armed <= 1'b1;", "async_fifo"),
    ("crossing_gate", "sync_bit #(.RESET_VALUE(1'b1)) a_echo_sync", "sync_bit a_echo_sync", "async_fifo"),
    ("crossing_gate", "assign b_open = b_up & b_peer_up;", "assign b_open = b_peer_up;", "pulse_sync"),
    ("crossing_gate", "assign a_open = a_up & a_peer_up;", "assign a_open = a_peer_up;", "async_fifo"),
    ("reset_sync", "else         chain <= {chain[STAGES-2:0], 1'b1};", "else         chain <= '1;"),
    ("sync_bit", "stage[0] <= d;", "stage[0] <= d | 1'b1;"),
    ("clock_reset", ".CLKOS_DIV        (3),", ".CLKOS_DIV        (4),"),
    ("clock_reset", "rst_n_ext & pll_b_lock;", "rst_n_ext & pll_b_lock & ~domain_reset[1];"),
    ("clock_reset", '.FEEDBK_PATH      ("CLKOS"),', '.FEEDBK_PATH      ("CLKOP"),'),
    ("lane_multiplier", '.REG_OUTPUT_CLK   ("CLK0"),', '.REG_OUTPUT_CLK   ("NONE"),'),
    ("lane_multiplier", ".SIGNEDB(1'b1)", ".SIGNEDB(1'b0)"),
]


@pytest.mark.parametrize("module,original,planted,testbench",
                         [fault if len(fault) == 4 else (*fault, fault[0]) for fault in FAULTS])
def test_planted_fault_is_caught(module, original, planted, testbench, tmp_path):
    design = [p for p in design_sources(testbench) if p.name == f"{module}.sv"][0]
    text = design.read_text()
    assert text.count(original) == 1, f"fault site not found in {module}.sv"
    faulty = tmp_path / f"{module}.sv"
    faulty.write_text(text.replace(original, planted))
    sources = [faulty] + [p for p in design_sources(testbench) if p.name != faulty.name]
    result, verdicts = run_testbench(testbench, tmp_path, sources=sources)
    assert verdicts != ["PASS"], "planted fault was not caught"


# The registered full flag of the sample-clock writers, and a planted flag that
# compares the present write pointer instead of the next one
REGISTERED_FULL = "-Ptb_async_fifo.REGISTERED_FULL=1"


@pytest.mark.parametrize("plusargs", [(), ("+slow_read",), ("+slow_write",)])
def test_registered_full_testbench(plusargs, tmp_path):
    result, verdicts = run_testbench("async_fifo", tmp_path, plusargs=plusargs, defines=(REGISTERED_FULL,))
    assert verdicts == ["PASS"], result.stdout[-3000:] + result.stderr


def test_registered_full_fault_is_caught(tmp_path):
    design = COMMON / "async_fifo.sv"
    original = "wr_full    <= (gray_ahead == rd_gray_full);"
    text = design.read_text()
    assert text.count(original) == 1, "fault site not found in async_fifo.sv"
    faulty = tmp_path / "async_fifo.sv"
    faulty.write_text(text.replace(original, "wr_full    <= (wr_gray == rd_gray_full);"))
    sources = [faulty] + [p for p in design_sources("async_fifo") if p.name != faulty.name]
    result, verdicts = run_testbench("async_fifo", tmp_path, sources=sources, defines=(REGISTERED_FULL,))
    assert verdicts != ["PASS"], "planted fault was not caught"


def test_multiplier_model_refuses_unmodelled_setting(tmp_path):
    result, verdicts = run_testbench("lane_multiplier", tmp_path, defines=("-DUNMODELLED_SETTING",))
    assert verdicts == [] and "not modelled" in result.stdout + result.stderr, result.stdout[-2000:]
