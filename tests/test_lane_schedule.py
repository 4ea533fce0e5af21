# ============================================================================
# test_lane_schedule.py  Cycle schedules of the lean and revised lanes
# ============================================================================

import fcntl
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "build" / "model" / "lane_capacity"
STAGE = re.compile(r"^stage (\d+) (.+) (-?\d+) (-?\d+) (-?\d+)$")
STEP = re.compile(r"^step publish (\d+) deadline (\d+) events (\d+) retries (\d+) end (\w+)( started-late)?$")
SWEEP = re.compile(r"^sweep (\d+) steps, (\d+) late, (\d+) started too late$")
REVISED = ("--lane", "revised")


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


def run(*arguments, expect=0):
    result = subprocess.run([str(RUNNER), *REVISED, *map(str, arguments)], capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == expect, result.stdout + result.stderr
    return result.stdout


def step(script, n, m, d, *extra, expect=0):
    output = run("--step", script, "--n", n, "--m", m, "--live", d, *extra, expect=expect)
    stages = {}
    summary = None
    for line in output.splitlines():
        match = STAGE.match(line)
        if match:
            key = (int(match.group(1)), match.group(2))
            stages.setdefault(key, tuple(int(match.group(k)) for k in (3, 4, 5)))
            continue
        match = STEP.match(line)
        assert match, "unparsed line: " + line
        summary = {"publish": int(match.group(1)), "deadline": int(match.group(2)), "events": int(match.group(3)),
                   "retries": int(match.group(4)), "end": match.group(5), "started_late": bool(match.group(6))}
    assert summary is not None, "no step line in:\n" + output
    return stages, summary


def costs(n, m, d, *extra):
    values = {}
    for line in run("--costs", "--n", n, "--m", m, "--live", d, *extra).splitlines():
        fields = line.split()
        if fields[0] == "shape":
            continue
        if fields[0] == "rounds":
            values[("rounds", int(fields[2]))] = int(fields[3])
            continue
        assert len(fields) == 2, "unparsed line: " + line
        values[fields[0]] = int(fields[1])
    return values


def check(found, key, expected):
    assert key in found, f"{key} missing"
    assert found[key] == expected, f"{key}: {found[key]} against {expected}"


# ----------------------------------------------------------------------------
# Hand-computed cases
# ----------------------------------------------------------------------------
# Each case lists stages as (segment, name): (first issue, last issue, ready) and the step summary.
CASES = {
    "buck idle": (("-", 2, 1, 1), (), {
        (0, "dense"): (1, 2, 8),
        (0, "test"): (8, 8, 12),
        (0, "judge"): (8, 9, 10),
        (0, "decision"): (12, 12, 12),
        (0, "finish"): (9, 11, 15),
        (0, "output"): (15, 16, 22),
        (0, "scrub"): (15, 16, 24),
        (0, "end carry"): (12, 12, 15),
        "publish": 22, "events": 0, "end": "finish",
    }),
    "buck diode": (("D1", 2, 1, 1), (), {
        (0, "divide"): (10, 14, 15),
        (0, "rollback"): (15, 17, 21),
        (1, "dense"): (20, 21, 27),
        (1, "test"): (28, 28, 32),
        (1, "judge"): (28, 29, 30),
        (1, "decision"): (32, 32, 32),
        (1, "finish"): (29, 31, 35),
        (1, "output"): (35, 36, 42),
        (1, "bend"): (32, 33, 39),
        (1, "end carry"): (39, 39, 42),
        "publish": 42, "events": 1, "end": "finish",
    }),
    "buck gate": (("G1", 2, 1, 1), (), {
        (0, "spec rollback"): (10, 12, 16),
        (1, "dense"): (15, 16, 22),
        (1, "decision"): (27, 27, 27),
        (1, "finish"): (24, 26, 30),
        (1, "output"): (30, 31, 37),
        "publish": 37, "events": 1, "end": "finish",
    }),
    "buck flip at start": (("-", 2, 1, 1), ("--first-retries", 1), {
        (0, "start flip"): (1, 5, 6),
        (0, "dense"): (6, 7, 13),
        (0, "decision"): (18, 18, 18),
        (0, "finish"): (15, 17, 21),
        "publish": 28, "events": 1, "retries": 1, "end": "finish",
    }),
    "buck two crossings": (("D1/0/2", 2, 1, 1), (), {
        (0, "divide"): (10, 14, 15),
        (0, "settle"): (15, 23, 24),
        (0, "rollback"): (24, 26, 30),
        "events": 1,
    }),
    "bridge pair": (("P2", 2, 1, 4), ("--extended", 2), {
        (0, "divide"): (11, 15, 16),
        (0, "tie"): (16, 16, 20),
        (0, "rollback"): (17, 19, 23),
        (0, "bend"): (13, 14, 20),
        (0, "carry"): (20, 20, 23),
        (1, "dense"): (23, 24, 31),
        (1, "fresh 1"): (25, 26, 33),
        (1, "test"): (33, 33, 37),
        "publish": 47, "events": 1, "retries": 0,
    }),
    "full size idle": (("-", 12, 4, 12), (), {
        (0, "dense"): (1, 10, 18),
        (0, "change"): (14, 21, 29),
        (0, "slope 1"): (22, 29, 37),
        (0, "test"): (30, 30, 34),
        (0, "decision"): (34, 34, 34),
        (0, "finish"): (31, 33, 37),
        (0, "output"): (35, 42, 48),
        (0, "end carry"): (34, 34, 37),
        "publish": 48, "events": 0, "end": "finish",
    }),
    "full size extended diode cut": (("D2", 12, 4, 12), ("--extended", 12), {
        (0, "dense"): (1, 10, 19),
        (0, "extension"): (11, 20, 29),
        (0, "change"): (25, 32, 40),
        (0, "slope 1"): (33, 40, 48),
        (0, "decision"): (45, 45, 45),
        (0, "finish"): (42, 44, 48),
        "publish": 59, "events": 0, "end": "CYCLES",
    }),
    "full size flip at start": (("-", 12, 4, 12), ("--first-retries", 1), {
        (0, "start flip"): (1, 5, 6),
        (0, "dense"): (6, 15, 23),
        (0, "fresh 1"): (16, 23, 30),
        "events": 1, "retries": 1, "end": "finish",
    }),
    "carried monitor on its parabola": (("D1", 2, 1, 2), (), {
        (0, "test"): (8, 8, 12),
        (0, "divide"): (10, 14, 15),
        (0, "rollback"): (15, 17, 21),
        (0, "bend"): (12, 13, 19),
        (0, "carry"): (19, 19, 22),
        (1, "dense"): (20, 21, 27),
        (1, "bend"): (33, 34, 40),
        (1, "end carry"): (40, 40, 43),
        "publish": 43,
    }),
    "extended rows": (("-", 2, 1, 4), ("--extended", 2), {
        (0, "dense"): (1, 2, 9),
        (0, "test"): (9, 9, 13),
        (0, "decision"): (13, 13, 13),
        (0, "finish"): (10, 12, 16),
        (0, "output"): (16, 17, 23),
        (0, "scrub"): (16, 17, 25),
        (0, "end carry"): (13, 13, 16),
        "publish": 23,
    }),
    "token holds the first decision": (("-", 1, 0, 0), ("--token", 20), {
        (0, "dense"): (1, 1, 7),
        (0, "test"): (7, 7, 11),
        (0, "decision"): (20, 20, 20),
        (0, "output"): (14, 14, 20),
        "publish": 21,
    }),
    "late start": (("-", 2, 1, 1), ("--offset", 7), {
        "publish": 22, "deadline": 82, "started_late": False,
    }),
}

COST_CASES = {
    "full size": ((12, 4, 12), {"dense_monitor_rows": 0, "dense_pairs": 12, "first_round": 10, "round": 8,
                                "rollback": 3, "rollback_products": 57, "slope_rounds": 1, "fresh_rounds": 3,
                                "scrub_rows": 2, "start_flip_ready": 6, "set_words": 62, "sets_held": 16,
                                ("rounds", 0): 3, ("rounds", 1): 4, ("rounds", 4): 4, ("rounds", 5): 5}),
    "full size extended": ((12, 4, 12, "--extended", 12), {"dense_rounds": 2, "extension_round": 1,
                                                           "set_words": 72, "sets_held": 14, ("rounds", 0): 4}),
    "field update": ((13, 4, 12), {"dense_pairs": 12, "first_round": 12, "round": 9, "rollback": 4,
                                   "rollback_products": 61, "slope_rounds": 2, "fresh_slope": 3, "fresh_rounds": 3,
                                   "set_words": 79, "sets_held": 12, ("rounds", 1): 4, ("rounds", 4): 5}),
    "field update extended": ((13, 4, 12, "--extended", 13), {"dense_rounds": 2, "set_words": 91,
                                                              "sets_held": 11}),
    "buck": ((2, 1, 1), {"dense_monitor_rows": 1, "dense_pairs": 3, "first_round": 2, "round": 2,
                         "slope_first": 2, "fresh_first": 1, "fresh_rounds": 0, "set_words": 8, "sets_held": 32,
                         ("rounds", 1): 1}),
    "four columns, packed": ((12, 4, 12, "--columns", 4, "--packing", 2), {
        "first_round": 5, "round": 4, "dense_rounds": 2, "slope_rounds": 1, "fresh_rounds": 3,
        "change_rounds": 1, "scrub_rows": 2, "header_words": 10}),
}


def case_checks(name):
    (script, n, m, d), extra, expected = CASES[name]
    stages, summary = step(script, n, m, d, *extra)
    found = dict(stages)
    found.update(summary)
    return [(found, key, value) for key, value in expected.items()]


def cost_checks(name):
    shape, expected = COST_CASES[name]
    found = costs(*shape)
    return [(found, key, value) for key, value in expected.items()]


@pytest.mark.parametrize("name", sorted(CASES))
def test_step_stages(name):
    for found, key, value in case_checks(name):
        check(found, key, value)


@pytest.mark.parametrize("name", sorted(COST_CASES))
def test_stage_costs(name):
    for found, key, value in cost_checks(name):
        check(found, key, value)


def wrong(value):
    if isinstance(value, tuple):
        return value[:-1] + (value[-1] + 1,)
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value + 1
    return value + "x"


@pytest.mark.parametrize("name", sorted(CASES) + sorted(COST_CASES))
def test_every_check_fails_on_a_wrong_value(name):
    checks = case_checks(name) if name in CASES else cost_checks(name)
    for found, key, value in checks:
        with pytest.raises(AssertionError):
            check(found, key, wrong(value))


# ----------------------------------------------------------------------------
# Budget check and capacity
# ----------------------------------------------------------------------------
def run_any(*arguments):
    result = subprocess.run([str(RUNNER), *REVISED, *map(str, arguments)], capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout


@pytest.mark.parametrize("variant", [(), ("--operand-file",), ("--no-speculate",), ("--no-dense-monitors",),
                                     ("--shifters", 2)])
def test_no_step_publishes_late(variant):
    code, output = run_any("--sweep", *variant)
    match = SWEEP.match(output.splitlines()[-1])
    assert match, output[-500:]
    steps, late, started_late = (int(match.group(k)) for k in (1, 2, 3))
    assert steps == 67860
    assert late == 0 and code == 0, output
    assert 0 <= started_late < steps // 10


def test_sweep_fails_without_the_budget_check():
    code, output = run_any("--sweep", "--no-budget-check")
    match = SWEEP.match(output.splitlines()[-1])
    assert match, output[-500:]
    assert int(match.group(2)) > 0 and code == 1


def test_started_late_is_reported():
    stages, summary = step("-", 13, 4, 12, "--offset", 30, expect=1)
    assert summary["started_late"] and summary["publish"] > summary["deadline"]


def capacity_rows():
    lines = run("--table").splitlines()
    assert lines[0].startswith("window 89 token 11 shifters 4 columns 2 packing 1")
    rows = {}
    for line in lines[2:]:
        fields = line.rsplit(None, 20)
        assert len(fields) == 21, "unparsed line: " + line
        rows.setdefault(fields[0].strip(), []).append([int(field) for field in fields[1:]])
    return rows


def test_capacity_table():
    rows = capacity_rows()
    # n, m, d, c, x, idle, then events and cycles for G, D, GDG without and with one retry, words, sets
    buck = rows["buck_dcm"][0]
    assert buck[:6] == [2, 1, 1, 1, 2, 22]
    assert buck[6:12] == [3, 65, 3, 82, 3, 71]
    assert buck[18:] == [8, 32]
    full = rows["full_size"][0]
    assert full[:6] == [12, 4, 8, 8, 12, 59]
    assert full[6:18:2] == [0, 0, 0, 0, 0, 0]
    assert full[18:] == [64, 16]
    update = rows["update"][0]
    assert update[0] == 13 and update[5] == 76 and update[18:] == [91, 11]
    assert len(rows["states"]) == 11


def test_bad_script_is_refused():
    code, _ = run_any("--step", "X", "--n", 2, "--m", 1, "--live", 1)
    assert code == 2
    code, _ = run_any("--step", "D1/0/0", "--n", 2, "--m", 1, "--live", 1)
    assert code == 2
    code, _ = run_any("--step", "G", "--n", 14, "--m", 1, "--live", 1)
    assert code == 2


# ----------------------------------------------------------------------------
# Capacity table of the withdrawn revision (Lane Alternatives chapter)
# ----------------------------------------------------------------------------
NOTE = ROOT / "doc" / "spec" / "lane_micro.rst"
ALTERNATIVES = ROOT / "doc" / "spec" / "alternatives.rst"
NOTE_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)"
                      r"((?:\s+\d \(\d+\)){6})\s+(\d+)\s+(\d+)$")


