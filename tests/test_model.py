# ============================================================================
# test_model.py  Bit-exact model unit tests and runner checks
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "model"
RUNNER = BUILD / "grassbird_model"
UNIT = BUILD / "test_model"
CASES = ROOT / "build" / "cases"

COUNTERS = ["STEPS", "EVENTS", "GATE_EVENTS", "DIODE_EVENTS", "RETRIES", "CUT_FOURTH", "CUT_RETRY",
            "CUT_CYCLES", "INVALID_VECTOR", "SHOOT_THROUGH", "CYCLES_LAST", "CYCLES_MAX", "OVERFLOW",
            "FAULT", "FAULT_CAUSE"]
EVENT_LINE = re.compile(r"^(\d+) (\d+) (\d+) ([01]) ([GDB])$")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


@pytest.fixture(scope="module", autouse=True)
def build():
    result = subprocess.run(["make", "-C", str(ROOT / "model"), "-j3"], capture_output=True, text=True,
                            timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr


def closing_line(output):
    found = CLOSING.findall(output)
    assert found, "no closing line in:\n" + output[-2000:]
    passed, failed = found[-1]
    return int(passed), int(failed)


def run_case(case, out, windows, *extra):
    return subprocess.run([str(RUNNER), "--case", str(case), "--windows", str(windows), "--out", str(out), *extra],
                          capture_output=True, text=True, timeout=600)


def ensure_case(name):
    case = CASES / name
    if not (case / "image.txt").exists():
        subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)
    assert (case / "image.txt").exists(), f"case {name} was not generated"
    return case


def read_outputs(out, windows, states):
    steps = (out / "steps.txt").read_text().splitlines()
    assert len(steps) == windows
    totals = {"events": 0, "retries": 0, "cuts": 0}
    for number, line in enumerate(steps):
        fields = line.split()
        assert len(fields) == 6 + 4 + states, line
        assert int(fields[0]) == number
        assert fields[3] in ("-", "FOURTH", "RETRY", "CYCLES"), line
        assert re.fullmatch(r"[0-9a-f]{3}", fields[5]), line
        for value in fields[6:]:
            assert -(1 << 35) <= int(value) < (1 << 35), line
        totals["events"] += int(fields[1])
        totals["retries"] += int(fields[2])
        totals["cuts"] += fields[3] != "-"

    last = (-1, -1)
    for line in (out / "events.txt").read_text().splitlines():
        match = EVENT_LINE.match(line)
        assert match, line
        when = (int(match.group(1)), int(match.group(2)))
        assert when >= last and when[1] < 65536, line
        last = when

    dac = (out / "dac.txt").read_text().splitlines()
    assert len(dac) == windows
    for line in dac:
        fields = line.split()
        assert len(fields) == 25 and all(re.fullmatch(r"[0-9a-f]{4}", field) for field in fields[1:]), line

    counters = dict(line.split() for line in (out / "counters.txt").read_text().splitlines())
    assert list(counters) == COUNTERS
    return totals, {name: int(value) for name, value in counters.items()}


# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
def test_unit():
    result = subprocess.run([str(UNIT)], capture_output=True, text=True, timeout=600)
    passed, failed = closing_line(result.stdout)
    assert failed == 0 and result.returncode == 0, result.stdout
    assert passed >= 150


def test_unit_checks_can_fail():
    result = subprocess.run([str(UNIT), "--perturb"], capture_output=True, text=True, timeout=600)
    passed, failed = closing_line(result.stdout)
    assert passed == 0 and failed >= 150 and result.returncode != 0


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def test_runner_swing(tmp_path):
    case = tmp_path / "swing"
    case.mkdir()
    subprocess.run([str(UNIT), "--write-case", str(case), "2000"], check=True, timeout=60)
    result = run_case(case, tmp_path / "out", 2000)
    assert result.returncode == 0, result.stderr
    assert "image:" not in result.stderr, result.stderr
    totals, counters = read_outputs(tmp_path / "out", 2000, 1)
    assert counters["STEPS"] == 2000
    assert counters["EVENTS"] == totals["events"] > 500
    assert counters["GATE_EVENTS"] + counters["DIODE_EVENTS"] == counters["EVENTS"]
    assert counters["RETRIES"] == totals["retries"]
    assert counters["CUT_FOURTH"] + counters["CUT_RETRY"] + counters["CUT_CYCLES"] == totals["cuts"]
    assert counters["DIODE_EVENTS"] > 100 and counters["FAULT"] == 0


def test_runner_budget_override(tmp_path):
    case = tmp_path / "swing"
    case.mkdir()
    subprocess.run([str(UNIT), "--write-case", str(case), "500"], check=True, timeout=60)
    result = run_case(case, tmp_path / "out", 500, "--cycle-budget", "60")
    assert result.returncode == 0, result.stderr
    _, counters = read_outputs(tmp_path / "out", 500, 1)
    assert counters["CUT_CYCLES"] > 0


def test_runner_buck_dcm(tmp_path):
    case = ensure_case("buck_dcm")
    result = run_case(case, tmp_path / "out", 20000)
    assert result.returncode == 0, result.stderr
    assert "image:" not in result.stderr, result.stderr
    _, counters = read_outputs(tmp_path / "out", 20000, 2)
    assert counters["STEPS"] == 20000 and counters["GATE_EVENTS"] > 0 and counters["DIODE_EVENTS"] > 0
    assert counters["INVALID_VECTOR"] == 0 and counters["SHOOT_THROUGH"] == 0


def test_runner_speed(tmp_path):
    case = ensure_case("buck_dcm")
    result = run_case(case, tmp_path / "out", 100000)
    assert result.returncode == 0, result.stderr
    seconds = float(re.search(r"in ([0-9.]+) s", result.stdout).group(1))
    assert seconds < 10.0, result.stdout


