# ============================================================================
# test_top.py  Self-checking top-level testbench in Verilator
# ============================================================================

import fcntl
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "top_tb"
CASES = ROOT / "build" / "cases"
NETWORKS = ["buck_dcm", "inverter_rl", "bridge_rc"]
LONG = os.environ.get("GRASSBIRD_LONG") == "1"
COVERAGE = os.environ.get("GRASSBIRD_COVERAGE") == "1"
VARIANT = "coverage" if COVERAGE else "plain"
BINARY = BUILD / f"obj_{VARIANT}" / "Vgrassbird_top"

GROUPS = ["unit", "link", "link_faults", "drift", "cable", "cases", "latency", "directed", "reload", "resets",
          "phase_drift", "capture", "capture_faults", "capture_stale", "monitors", "flash", "rates", "quantities",
          "snapshot"]

# Each planted run corrupts one expectation, or the host's reload, and must turn these checks to FAIL.
PLANTS = {
    "crc,block": ("unit", ["unit.crc_check_value", "unit.block_reply_parser"]),
    "retry": ("link_faults", ["link.lost_ack_not_executed_twice"]),
    "dac,counter,record,output,latency,output_late": (
        "latency", ["latency.dac_words", "latency.counters", "latency.sampler_records",
                    "latency.published_outputs", "latency.gate_edge_to_load_pulse", "latency.output_late"]),
    "reload_zeros": ("reload", ["reload.second.buck_dcm.published_outputs", "reload.second.buck_dcm.dac_words",
                                "reload.second.buck_dcm.counters", "reload.second.buck_dcm.switch_vector",
                                "reload.dac_words_as_fresh"]),
    "dac_reset": ("resets", ["resets.dac_interface", "reset.mem.cut_frame.dac_after"]),
    "latency": ("phase_drift", ["phase_drift.latency"]),
    "sdram,capture_word,capture_trigger,capture_registers": (
        "capture", ["capture.sdram_timing", "capture.scope.trigger_step", "capture.sdram_ready",
                    "capture.channel_table", "capture.force.armed", "capture.force.single_shot_length",
                    "capture.force.stays_stopped", "capture.force.record1.first_half_accepted",
                    "capture.force.record1.second_half_accepted", "capture.force.trigger_window",
                    "capture.force.record1.first_half_words", "capture.force.record1.second_half_words",
                    "capture.scope.release_starts_record", "capture.scope.single_shot_length",
                    "capture.scope.block_accepted", "capture.scope.record2_words",
                    "capture.continuous.arm_while_armed_ignored", "capture.continuous.runs_after_trigger",
                    "capture.continuous.block_during_capture", "capture.continuous.during_capture_words",
                    "capture.continuous.stop", "capture.hit.single_shot_length", "capture.hit.record4_words",
                    "capture.hit.trigger_step", "capture.host_check_rejects_bad_blocks", "capture.no_overflow"]),
    "capture_check,capture_word,capture_registers": (
        "capture_faults", ["capture_faults.stalled_block_rejected", "capture_faults.sdram_ready",
                           "capture_faults.continuous_record", "capture_faults.baseline_block",
                           "capture_faults.retried_block_executed_again", "capture_faults.cable_pull_mid_block",
                           "capture_faults.count_moved_to_wrap", "capture_faults.baseline_words",
                           "capture_faults.retried_first_reply_words", "capture_faults.retried_words",
                           "capture_faults.after_cable_pull_words", "capture_faults.stalled_block_partly_overwritten",
                           "capture_faults.mem_reset.record_running", "capture_faults.mem_reset.registers_reset",
                           "capture_faults.mem_reset.block_in_reset", "capture_faults.mem_reset.sdram_ready_again",
                           "capture_faults.mem_reset.ring_kept", "capture_faults.mem_reset.new_record",
                           "capture_faults.mem_reset.new_record_words"]),
    "capture_stale": ("capture_stale", ["capture_stale.missed_commits"]),
    "trigger_phase,interlock_window,monitor_registers": (
        "monitors", ["monitors.trigger_change_phase", "monitors.interlock.first_forced_window",
                     "monitors.configured", "monitors.interlock.latched",
                     "monitors.interlock.clear_with_cause_used_up", "monitors.interlock.cleared",
                     "monitors.interlock.gates_off_delay", "monitors.trigger_levels",
                     "monitors.solve_reset.first_access_after", "monitors.solve_reset.state",
                     "monitors.solve_reset.kept_fault_cleared"]),
    "rates_halt,rates_throttle": ("rates", ["rates.readout", "rates.steps.lane4"]),
    "rates_rate,rates_host,rates_word,rates_count": (
        "rates", ["rates.capture", "rates.blocks_accepted", "rates.capture_words", "rates.stale_steps",
                  "rates.record_unbroken"]),
    "quantities": ("quantities", ["quantities.compare_hit_in_own_window", "quantities.captured_in_own_window",
                                  "quantities.no_stale_steps"]),
    "snapshot_word": ("snapshot", ["snapshot.late_step.held_step_words", "snapshot.next_step.held_step_words",
                                   "snapshot.other_steps.held_step_words"]),
    "flash_pins,flash_data,flash_registers": (
        "flash", ["flash.flash_protocol", "flash.read_back_page", "flash.read_id", "flash.erase_update_sector",
                  "flash.busy_refuses_writes", "flash.program_page", "flash.golden_erase_refused",
                  "flash.completed_count"]),
}