def note_rows(text):
    section = text[text.index("Revised lane capacity\n~~~~"):text.index("Revised lane arrays\n~~~~")]
    rows = []
    for line in section.splitlines():
        match = NOTE_ROW.match(line)
        if match:
            cells = [int(value) for value in re.findall(r"\d+", match.group(8))]
            rows.append([match.group(1)] + [int(match.group(k)) for k in range(2, 8)] + cells +
                        [int(match.group(9)), int(match.group(10))])
    return rows


def runner_rows():
    rows = []
    for line in run("--table").splitlines()[2:]:
        fields = line.rsplit(None, 20)
        rows.append([fields[0].strip()] + [int(field) for field in fields[1:]])
    return rows


def check_note(rows, expected):
    assert len(rows) == len(expected), f"{len(rows)} rows in the note against {len(expected)}"
    for row, want in zip(rows, expected):
        assert row == want, f"note row {row} against runner {want}"


def test_note_table_matches_the_runner():
    check_note(note_rows(ALTERNATIVES.read_text()), runner_rows())


def test_note_check_fails_on_a_changed_cell():
    rows = note_rows(ALTERNATIVES.read_text())
    rows[-1][7] += 1
    with pytest.raises(AssertionError):
        check_note(rows, runner_rows())
    with pytest.raises(AssertionError):
        check_note(rows[:-1], runner_rows())