@pytest.mark.parametrize("damage", ["region", "offset", "fields", "refused"])
def test_runner_rejects_bad_image(tmp_path, damage):
    case = tmp_path / "bad"
    case.mkdir()
    subprocess.run([str(UNIT), "--write-case", str(case), "10"], check=True, timeout=60)
    lines = (case / "image.txt").read_text().splitlines()
    bad = {"region": "core 000008 00000000", "offset": "lane 0008 00000000",
           "fields": "lane 000008", "refused": "lane 000004 00000000"}[damage]
    lines.insert(3, bad)
    (case / "image.txt").write_text("\n".join(lines) + "\n")
    result = run_case(case, tmp_path / "out", 10)
    assert result.returncode != 0
    assert re.search(r"(:|line )4\b", result.stderr), result.stderr


def test_runner_rejects_unsorted_gates(tmp_path):
    case = tmp_path / "bad"
    case.mkdir()
    subprocess.run([str(UNIT), "--write-case", str(case), "10"], check=True, timeout=60)
    (case / "gates.txt").write_text("0 00\n5000 01\n4000 00\n")
    result = run_case(case, tmp_path / "out", 10)
    assert result.returncode != 0 and "not sorted" in result.stderr


# ----------------------------------------------------------------------------
# Events-per-step table
# ----------------------------------------------------------------------------
def test_events_table():
    # n = 4, m = 1, two live monitors and four outputs fill six quads, one batch, w = 6
    result = subprocess.run([str(RUNNER), "--events-table", "--n", "4", "--m", "1", "--live", "2",
                             "--cycle-budget", "200"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    fields = [int(field) for field in result.stdout.splitlines()[1].split()]
    n, m, d, outputs, w, batches, budget = fields[:7]
    pass_cycles, none, gate, diode, retry, one_gate, three_gate, three_diode, gates, diodes = fields[7:]
    assert (n, m, d, outputs, w, batches, budget) == (4, 1, 2, 4, 6, 1, 200)
    assert pass_cycles == 6 + 2 + 11
    assert (none, gate, diode, retry) == (1 + 19 + 4 + 13, 7 + 19, 9 + 7 + 19, 3 + 19)
    assert (one_gate, three_gate, three_diode) == (37 + 26, 37 + 3 * 26, 37 + 3 * (35 + 22))
    # pass issues 27, 53, ... 157 pass the check c + (6 + 11 + 2) + 4 + 13 <= 200, and 183 does not
    assert gates == 6
    # diode events with a retry: retry passes issue at 58 and 115, and the third at 175 is cut
    assert diodes == 2

    sweep = subprocess.run([str(RUNNER), "--events-table"], capture_output=True, text=True, timeout=60)
    rows = sweep.stdout.splitlines()[1:]
    fitting = sum(1 for n in range(1, 14) for d in range(13) if (n + 1) // 2 + 2 + d <= 24) * 4
    assert sweep.returncode == 0 and len(rows) == fitting


def test_events_table_matches_steps(tmp_path):
    # the budget arithmetic and the step's own count agree on a buck case without events
    case = ensure_case("buck_dcm")
    result = subprocess.run([str(RUNNER), "--events-table", "--case", str(case)], capture_output=True, text=True,
                            timeout=60)
    none = int(result.stdout.splitlines()[1].split()[8])
    run_case(case, tmp_path / "out", 50)
    first = (tmp_path / "out" / "steps.txt").read_text().splitlines()[0].split()
    assert first[1] == "0" and int(first[4]) == none


def test_runner_extended_state(tmp_path):
    """An image with extended state rows runs with and without the option, and the option moves the
    bridge's turn-on at window 13,779 by about 12 ns."""
    case = ensure_case("bridge_rc")
    extended = tmp_path / "extended"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "coefgen.py"),
                             str(ROOT / "tests" / "cases" / "bridge_rc" / "network.yaml"), "--out", str(extended),
                             "--state-rows", "extended"], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    (extended / "gates.txt").write_text((case / "gates.txt").read_text())
    times = {}
    for name, folder, extra in (("plain", case, []), ("extended", extended, ["--extended-state"]),
                                ("ignored", extended, [])):
        result = run_case(folder, tmp_path / name, 14000, "--pipeline90", *extra)
        assert result.returncode == 0 and "image:" not in result.stderr, result.stderr
        totals, counters = read_outputs(tmp_path / name, 14000, 2)
        assert counters["CUT_CYCLES"] == 0 and counters["DIODE_EVENTS"] > 0
        times[name] = [int(line.split()[1]) for line in (tmp_path / name / "events.txt").read_text().splitlines()
                       if line.startswith("13779 ")]
    assert times["plain"] and times["extended"] and times["ignored"]
    shift_ns = (times["plain"][0] - times["extended"][0]) * 1000.0 / 65536
    assert 8.0 <= shift_ns <= 16.0, times


def test_float_lane_fixed_point_matches_runner(tmp_path):
    """The float lane with every part of the fixed-point arithmetic gives the runner's events on the bridge,
    which the pipeline of attempt 2 steps without a cut."""
    case = ensure_case("bridge_rc")
    windows = 17000
    result = run_case(case, tmp_path / "model", windows, "--pipeline90")
    assert result.returncode == 0, result.stderr
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "float_lane.py"), str(case), "--network",
                             str(ROOT / "tests" / "cases" / "bridge_rc" / "network.yaml"), "--windows", str(windows),
                             "--fixed", "all", "--out", str(tmp_path / "float")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    model = (tmp_path / "model" / "events.txt").read_text().splitlines()
    assert len(model) >= 8
    assert (tmp_path / "float" / "events.txt").read_text().splitlines() == model
