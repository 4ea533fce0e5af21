# ============================================================================
# test_lane_schedule_review.py  Review cases of the revised lane
# ============================================================================

import fcntl
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "build" / "model" / "lane_capacity"
COEFGEN = ROOT / "tools" / "coefgen.py"
STAGE = re.compile(r"^stage (\d+) (.+) (-?\d+) (-?\d+) (-?\d+)$")
STEP = re.compile(r"^step publish (\d+) deadline (\d+) events (\d+) retries (\d+) end (\w+)( started-late)?$")
COST = re.compile(r"^(\w+) (-?\d+)$")

# Latencies of one cycle everywhere and a shifter per row: only the issue of the array is left
UNIT_LATENCIES = ("--row-latency", 1, "--test-latency", 1, "--divide", 1, "--rollback-tail", 1, "--shifters", 12)


# Workers build one after another, because a link while another worker runs the runner fails with ETXTBSY
@pytest.fixture(scope="module", autouse=True)
def build():
    RUNNER.parent.mkdir(parents=True, exist_ok=True)
    with open(RUNNER.parent / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        result = subprocess.run(["make", "-C", str(ROOT / "model"), "-j3", str(RUNNER)], capture_output=True,
                                text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    assert RUNNER.exists()


def step(script, n, m, d, *extra):
    arguments = ["--lane", "revised", "--step", script, "--n", n, "--m", m, "--live", d, *extra]
    result = subprocess.run([str(RUNNER), *map(str, arguments)], capture_output=True, text=True, timeout=120)
    stages = {}
    summary = None
    for line in result.stdout.splitlines():
        match = STAGE.match(line)
        if match:
            stages.setdefault((int(match.group(1)), match.group(2)), tuple(int(match.group(k)) for k in (3, 4, 5)))
            continue
        match = STEP.match(line)
        assert match, "unparsed line: " + line
        summary = {"publish": int(match.group(1)), "deadline": int(match.group(2)), "events": int(match.group(3)),
                   "retries": int(match.group(4)), "end": match.group(5), "started_late": bool(match.group(6))}
    assert summary is not None, "no step line in:\n" + result.stdout + result.stderr
    assert result.returncode == (1 if summary["publish"] > summary["deadline"] else 0), result.stderr
    return stages, summary


def costs(n, m, d, *extra):
    arguments = ["--lane", "revised", "--costs", "--n", n, "--m", m, "--live", d, *extra]
    result = subprocess.run([str(RUNNER), *map(str, arguments)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith(("shape ", "rounds ")):
            continue
        match = COST.match(line)
        assert match, "unparsed line: " + line
        values[match.group(1)] = int(match.group(2))
    return values


def open_fault(reason):
    return pytest.mark.xfail(strict=True, reason=reason)


# ----------------------------------------------------------------------------
# Full-size capacity on the two-column broadcast
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("shape", [
    pytest.param((4, 4, 4), id="n4-d4"),
    pytest.param((12, 4, 12), id="full-size", marks=open_fault(
        "SR-7: with unit latencies a full-size diode event still occupies the array for 39 cycles, "
        "so two need at least 115 of 89 and one is resolved")),
])
def test_two_diode_events_with_unit_latencies(shape):
    _, summary = step("D0,D0", *shape, *UNIT_LATENCIES, "--scrub", 0)
    assert summary["events"] == 2, summary


# ----------------------------------------------------------------------------
# Wrong sign at the step start
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("shape", [
    pytest.param((8, 4, 12), id="n8-d12"),
    pytest.param((9, 4, 12), id="n9-d12"),
    pytest.param((12, 4, 12), id="n12-d12"),
    pytest.param((12, 4, 8), id="full_size-shape"),
])
def test_wrong_sign_at_step_start_is_flipped(shape):
    _, summary = step("-", *shape, "--first-retries", 1)
    assert summary["retries"] == 1
    assert summary["end"] == "finish", summary


# ----------------------------------------------------------------------------
# Whole-step finish and scrub round
# ----------------------------------------------------------------------------
def test_whole_step_finish_does_not_wait_for_the_slope():
    stages, summary = step("-", 12, 4, 12)
    assert summary["end"] == "finish"
    ec_ready = stages[(0, "slope 1")][2] + 1
    assert stages[(0, "finish")][0] < ec_ready, stages


def test_scrub_costs_no_cycle_of_the_first_pass():
    _, with_scrub = step("-", 12, 4, 12, "--scrub", 1)
    _, without = step("-", 12, 4, 12, "--scrub", 0)
    assert with_scrub["publish"] == without["publish"], (with_scrub, without)


# ----------------------------------------------------------------------------
# Extension words and late starts
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("extended", [
    pytest.param(0, id="no-extension"),
    pytest.param(12, id="every-row-extended", marks=open_fault(
        "SR-11: the generator extends every STATE row of full_size, and the extension words take a round of "
        "their own, so the set takes 72 words and the store holds 14 sets")),
])
def test_full_size_set_takes_62_words(extended):
    found = costs(12, 4, 12, "--extended", extended)
    assert (found["set_words"], found["sets_held"]) == (62, 16), found


# No-event steps: start offset 7 is the spread of the Step deadline section, 24 the delay behind a restart job
@pytest.mark.parametrize("shape, extra", [
    pytest.param((12, 4, 12), ("--offset", 24), id="n12-offset24"),
    pytest.param((12, 4, 12), ("--scrub", 12), id="n12-run"),
    pytest.param((13, 4, 12), ("--offset", 7), id="n13-offset7"),
    pytest.param((13, 4, 12), ("--offset", 24), id="n13-offset24"),
    pytest.param((13, 4, 12), ("--scrub", 12), id="n13-run"),
    pytest.param((12, 4, 12), ("--extended", 12, "--offset", 24), id="n12-extended-offset24"),
    pytest.param((13, 4, 12), ("--extended", 13, "--offset", 7), id="n13-extended-offset7"),
    pytest.param((13, 4, 12), ("--extended", 13, "--offset", 24), id="n13-extended-offset24", marks=open_fault(
        "SR-12: with its extension round a 13-state no-event step needs 76 cycles, so a start 24 cycles late "
        "publishes late")),
])
def test_no_event_step_meets_its_deadline(shape, extra):
    _, summary = step("-", *shape, *extra)
    assert not summary["started_late"], summary
    assert summary["publish"] <= summary["deadline"], summary


# ----------------------------------------------------------------------------
# Bridge turn-on pair
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("script", [
    pytest.param("D2,D2", id="single-crossings"),
    pytest.param("P2,P2", id="turn-on-pairs"),
    pytest.param("D2/1/2,D2/1/2", id="settle-and-retry", marks=open_fault(
        "SR-15: two crossings settled apart and a retry, the path a bridge pair took before the tie rule, "
        "still fit once only")),
])
def test_bridge_resolves_two_diode_events(script):
    _, summary = step(script, 2, 1, 4, "--extended", 2)
    assert summary["events"] == 2, summary


# ----------------------------------------------------------------------------
# Generator rows against the note's store
# ----------------------------------------------------------------------------
def sparse_dump(case, *extra):
    result = subprocess.run([sys.executable, str(COEFGEN), "--sparse-dump", case, *extra], capture_output=True,
                            text=True, timeout=300, cwd=ROOT)
    return result.returncode, result.stdout, result.stderr


SET_LINE = re.compile(r"^set\s+(\d+)\s+positions ([\d ]+|none)\s+live ")
MONITOR_LINE = re.compile(r"^\s+monitor\s+(\d+)\s+(\S+)\s+sh\s+\d+\s+id\s+(\d+)\s")


def monitor_identities(text):
    rows = []
    closed = None
    for line in text.splitlines():
        match = SET_LINE.match(line)
        if match:
            closed = set() if match.group(2) == "none" else {int(p) for p in match.group(2).split()}
            continue
        if line.lstrip().startswith("monitor"):
            match = MONITOR_LINE.match(line)
            assert match and closed is not None, "unparsed line: " + line
            position = int(match.group(1))
            rows.append((match.group(2), position in closed, int(match.group(3))))
    assert rows, "no monitor row in the dump"
    return rows


@pytest.mark.parametrize("case", [
    pytest.param("buck_dcm", id="buck_dcm"),
    pytest.param("bridge_rc", id="bridge_rc", marks=open_fault(
        "SR-13: bridge_rc's d4 is off in sets 1 and 2 with identities 1 and 2, so the set header holds the "
        "5-bit identity of every monitor")),
])
def test_live_and_form_tell_the_row_identity(case):
    code, text, error = sparse_dump(case)
    assert code == 0, error
    seen = {}
    for name, closed, identity in monitor_identities(text):
        seen.setdefault((name, closed), set()).add(identity)
    changed = {key: ids for key, ids in seen.items() if len(ids) > 1}
    assert not changed, f"one header code, several rows: {changed}"


@pytest.mark.parametrize("extra", [
    pytest.param(("--sparse-terms", "16"), id="terms-16"),
    pytest.param((), id="default-limit"),
])
def test_full_size_rows_fit_the_broadcast(extra):
    code, text, error = sparse_dump("full_size", *extra)
    assert code == 0, error
    match = re.search(r"slope_terms_max (\d+)", text)
    assert match, text[-500:]
    assert int(match.group(1)) <= 12 + 4


def test_operand_file_limit_refuses_full_size():
    code, _, error = sparse_dump("full_size", "--sparse-terms", "8")
    assert code == 1 and "terms, a sparse row holds at most 8" in error, error