# ----------------------------------------------------------------------------
# Array alternatives of the withdrawn revision
# ----------------------------------------------------------------------------
ARRAYS = {"Two columns": (), "Two columns, packed": ("--packing", 2), "Four columns": ("--columns", 4),
          "Four columns, packed": ("--columns", 4, "--packing", 2)}
# shape, gate script, diode script
EVENT_SHAPES = {"full_size": ((12, 4, 8, "--extended", 12), "G8", "D8"),
                "twelve_mon": ((12, 4, 12, "--extended", 12), "G12", "D12"),
                "buck": ((2, 1, 1, "--extended", 2), None, "D1"),
                "bridge": ((2, 1, 4, "--extended", 2), None, "P4"),
                "inverter": ((2, 4, 4, "--extended", 2), None, "D4")}
ARRAY_ROW = re.compile(r"^(\S.*?)\s{2,}([\d,]+)\s+(\d+)\s+(\d+), (\d+)\s+(\d+), (\d+)\s+(\d+), (\d+), (\d+)\s+(\d+)"
                       r"\s+(yes|no)$")


def publish(script, shape, option):
    n, m, d, *extra = shape
    return step(script, n, m, d, *extra, "--window", 1000, *option)[1]["publish"]


def array_figures(option):
    idle = {name: publish("-", shape, option) for name, (shape, _, _) in EVENT_SHAPES.items()}
    added = {}
    for name, (shape, gate, diode) in EVENT_SHAPES.items():
        for kind, script in (("gate", gate), ("diode", diode)):
            if script:
                added[name, kind] = publish(script, shape, option) - idle[name]
    total = sum(row[k] for row in (r[1:] for r in runner_rows_with(option)) for k in range(6, 18, 2))
    return [idle["full_size"], added["full_size", "gate"], added["full_size", "diode"], added["twelve_mon", "gate"],
            added["twelve_mon", "diode"], added["buck", "diode"], added["bridge", "diode"],
            added["inverter", "diode"], total]