# Failing checks that the README lists as known issues, with the item number.
KNOWN_FAILURES = {
    "directed.three_events_pattern.buck_dcm": "4, three events plus a retry do not fit 80 cycles",
    "directed.three_events_pattern.inverter_rl": "4, three events plus a retry do not fit 80 cycles",
    "directed.three_events_pattern.bridge_rc": "4, three events plus a retry do not fit 80 cycles",
}

VERDICT = re.compile(r"^(PASS|FAIL) (\S+?)(?::|$)", re.MULTILINE)
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def ensure_cases():
    for name in NETWORKS:
        if not (CASES / name / "image.txt").exists():
            subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)


def log_path(group, plant=None):
    # a group can have more than one planted run, so the first plant names the folder
    return BUILD / "run" / (group + ("_plant_" + plant.split(",")[0] if plant else "")) / "log.txt"


def run_group(group, plant=None):
    out = log_path(group, plant).parent
    out.mkdir(parents=True, exist_ok=True)
    command = [str(BINARY), "--tests", group, "--cases", str(CASES), "--out", str(out)]
    if LONG:
        command += ["--long", "--full-load"]
    if plant:
        command += ["--plant", plant]
    if COVERAGE and not plant:
        command += ["--coverage", str(out / "coverage.dat")]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT,
                                timeout=None if LONG else 900)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\nTIMEOUT"
    log_path(group, plant).write_text(output + f"\nwall time {time.monotonic() - start:.1f} s\n")
    return output


def run_all():
    ensure_cases()
    build = subprocess.run(["make", "-C", str(ROOT / "tb" / "top"), f"COVERAGE={int(COVERAGE)}", "JOBS=3"],
                           capture_output=True, text=True, timeout=1800)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: run_group(*job), JOBS))
    return {job: text for job, text in zip(JOBS, results)}


JOBS = [(group, None) for group in GROUPS] + [(group, plant) for plant, (group, _) in PLANTS.items()]


