# ============================================================================
# test_capture.py  Quantity snapshot, capture and block readout
# ============================================================================

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CAPTURE = ROOT / "rtl" / "capture"
COMMON = ROOT / "rtl" / "common"
RUN = ROOT / "tb" / "capture" / "run.sh"
SCENARIOS = ["single", "continuous", "blocks", "mem_reset", "solve_reset", "overflow", "stale"]

sys.path.insert(0, str(ROOT / "tools"))
import capture_check  # noqa: E402


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def run_scenarios(build, sources, scenarios):
    tool("verilator")
    result = subprocess.run(["bash", str(RUN), str(build), str(sources), *scenarios],
                            capture_output=True, text=True, timeout=1200)

    found = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) tb_capture (\w+)", result.stdout,
                                                            re.MULTILINE)}
    return result, found


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    build = tmp_path_factory.mktemp("capture")
    result, found = run_scenarios(build, CAPTURE, SCENARIOS)
    return build, result, found


def block_lines(path):
    blocks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        assert len(fields) == 9, f"malformed block line: {line}"
        blocks[fields[0]] = [int(field) for field in fields[1:]]
    return blocks


# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("top", ["quantity_snapshot", "capture_unit"])
def test_lint(top):
    sources = sorted(CAPTURE.glob("*.sv")) + sorted(COMMON.glob("*.sv"))
    result = subprocess.run([tool("verilator"), "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", top,
                             *map(str, sources)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("scenario", SCENARIOS)
def test_scenario(bench, scenario):
    build, result, found = bench
    log = build / f"{scenario}.log"
    detail = log.read_text()[-3000:] if log.exists() else result.stdout + result.stderr
    assert found.get(scenario) == "PASS", detail


# ----------------------------------------------------------------------------
# Host overwrite check
# ----------------------------------------------------------------------------
def test_host_check_judges_testbench_blocks(bench):
    build, _, found = bench
    assert found.get("blocks") == "PASS"
    blocks = block_lines(build / "blocks.blocks")
    assert set(blocks) == {"stalled", "fast", "rearmed"}
    verdicts = {name: capture_check.check_block(*values[:6], ring_units=values[6]) for name, values in blocks.items()}

    # the testbench compares each step's window word with the record
    assert blocks["stalled"][7] == 0 and verdicts["stalled"] is not None
    assert blocks["fast"][7] == 1 and verdicts["fast"] is None, verdicts["fast"]
    assert verdicts["rearmed"] == "record number changed during the block"


def test_host_check_accepts_stopped_record(bench):
    build, _, found = bench
    assert found.get("single") == "PASS"
    values = block_lines(build / "single.blocks")["single"]
    assert values[7] == 1
    assert capture_check.check_block(*values[:6], ring_units=values[6]) is None


@pytest.mark.parametrize("change,reason", [
    (lambda v: v.__setitem__(5, v[2] + v[6] + 1), "overwritten"),
    (lambda v: v.__setitem__(1, v[1] + 1), "record number changed"),
    (lambda v: v.__setitem__(5, v[4] - 1), "below the count"),
    (lambda v: v.__setitem__(2, v[4] - v[3] + 4), "not known to be written"),
])
def test_host_check_rejects_planted_trailer(bench, change, reason):
    build, _, _ = bench
    values = block_lines(build / "blocks.blocks")["fast"]
    assert capture_check.check_block(*values[:6], ring_units=values[6]) is None
    change(values)
    verdict = capture_check.check_block(*values[:6], ring_units=values[6])
    assert verdict is not None and reason in verdict, verdict


def test_host_check_command_line(bench, tmp_path):
    build, _, _ = bench
    accepted = subprocess.run([sys.executable, str(ROOT / "tools" / "capture_check.py"), str(build / "single.blocks")],
                              capture_output=True, text=True)
    assert accepted.returncode == 0 and "single: accept" in accepted.stdout
    rejected = subprocess.run([sys.executable, str(ROOT / "tools" / "capture_check.py"), str(build / "blocks.blocks")],
                              capture_output=True, text=True)
    assert rejected.returncode == 1 and "stalled: reject" in rejected.stdout
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    broken = tmp_path / "broken.txt"
    broken.write_text("fast 1 1 x 4 8 8 1024\n")
    for path in (empty, broken):
        result = subprocess.run([sys.executable, str(ROOT / "tools" / "capture_check.py"), str(path)],
                                capture_output=True, text=True)
        assert result.returncode == 2, result.stdout


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault is put in a copy of the unit, and the named scenario must fail.
FAULTS = [
    ("capture_readout.sv", "assign block_data       = low_byte ? word_held[7:0] : word_held[15:8];",
     "assign block_data       = low_byte ? word_held[15:8] : word_held[7:0];", "single"),
    ("capture_readout.sv", "if (outstanding && !read_done) discarding <= 1'b1;",
     "if (outstanding && !read_done) discarding <= 1'b0;", "blocks"),
    ("capture_readout.sv", "block_record <= record_number;\n                block_count  <= accepted_units;",
     "block_count  <= accepted_units;", "blocks"),
    ("capture_record.sv", "post_last  <= (steps_left == 20'd1);", "post_last  <= (steps_left == 20'd2);", "single"),
    ("capture_record.sv", "pre_done   <= (steps_left == '0);", "pre_done   <= 1'b1;", "single"),
    ("capture_record.sv", "assign gap_stops     = recording && !syncing && head_gap;",
     "assign gap_stops     = 1'b0;", "overflow"),
    ("capture_record.sv", "if (!torn && !(write_data_take && !word_valid))", "if (1'b1)", "solve_reset"),
    ("capture_sampler.sv", "word <= shifted_sign ? 16'h8000 : 16'h7FFF;", "word <= shifted_sign ? 16'h8000 : 16'h7FFE;",
     "single"),
    ("capture_sampler.sv", "word_valid    <= shifted_valid & step_whole;", "word_valid    <= shifted_valid;",
     "mem_reset"),
    ("capture_unit.sv", "else if (!info_active)             head_slot <= '0;",
     "else if (1'b0)                    head_slot <= '0;", "solve_reset"),
    ("capture_unit.sv", "else if (!step_active)             record_slot <= '0;",
     "else if (1'b0)                    record_slot <= '0;", "mem_reset"),
    ("quantity_snapshot.sv", "assign write_bank[lane] = updated.bank & ~{2{clearing}};",
     "assign write_bank[lane] = current.bank & ~{2{clearing}};", "single"),
    ("quantity_snapshot.sv", "updated   = CLEARED;", "updated   = current;", "solve_reset"),
    ("quantity_snapshot.sv", "&& age >= 3'd1 && age <= 3'd4;", "&& 1'b0;", "continuous"),
    ("quantity_snapshot.sv", "if (lead[2] || lead == 3'd0)                 read_bank[lane] = read_tag.bank;",
     "if (1'b1)                                    read_bank[lane] = read_tag.bank;", "single"),
    ("quantity_snapshot.sv", "if (word_valid[lane] || clearing) store", "if (word_valid[lane]) store", "solve_reset"),
    ("quantity_snapshot.sv", "if (take || !solve_aligned) snap_commits", "if (take) snap_commits", "continuous"),
    # the rule before halted lanes were left out, and a running lane's miss not counted
    ("quantity_snapshot.sv", "<= running[lane] & was_running[lane] & ~(committed[lane] | commit[lane]);",
     "<= ~(committed[lane] | commit[lane]);", "stale"),
    ("quantity_snapshot.sv", "<= running[lane] & was_running[lane] & ~(committed[lane] | commit[lane]);",
     "<= 1'b0;", "stale"),
    # the controller model's own rules
    ("capture_readout.sv", "&& fill <= (DEPTH_LOG2+1)'(DEPTH - 8 * CHUNK_UNITS)) begin",
     "&& fill <= (DEPTH_LOG2+1)'(DEPTH - 8)) begin", "blocks"),
    ("capture_readout.sv", "? units_to_request[4:0] : 5'(CHUNK_UNITS - 32'(next_unit[3:0]));",
     "? units_to_request[4:0] : 5'(CHUNK_UNITS);", "blocks"),
    ("capture_record.sv", "assign word_ready     = writing ? write_data_take : (discard_words != '0);",
     "assign word_ready     = writing ? word_valid : (discard_words != '0);", "single"),
    ("capture_record.sv", "if (write_accept) begin", "if (write_accept || write_request) begin", "single"),
]


@pytest.mark.parametrize("name,original,planted,scenario", FAULTS)
def test_planted_fault_is_caught(name, original, planted, scenario, tmp_path):
    sources = tmp_path / "rtl"
    sources.mkdir()
    for path in CAPTURE.glob("*.sv"):
        shutil.copy(path, sources / path.name)
    text = (sources / name).read_text()
    assert text.count(original) == 1, f"fault site not found in {name}"
    (sources / name).write_text(text.replace(original, planted))
    result, found = run_scenarios(tmp_path / "build", sources, [scenario])
    assert found.get(scenario) == "FAIL", f"planted fault was not caught: {result.stdout}"


# ----------------------------------------------------------------------------
# Channel formats
# ----------------------------------------------------------------------------
# The sampler alone against the format rule, on every amount of both formats
# and on values sign-extended from every width.
FORMAT_BENCH = ROOT / "tb" / "capture" / "tb_capture_format.sv"


def run_format_bench(build, sampler):
    build.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "--top-module", "tb_capture_format", "-Mdir", str(build / "obj"),
                             str(FORMAT_BENCH), str(sampler), str(COMMON / "sync_bit.sv")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    result = subprocess.run([str(build / "obj" / "Vtb_capture_format")], capture_output=True, text=True,
                            timeout=600)
    return result.stdout + result.stderr


def test_formats(tmp_path):
    text = run_format_bench(tmp_path, CAPTURE / "capture_sampler.sv")
    assert re.search(r"^PASS tb_capture_format", text, re.MULTILINE), text[-3000:]


FORMAT_FAULTS = [
    ("format_reach <= format_field[1] ? 20'd0 : 20'hF_FFFF << format_amount[1];",
     "format_reach <= format_field[1] ? 20'd0 : 20'hF_FFFE << format_amount[1];"),
    ("by_4[bit_index] = amount[2] ? by_8[bit_index + 4] : by_8[bit_index];",
     "by_4[bit_index] = amount[2] ? by_8[bit_index + 3] : by_8[bit_index];"),
    ("else            format_amount[0] <= scaled_past ? 6'd20 : requested;",
     "else            format_amount[0] <= scaled_past ? 6'd19 : requested;"),
]


@pytest.mark.parametrize("original,planted", FORMAT_FAULTS)
def test_format_fault_is_caught(original, planted, tmp_path):
    text = (CAPTURE / "capture_sampler.sv").read_text()
    assert text.count(original) == 1, f"fault site not found: {original}"
    sampler = tmp_path / "capture_sampler.sv"
    sampler.write_text(text.replace(original, planted))
    result = run_format_bench(tmp_path / "build", sampler)
    assert re.search(r"^FAIL tb_capture_format", result, re.MULTILINE), result[-3000:]