def runner_rows_with(option):
    rows = []
    for line in run("--table", *option).splitlines()[2:]:
        fields = line.rsplit(None, 20)
        rows.append([fields[0].strip()] + [int(field) for field in fields[1:]])
    return rows


def note_arrays(text):
    section = text[text.index("Revised lane arrays\n~~~~"):text.index("Revised lane area\n~~~~")]
    rows = {}
    for line in section.splitlines():
        match = ARRAY_ROW.match(line)
        if match:
            rows[match.group(1)] = [int(match.group(k)) for k in range(3, 12)]
    return rows


def check_arrays(rows):
    assert sorted(rows) == sorted(ARRAYS), f"rows {sorted(rows)}"
    for name, option in ARRAYS.items():
        assert rows[name] == array_figures(option), f"{name}: note {rows[name]} against runner"


def test_note_arrays_match_the_runner():
    check_arrays(note_arrays(ALTERNATIVES.read_text()))


def test_note_arrays_check_fails_on_a_changed_cell():
    rows = note_arrays(ALTERNATIVES.read_text())
    rows["Four columns"][3] += 1
    with pytest.raises(AssertionError):
        check_arrays(rows)


# ============================================================================
# Lean lane, the runner's default
# ============================================================================
def lean_run(*arguments, expect=0):
    result = subprocess.run([str(RUNNER), *map(str, arguments)], capture_output=True, text=True, timeout=120)
    if expect is not None:
        assert result.returncode == expect, result.stdout + result.stderr
    assert result.returncode in (0, 1), result.stdout + result.stderr
    return result.stdout


def lean_step(script, n, m, d, *extra, expect=0):
    output = lean_run("--step", script, "--n", n, "--m", m, "--live", d, *extra, expect=expect)
    stages = {}
    summary = None
    for line in output.splitlines():
        match = STAGE.match(line)
        if match:
            key = (int(match.group(1)), match.group(2))
            if not key[1].startswith("dropped"):
                stages.setdefault(key, tuple(int(match.group(k)) for k in (3, 4, 5)))
            continue
        match = STEP.match(line)
        assert match, "unparsed line: " + line
        summary = {"publish": int(match.group(1)), "deadline": int(match.group(2)), "events": int(match.group(3)),
                   "retries": int(match.group(4)), "end": match.group(5), "started_late": bool(match.group(6))}
    assert summary is not None, "no step line in:\n" + output
    return stages, summary


def lean_costs(n, m, d, *extra):
    values = {}
    for line in lean_run("--costs", "--n", n, "--m", m, "--live", d, *extra).splitlines():
        fields = line.split()
        if fields[0] == "shape":
            continue
        if fields[0] == "rounds":
            values[("rounds", int(fields[2]))] = int(fields[3])
            continue
        assert len(fields) == 2, "unparsed line: " + line
        values[fields[0]] = int(fields[1])
    return values