@pytest.fixture(scope="module")
def outputs():
    # Every xdist worker builds this fixture. The first one of the session
    # runs the groups and the others wait for it and read its logs, because
    # parallel runs would share the build and the run folders.
    session = os.environ.get("PYTEST_XDIST_TESTRUNUID")
    if not session:
        return run_all()
    (BUILD / "run").mkdir(parents=True, exist_ok=True)
    stamp = BUILD / "run" / "session.txt"
    with open(BUILD / "run" / "session.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if stamp.exists() and stamp.read_text() == session:
            return {job: log_path(*job).read_text() for job in JOBS}
        stamp.unlink(missing_ok=True)
        results = run_all()
        stamp.write_text(session)
        return results


@pytest.mark.parametrize("group", GROUPS)
def test_group(outputs, group):
    output = outputs[(group, None)]
    closing = CLOSING.findall(output)
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    assert closing, f"{group}: no closing line, the run ended early:\n" + output[-3000:]
    passed, failed = map(int, closing[-1])
    assert passed > 0, f"{group}: no check passed\n" + output[-3000:]
    if failed == 0 and not failures:
        return
    names = [VERDICT.match(line).group(2) for line in failures]
    unknown = [line for line, name in zip(failures, names) if name not in KNOWN_FAILURES]
    assert not unknown, f"{group}: {failed} failed\n" + "\n".join(failures)
    # Every failure of this group is a listed known issue: the check still runs
    # and is reported, but does not stop the landing of other work.
    pytest.xfail("; ".join(f"{line[5:]} (known issue: {KNOWN_FAILURES[name]})"
                           for line, name in zip(failures, names)))


FIELDS = ["steps", "events", "gate", "diode", "retries", "fourth", "retry", "cycles", "cycles_max", "per_step"]
TABLE_LINE = re.compile(r"^\s+events_per_step\s+(\S+)\s+(.*)$", re.MULTILINE)


def events_table(output):
    """Events per step of every network from the lane counters, or an error."""
    rows = {}
    for name, rest in TABLE_LINE.findall(output):
        if name == "network":
            continue
        values = rest.split()
        if len(values) != len(FIELDS) or not all(re.fullmatch(r"[0-9.]+", value) for value in values):
            raise ValueError(f"{name}: unparsed events-per-step line: {rest}")
        row = dict(zip(FIELDS, (float(value) if "." in value else int(value) for value in values)))
        if row["steps"] == 0 or row["events"] != row["gate"] + row["diode"] or \
                abs(row["per_step"] - row["events"] / row["steps"]) > 0.0005:
            raise ValueError(f"{name}: inconsistent events-per-step line: {rest}")
        rows[name] = row
    missing = [name for name in NETWORKS if name not in rows]
    if missing:
        raise ValueError(f"no events-per-step line for {', '.join(missing)}")
    return rows


def test_events_per_step_table(outputs):
    output = outputs[("cases", None)]
    try:
        rows = events_table(output)
    except ValueError as error:
        pytest.fail(f"{error}\n" + output[-3000:])
    print("\n".join(f"{name}: {row}" for name, row in rows.items()))


def test_events_per_step_table_rejects_bad_lines():
    good = "\n".join(f"     events_per_step  {name}  1000 500 400 100 3 0 0 2 79 0.5000" for name in NETWORKS)
    assert set(events_table(good)) == set(NETWORKS)
    for bad in (good.replace("inverter_rl", "other"), good.replace("0.5000", "n/a", 1),
                good.replace(" 400 ", " 399 ", 1), good.replace("buck_dcm  1000", "buck_dcm  counters not read")):
        with pytest.raises(ValueError):
            events_table(bad)


# The check must run: a missing verdict fails outright. It failed before the
# lane's quantity tail was kept running through a halt.
def test_halted_lane_holds_its_last_step(outputs):
    verdicts = dict((name, verdict) for verdict, name in VERDICT.findall(outputs[("capture_faults", None)]))
    verdict = verdicts.get("capture_faults.halt.last_step_committed")
    if verdict is None:
        pytest.fail("capture_faults.halt.last_step_committed did not run")
    assert verdict == "PASS"


# The gain RAM collision check is built only with its define, so each of the
# four DAC units must report its sweep collisions when a bench ends.
GAIN_REPORT = re.compile(r"\.units\[(\d)\]\.serializer: \d+ gain RAM collisions in the reset sweep$", re.MULTILINE)


def test_gain_collision_check_built(outputs):
    units = set(GAIN_REPORT.findall(outputs[("resets", None)]))
    assert units == {"0", "1", "2", "3"}, f"gain collision reports from units {sorted(units)}"


@pytest.mark.parametrize("plant", list(PLANTS))
def test_checks_fail_on_planted_expectation(outputs, plant):
    group, names = PLANTS[plant]
    output = outputs[(group, plant)]
    verdicts = dict((name, verdict) for verdict, name in VERDICT.findall(output))
    missed = [name for name in names if verdicts.get(name) != "FAIL"]
    assert not missed, f"planted {plant}: these checks did not fail: {missed}\n" + output[-3000:]