# ----------------------------------------------------------------------------
# Lean steps
# ----------------------------------------------------------------------------
# The buck idle step is worked by hand from the stage costs, and the others pin the schedules that the design note
# quotes. In the buck idle step the dense round of 2 cycles is usable 8 cycles after its last issue (10), dy leaves
# the shifters a cycle later (11), three judgement cycles give 14, the test waits in its pending slot at 10 and is
# usable at 16, which is the decision. The finish goes at dx - 1 (9), the output round at x_end - 1 (14), and its
# four rows leave two a cycle from 20, so the step publishes at 24.
LEAN_CASES = {
    "buck idle": (("-", 2, 1, 1), (), {
        (0, "dense"): (1, 2, 10),
        (0, "judge"): (11, 11, 14),
        (0, "test"): (10, 10, 16),
        (0, "decision"): (16, 16, 16),
        (0, "finish"): (9, 9, 15),
        (0, "output"): (14, 15, 24),
        (0, "scrub"): (14, 15, 26),
        (0, "end carry"): (11, 11, 17),
        "publish": 24, "events": 0, "end": "finish",
    }),
    "buck diode": (("D1", 2, 1, 1), (), {
        (0, "divide"): (15, 23, 24),
        (0, "rollback"): (23, 23, 29),
        (1, "dense"): (28, 29, 37),
        (1, "decision"): (44, 44, 44),
        "publish": 51, "events": 1, "end": "finish",
    }),
    "full size gate": (("G8", 12, 4, 8), (), {
        (0, "dense"): (1, 10, 18),
        (0, "change"): (15, 22, 33),
        (0, "finish"): (23, 23, 29),
        (0, "spec rollback"): (24, 25, 31),
        (0, "output"): (26, 33, 42),
        (0, "test"): (34, 34, 40),
        (1, "dense"): (36, 45, 53),
        (1, "fresh 1"): (46, 53, 63),
        (1, "change"): (54, 61, 72),
        (1, "finish"): (62, 62, 68),
        (1, "fresh 2"): (63, 70, 80),
        (1, "output"): (71, 78, 87),
        (1, "decision"): (85, 85, 85),
        "publish": 87, "deadline": 89, "events": 1, "end": "finish",
    }),
    "full size gate, late start": (("G8", 12, 4, 8), ("--offset", 3), {
        (0, "boundary fresh 1"): (36, 43, 53),
        (0, "boundary fresh 2"): (44, 51, 60),
        (0, "boundary judged"): (63, 65, 69),
        "publish": 42, "deadline": 86, "events": 0, "end": "CYCLES",
    }),
    "inverter restart": (("G4,R4", 2, 4, 4), ("--offset", 8), {
        (1, "divide"): (40, 48, 49),
        (1, "restart"): (43, 51, 52),
        "publish": 81, "deadline": 81, "events": 2, "end": "finish",
    }),
    "bridge pair": (("P4", 2, 1, 4), (), {
        (0, "divide"): (16, 24, 25),
        (0, "tie"): (24, 24, 30),
        (0, "rollback"): (25, 25, 31),
        (1, "dense"): (33, 34, 42),
        (1, "fresh 1"): (36, 37, 47),
        "events": 1,
    }),
    "flip at start": (("-", 12, 4, 12), ("--first-retries", 1), {
        (0, "start flip"): (1, 11, 12),
        (0, "dense"): (12, 21, 29),
        "events": 1, "retries": 1, "end": "finish",
    }),
}


def lean_case_checks(name, *extra_options):
    (script, n, m, d), extra, expected = LEAN_CASES[name]
    stages, summary = lean_step(script, n, m, d, *extra, *extra_options, expect=None)
    found = dict(stages)
    found.update(summary)
    return [(found, key, value) for key, value in expected.items()]


def lean_step_any(*arguments):
    return subprocess.run([str(RUNNER), *map(str, arguments)], capture_output=True, text=True, timeout=120)


@pytest.mark.parametrize("name", sorted(LEAN_CASES))
def test_lean_step_stages(name):
    for found, key, value in lean_case_checks(name):
        check(found, key, value)


# A changed cost must move at least one checked stage of every case.
CHANGED_COSTS = [("--row-latency", 9), ("--divide", 10), ("--test-latency", 7), ("--local-latency", 7)]


@pytest.mark.parametrize("name", sorted(LEAN_CASES))
def test_lean_step_checks_fail_with_a_changed_cost(name):
    failed = 0
    for option in CHANGED_COSTS:
        try:
            for found, key, value in lean_case_checks(name, *option):
                check(found, key, value)
        except AssertionError:
            failed += 1
    assert failed >= 1, f"{name}: no changed cost moved a checked stage"


# ----------------------------------------------------------------------------
# Stage costs and pass layout of the design note
# ----------------------------------------------------------------------------
LEAN_SECTION = "Lean Lane\n---------\n"
COST_ROW = re.compile(r"^``(\w+)``\s+(\d+)\s")


def note_section(text, title, until):
    start = text.index(LEAN_SECTION)
    begin = text.index(title + "\n" + "~" * len(title), start)
    return text[begin:text.index(until + "\n" + "~" * len(until), begin)]


def note_stage_costs(text):
    costs = {}
    for line in note_section(text, "Stage costs", "Rounds and slots").splitlines():
        match = COST_ROW.match(line)
        if match:
            costs[match.group(1)] = int(match.group(2))
    return costs


def check_stage_costs(costs, *option):
    assert len(costs) == 15, f"{len(costs)} stage costs in the note"
    found = lean_costs(12, 4, 8, *option)
    for field, value in costs.items():
        check(found, field, value)


def test_lean_note_stage_costs_match_the_runner():
    check_stage_costs(note_stage_costs(NOTE.read_text()))


@pytest.mark.parametrize("option", CHANGED_COSTS)
def test_lean_note_stage_costs_fail_with_a_changed_cost(option):
    with pytest.raises(AssertionError):
        check_stage_costs(note_stage_costs(NOTE.read_text()), *option)


LAYOUT_SHAPES = {"buck_dcm": (2, 1, 1), "bridge_rc": (2, 1, 4), "inverter_rl": (2, 4, 4), "n 4, d 4": (4, 2, 4),
                 "n 8, d 4": (8, 4, 4), "n 8, d 8": (8, 4, 8), "full_size": (12, 4, 8), "twelve_mon": (12, 4, 12),
                 "update": (13, 4, 12)}
LAYOUT_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(\d+)\s+(\d+)"
                        r"\s+(\d+)\s+(\d+)$")


def note_layout(text):
    rows = {}
    for line in note_section(text, "Pass layout", "Judgement, test and division").splitlines():
        match = LAYOUT_ROW.match(line)
        if match:
            values = [match.group(k) for k in range(2, 13)]
            rows[match.group(1)] = [1 if value == "yes" else 0 if value == "no" else int(value) for value in values]
    return rows


def runner_layout(name):
    n, m, d = LAYOUT_SHAPES[name]
    found = lean_costs(n, m, d)
    return [n, m, d, found["dense_round"], found["sparse_round"], found["dense_change"], found["fresh_dense"],
            found[("rounds", 0)], found[("rounds", 1)], found[("rounds", d)], found["rollback"]]


def check_layout(rows):
    assert sorted(rows) == sorted(LAYOUT_SHAPES), f"layout rows {sorted(rows)}"
    for name, row in rows.items():
        assert row == runner_layout(name), f"{name}: note {row} against runner {runner_layout(name)}"


def test_lean_note_layout_matches_the_runner():
    check_layout(note_layout(NOTE.read_text()))


def test_lean_note_layout_check_fails_on_a_changed_cell():
    rows = note_layout(NOTE.read_text())
    rows["full_size"][-1] += 1
    with pytest.raises(AssertionError):
        check_layout(rows)


# ----------------------------------------------------------------------------
# Capacity tables of the design note
# ----------------------------------------------------------------------------
LEAN_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)((?:\s+\d \(\d+\)){6})$")


def note_capacity(text):
    section = note_section(text, "Capacity", "Limits")
    split = section.index("with every optional row")
    tables = []
    for part in (section[:split], section[split:]):
        rows = []
        for line in part.splitlines():
            match = LEAN_ROW.match(line)
            if match:
                cells = [int(value) for value in re.findall(r"\d+", match.group(8))]
                rows.append([match.group(1)] + [int(match.group(k)) for k in range(2, 8)] + cells)
        tables.append(rows)
    return tables


def lean_table(*option):
    lines = lean_run("--table", *option).splitlines()
    assert lines[0].startswith("lean window 89 token 11 shifters 2 rows"), lines[0]
    rows = []
    for line in lines[2:]:
        fields = line.rsplit(None, 18)
        assert len(fields) == 19, "unparsed line: " + line
        rows.append([fields[0].strip()] + [int(field) for field in fields[1:]])
    return rows


def check_capacity(tables, *option):
    plain, optional = tables
    check_note(plain, lean_table(*option))
    check_note(optional, lean_table("--optional", *option))


def test_lean_note_capacity_matches_the_runner():
    tables = note_capacity(NOTE.read_text())
    assert len(tables[0]) == 25 and len(tables[1]) == 25
    check_capacity(tables)


@pytest.mark.parametrize("option", CHANGED_COSTS)
def test_lean_note_capacity_fails_with_a_changed_cost(option):
    with pytest.raises(AssertionError):
        check_capacity(note_capacity(NOTE.read_text()), *option)


def test_lean_table_rows():
    rows = {row[0]: row[1:] for row in lean_table()}
    # n, m, d, c, x, idle, then events and cycles for G, D, GDG without and with one retry per event
    assert rows["full_size"][:6] == [12, 4, 8, 8, 12, 42]
    assert rows["update"][0] == 13
    assert len([row for row in lean_table() if row[0] == "states"]) == 11


# ----------------------------------------------------------------------------
# Rows of the test networks and the coefficient store
# ----------------------------------------------------------------------------
NETWORK_ROWS = {"buck_dcm": ("slope rows", ("--slope-rows",)), "bridge_rc": ("extension words", ("--extension-words",)),
                "inverter_rl": ("none", ())}
NETWORK_ROW = re.compile(r"^(\S+)\s{2,}(\S.*?)\s{2,}((?:\d \(\d+\)\s*){6})$")


def note_network_rows(text):
    rows = {}
    for line in note_section(text, "Rows of the test networks", "Capacity").splitlines():
        match = NETWORK_ROW.match(line)
        if match:
            rows[match.group(1)] = [match.group(2)] + [int(value) for value in re.findall(r"\d+", match.group(3))]
    return rows


def check_network_rows(rows):
    assert sorted(rows) == sorted(NETWORK_ROWS), f"rows {sorted(rows)}"
    for name, (kept, option) in NETWORK_ROWS.items():
        runner = {row[0]: row[1:] for row in lean_table(*option)}[name]
        assert rows[name] == [kept] + runner[6:18], f"{name}: note {rows[name]} against runner {runner[6:18]}"


def test_lean_note_network_rows_match_the_runner():
    check_network_rows(note_network_rows(NOTE.read_text()))


def test_lean_note_network_rows_check_fails_on_a_changed_cell():
    rows = note_network_rows(NOTE.read_text())
    rows["buck_dcm"][1] -= 1
    with pytest.raises(AssertionError):
        check_network_rows(rows)


STORE_SHAPES = {"buck_dcm": (2, 1, 1), "bridge_rc": (2, 1, 4), "inverter_rl": (2, 4, 4), "n 8, d 4": (8, 4, 4),
                "n 10, d 4": (10, 4, 4), "n 12, m 2, d 4": (12, 2, 4), "n 8, d 8": (8, 4, 8),
                "n 12, d 4": (12, 4, 4), "full_size": (12, 4, 8), "twelve_mon": (12, 4, 12), "update": (13, 4, 12)}
STORE_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")


def note_store(text):
    rows = {}
    for line in note_section(text, "Coefficient store", "Rows of the test networks").splitlines():
        match = STORE_ROW.match(line)
        if match:
            rows[match.group(1)] = [int(match.group(k)) for k in range(2, 8)]
    return rows


def check_store(rows):
    assert sorted(rows) == sorted(STORE_SHAPES), f"rows {sorted(rows)}"
    for name, (n, m, d) in STORE_SHAPES.items():
        found = lean_costs(n, m, d)
        want = [n, m, d, found["set_words"], found["header_words"], found["sets_held"]]
        assert rows[name] == want, f"{name}: note {rows[name]} against runner {want}"


def test_lean_note_store_matches_the_runner():
    check_store(note_store(NOTE.read_text()))


def test_lean_note_store_check_fails_on_a_changed_cell():
    rows = note_store(NOTE.read_text())
    rows["full_size"][5] += 1
    with pytest.raises(AssertionError):
        check_store(rows)


# ----------------------------------------------------------------------------
# Full-size gate event schedule and the effect of shorter stages
# ----------------------------------------------------------------------------
SCHEDULE_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")


def note_schedule(text):
    section = note_section(text, "Limits", "Area")
    table = section[:section.index("The array issues")]
    rows = {}
    for line in table.splitlines():
        match = SCHEDULE_ROW.match(line)
        if match:
            key = (int(match.group(2)), match.group(1))
            rows[key] = tuple(int(match.group(k)) for k in (3, 4, 5))
    return rows


def check_schedule(rows, *option):
    assert len(rows) == 22, f"{len(rows)} schedule rows in the note"
    stages, _ = lean_step("G8", 12, 4, 8, *option, expect=None)
    stages = {key: value for key, value in stages.items()}
    assert sorted(rows) == sorted(stages), f"stages {sorted(stages)}"
    for key, value in rows.items():
        check(stages, key, value)


def test_lean_note_schedule_matches_the_runner():
    check_schedule(note_schedule(NOTE.read_text()))


# A gate event divides nothing, so the divider's cost is left out here.
@pytest.mark.parametrize("option", [option for option in CHANGED_COSTS if option[0] != "--divide"])
def test_lean_note_schedule_fails_with_a_changed_cost(option):
    with pytest.raises(AssertionError):
        check_schedule(note_schedule(NOTE.read_text()), *option)


SHORTER = {"present lane": (), "divide 5": ("--divide", 5), "row latency 7": ("--row-latency", 7),
           "divide 5, row latency 7": ("--divide", 5, "--row-latency", 7),
           "no finish gap": ("--no-finish-gap",), "fresh rows of two slots": ("--fresh-slots", 2)}
SHORTER_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")


def note_shorter(text):
    section = note_section(text, "Limits", "Area")
    table = section[section.index("The effect of shorter stages"):]
    rows = {}
    for line in table.splitlines():
        match = SHORTER_ROW.match(line)
        if match:
            rows[match.group(1)] = [int(match.group(k)) for k in range(2, 8)]
    return rows


def shorter_figures(option):
    rows = {row[0]: row[1:] for row in lean_table(*option)}
    offsets = [offset for offset in range(12)
               if lean_step("G8", 12, 4, 8, "--offset", offset, *option, expect=None)[1]["events"] == 1]
    diode = [lean_step(script, 12, 4, 8, "--window", 1000, *option)[1]["publish"] for script in ("D8", "D0")]
    return [rows["buck_dcm"][8], rows["bridge_rc"][8], rows["inverter_rl"][8], max(offsets, default=-1), *diode]


def check_shorter(rows):
    assert sorted(rows) == sorted(SHORTER), f"rows {sorted(rows)}"
    for name, option in SHORTER.items():
        assert rows[name] == shorter_figures(option), f"{name}: note {rows[name]} against runner"


def test_lean_note_shorter_stages_match_the_runner():
    check_shorter(note_shorter(NOTE.read_text()))


def test_lean_note_shorter_stages_check_fails_on_a_changed_cell():
    rows = note_shorter(NOTE.read_text())
    rows["divide 5"][4] += 1
    with pytest.raises(AssertionError):
        check_shorter(rows)


# Fresh values of a speculated successor formed ahead, against the default schedule (Limits section, item 4)
SUCCESSOR = {("G8", 12, 4, 8): (87, 111), ("G12", 12, 4, 12): (95, 109)}


@pytest.mark.parametrize("shape", sorted(SUCCESSOR))
def test_lean_successor_ahead_figures(shape):
    script, n, m, d = shape
    found = {"default": lean_step(script, n, m, d, "--window", 1000)[1]["publish"],
             "ahead": lean_step(script, n, m, d, "--window", 1000, "--successor-ahead")[1]["publish"]}
    check(found, "default", SUCCESSOR[shape][0])
    check(found, "ahead", SUCCESSOR[shape][1])
    with pytest.raises(AssertionError):
        check(found, "ahead", SUCCESSOR[shape][1] + 1)


# ----------------------------------------------------------------------------
# Budget check
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("variant", [(), ("--optional",), ("--no-speculate",), ("--no-hold-finish",),
                                     ("--reserve-division",), ("--shifters", 1), ("--window", 88)])
def test_lean_no_step_publishes_late(variant):
    result = lean_step_any("--sweep", *variant)
    match = SWEEP.match(result.stdout.splitlines()[-1])
    assert match, result.stdout[-500:]
    steps, late, started_late = (int(match.group(k)) for k in (1, 2, 3))
    assert steps == 70200
    assert late == 0 and result.returncode == 0, result.stdout
    assert 0 <= started_late < steps // 10


def test_lean_sweep_fails_without_the_budget_check():
    result = lean_step_any("--sweep", "--no-budget-check")
    match = SWEEP.match(result.stdout.splitlines()[-1])
    assert match, result.stdout[-500:]
    assert int(match.group(2)) > 0 and result.returncode == 1


def test_lean_bad_options_are_refused():
    assert lean_step_any("--lane", "other", "--table").returncode == 2
    assert lean_step_any("--step", "G", "--n", 2, "--m", 1, "--live", 1, "--row-latency", 3).returncode == 2
    assert lean_step_any("--step", "G", "--n", 14, "--m", 1, "--live", 1).returncode == 2


# ----------------------------------------------------------------------------
# Aims of the architecture
# ----------------------------------------------------------------------------
def missed(reason):
    return pytest.mark.xfail(strict=True, reason=reason)


NETWORKS = {"buck_dcm": (2, 1, 1, "D1"), "bridge_rc": (2, 1, 4, "P4"), "inverter_rl": (2, 4, 4, "D4")}


@pytest.mark.parametrize("name", sorted(NETWORKS))
def test_three_gate_events_on_the_test_networks(name):
    n, m, d, _ = NETWORKS[name]
    _, summary = lean_step("G4,G4,G4", n, m, d)
    assert summary["events"] == 3, summary


@pytest.mark.parametrize("name", [
    pytest.param("buck_dcm", marks=missed("the diode chain of row latency, judgement, division and rollback takes "
                                          "27 cycles, so buck_dcm resolves two diode events")),
    pytest.param("bridge_rc", marks=missed("a pair event adds its tie test before the lookup, so bridge_rc "
                                           "resolves one pair event")),
    pytest.param("inverter_rl", marks=missed("inverter_rl resolves one diode event with four changed monitors")),
])
def test_three_diode_events_on_the_test_networks(name):
    n, m, d, event = NETWORKS[name]
    _, summary = lean_step(",".join([event] * 3), n, m, d)
    assert summary["events"] == 3, summary


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=missed("with one retry per event every test network resolves one event"))
    for name in sorted(NETWORKS)])
def test_three_events_with_a_retry_each(name):
    n, m, d, _ = NETWORKS[name]
    _, summary = lean_step("G1/1,G1/1,G1/1", n, m, d)
    assert summary["events"] == 3, summary


def test_full_size_gate_event_at_the_earliest_start():
    _, summary = lean_step("G8", 12, 4, 8)
    assert summary["events"] == 1 and summary["publish"] <= summary["deadline"], summary


@pytest.mark.parametrize("offset", [
    pytest.param(1),
    pytest.param(7, marks=missed("the full-size gate event needs 87 cycles, so a step that starts more than two "
                                 "cycles late cuts it"))])
def test_full_size_gate_event_at_a_late_start(offset):
    _, summary = lean_step("G8", 12, 4, 8, "--offset", offset)
    assert summary["events"] == 1, summary


@pytest.mark.parametrize("script", [
    pytest.param("D8", marks=missed("a full-size diode event with eight fresh rows needs 101 cycles")),
    pytest.param("D0", marks=missed("a full-size diode event with every monitor carried needs 91 cycles")),
])
def test_full_size_diode_event(script):
    _, summary = lean_step(script, 12, 4, 8)
    assert summary["events"] == 1, summary


@pytest.mark.parametrize("script", [pytest.param("G12", marks=missed(
    "a gate event on twelve_monitors forms twelve fresh rows in three rounds and needs 95 cycles"))])
def test_twelve_monitors_gate_event(script):
    _, summary = lean_step(script, 12, 4, 12)
    assert summary["events"] == 1, summary


# ----------------------------------------------------------------------------
# Division rounds at the exact boundary
# ----------------------------------------------------------------------------
# Four divisions in one pass of a buck shape with two live monitors. At a start offset of 19 the third settle
# round ends the step exactly at its deadline, and at 20 it is not started. At 14 the closing confirm test fits
# exactly, and at 15 it is not started. Each step publishes in time, and without the check both publish late.
@pytest.mark.parametrize("offset, settles, confirms, exact", [(19, 3, 0, True), (20, 2, 0, False),
                                                              (14, 3, 1, True), (15, 3, 0, False)])
def test_division_round_at_the_exact_boundary(offset, settles, confirms, exact):
    result = lean_step_any("--step", "D1/0/4", "--n", 2, "--m", 1, "--live", 2, "--offset", offset)
    names = [line.split()[2] for line in result.stdout.splitlines() if line.startswith("stage ")]
    _, summary = lean_step("D1/0/4", 2, 1, 2, "--offset", offset)
    assert (names.count("settle"), names.count("confirm")) == (settles, confirms), names
    assert summary["publish"] <= summary["deadline"], summary
    assert (summary["publish"] == summary["deadline"]) == exact, summary


@pytest.mark.parametrize("offset", [15, 20])
def test_division_round_is_late_without_the_check(offset):
    _, summary = lean_step("D1/0/4", 2, 1, 2, "--offset", offset, "--no-budget-check", expect=1)
    assert summary["publish"] > summary["deadline"], summary
