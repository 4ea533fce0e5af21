# ============================================================================
# test_lane_schedule_lean_review.py  Review cases of the lean lane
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
COST = re.compile(r"^(\w+) (-?\d+)$")

FULL_SIZE = (12, 4, 8)
INVERTER = (2, 4, 4)
BUCK = (2, 1, 1)

# Pipeline of the Lean Lane section: a column or local group issued in cycle k accumulates in k + 4, and the
# read port takes a round's sums from its last column plus 5, two rows a cycle.
ACCUMULATE = 4
READ_PORT = 5
SHIFTERS = 2
PAIRS = 12
FRESH_SLOTS = 3
MEMORY_WORDS = 1024
BATCH_WORDS = 32


def review(row, reason):
    return pytest.mark.xfail(strict=True, reason=f"{row}: {reason}")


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


def runner(*arguments):
    result = subprocess.run([str(RUNNER), *map(str, arguments)], capture_output=True, text=True, timeout=120)
    assert result.returncode in (0, 1), result.stdout + result.stderr
    return result


def step(script, shape, *extra):
    n, m, d = shape
    result = runner("--step", script, "--n", n, "--m", m, "--live", d, *extra)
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
    assert stages, "no stage lines in:\n" + result.stdout
    return stages, summary


def costs(shape, *extra):
    n, m, d = shape
    result = runner("--costs", "--n", n, "--m", m, "--live", d, *extra)
    assert result.returncode == 0, result.stdout + result.stderr
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith(("shape ", "rounds ")):
            continue
        match = COST.match(line)
        assert match, "unparsed line: " + line
        values[match.group(1)] = int(match.group(2))
    return values


def table(*extra):
    result = runner("--table", *extra)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {}
    for line in result.stdout.splitlines()[2:]:
        fields = line.split()
        assert len(fields) >= 19, "unparsed line: " + line
        name = " ".join(fields[:-18])
        numbers = [int(field) for field in fields[-18:]]
        rows[name] = {"G": numbers[6], "D": numbers[8], "GDG": numbers[10]}
    assert rows, "empty table"
    return rows


# ----------------------------------------------------------------------------
# Pair accumulators
# ----------------------------------------------------------------------------
# Pairs a stage holds in its accumulators, in the order in which the read port takes its rows. A fresh row is
# the sum of three pairs, which leave together.
def row_of(name, position):
    return position // FRESH_SLOTS if name.startswith("fresh ") else position


def pairs_of(name, shape):
    n, _, d = shape
    states = list(range(min(n, PAIRS)))
    dense_change = min(n, PAIRS) + d <= PAIRS
    change = list(range(min(n, PAIRS), min(n, PAIRS) + d)) if dense_change else list(range(d))
    if name == "dense":
        return states + (change if dense_change else [])
    if name == "change":
        return change
    if name.startswith("fresh "):
        return list(range(PAIRS // FRESH_SLOTS * FRESH_SLOTS))
    if name in ("finish", "rollback", "spec rollback"):
        return states
    if name in ("test", "carry", "end carry"):
        return change
    return []


ROUNDS = ("dense", "change", "fresh 1", "fresh 2", "fresh 3")
GROUPS = ROUNDS + ("finish", "rollback", "spec rollback", "test", "carry", "end carry")


# A round's row on pair p is read no earlier than its last column plus 5 and p // 2 cycles, and a group issued
# in g overwrites the pair's accumulator at the end of g + 4.
def overwritten_sums(stages, shape):
    found = []
    for (segment, name), (_, last, _) in stages.items():
        if name not in ROUNDS:
            continue
        order = pairs_of(name, shape)
        for (other_segment, other), (issue, _, _) in stages.items():
            if other not in GROUPS or issue <= last or (other_segment, other) == (segment, name):
                continue
            for position, pair in enumerate(order):
                read = last + READ_PORT + row_of(name, position) // SHIFTERS
                if pair in pairs_of(other, shape) and issue + ACCUMULATE < read:
                    found.append(f"{other} of segment {other_segment} (issue {issue}) overwrites pair {pair} in "
                                 f"cycle {issue + ACCUMULATE}, before {name} of segment {segment} reads it in {read}")
    return found


@pytest.mark.parametrize("script, shape", [
    pytest.param("-", BUCK, id="buck-idle"),
    pytest.param("-", (8, 4, 4), id="n8-d4-idle"),
    pytest.param("G8", FULL_SIZE, id="full-size-gate",
                 marks=review("LR-1", "the finish and the fresh round accumulate before the read port has taken the "
                                      "round before, which the sum registers allow and this check of a pair without "
                                      "them does not see")),
])
def test_round_sums_are_read_before_the_next_group_accumulates(script, shape):
    stages, _ = step(script, shape)
    found = overwritten_sums(stages, shape)
    assert not found, "\n".join(found)


# ----------------------------------------------------------------------------
# Division and the known time
# ----------------------------------------------------------------------------
# When the lowest crossing monitor crosses after the known time, its quotient is of no use and the winner's
# division starts at the decision, nine cycles after a pick. --divide 12 places tau there (judged 39 + 1 + 12 =
# decision 42 + 1 + 9 = 52), and without the check the step runs as the lane would once it has let the event in.
@pytest.mark.parametrize("offset", [
    pytest.param(8, id="three-spare"),
    pytest.param(11, id="no-spare", marks=review("LR-2", "the check counts the restart only in a step whose "
                                                         "decision shows it (script kind R), and this step, whose "
                                                         "divided monitor wins, has no three spare cycles")),
])
def test_diode_event_after_a_quotient_of_the_wrong_monitor(offset):
    _, counted = step("G4,D4", INVERTER, "--offset", offset)
    assert counted["events"] == 2 and counted["end"] == "finish"
    stages, actual = step("G4,D4", INVERTER, "--offset", offset, "--divide", 12, "--no-budget-check")
    assert stages[(1, "divide")][2] == stages[(1, "decision")][0] + 10
    assert actual["publish"] <= counted["deadline"], \
        f"publish {actual['publish']} against deadline {counted['deadline']}"


# ----------------------------------------------------------------------------
# Window of a step that starts before the window pulse
# ----------------------------------------------------------------------------
# A step that starts in solve phase 85 sees the window pulse in its cycle 6. A pulse in phase 0 re-centres the
# counter to phase 2 in the next cycle, so phase 83 is cycle 88.
@pytest.mark.parametrize("script", [
    pytest.param("-", id="idle"),
    pytest.param("G8", id="gate"),
])
def test_full_size_step_after_an_early_window_pulse(script):
    _, summary = step(script, FULL_SIZE)
    assert summary["end"] == "finish"
    assert summary["publish"] <= 88, f"publish {summary['publish']} is solve phase {summary['publish'] - 5}"


# ----------------------------------------------------------------------------
# Start check after a gate event applied at the boundary
# ----------------------------------------------------------------------------
# The monitors that change row identity at the boundary have no end-carried value, so the step's first pass forms
# them (--scrub counts two on the output round of the step before and the rest in the first pass), and a wrong
# sign among them is found at its decision.
@pytest.mark.parametrize("shape, scrub", [
    pytest.param(BUCK, 3, id="buck"),
    pytest.param(INVERTER, 6, id="inverter"),
    pytest.param(FULL_SIZE, 10, id="full-size",
                 marks=review("LR-4", "the retry after the first decision does not fit, and the step is finished in "
                                      "the unsettled set")),
])
def test_start_check_settles_a_gate_event_applied_at_the_boundary(shape, scrub):
    _, summary = step("-", shape, "--scrub", scrub, "--first-retries", 1, "--no-start-judgement")
    assert summary["retries"] == 1
    assert summary["end"] == "finish", f"{summary['end']} in cycle {summary['publish']}"


# ----------------------------------------------------------------------------
# Sparse monitor change on the rounded state increment
# ----------------------------------------------------------------------------
# Plain row arithmetic of the Solver Lane section on 36-bit operands, full scale 2**35
def plain_row(coefficients, operands, scale=1):
    shift = 0
    while all(abs(round(a * 2 ** (11 + shift))) <= 2 ** 17 - 1 for a in coefficients):
        shift += 1
    words = [round(a * 2 ** (10 + shift)) for a in coefficients]
    upper = [max(-2 ** 17, min(2 ** 17 - 1, (v * scale + 2 ** 17) >> 18)) for v in operands]
    total = sum(c * h for c, h in zip(words, upper))
    result = total << (8 - shift) if shift <= 8 else (total + 2 ** (shift - 9)) >> (shift - 8)
    return result // scale if scale > 1 else result


# dy of a diode-voltage monitor with two unit terms on the state increments, one just below and one at half an
# operand step; the scaled case broadcasts dx times 2**8 and scales the words back, as the du columns are.
@pytest.mark.parametrize("scale", [
    pytest.param(2 ** 8, id="dx-scaled"),
    pytest.param(1, id="dx-rounded", marks=review("LR-5", "an 18-bit dx leaves dy wrong by 2**-17 of full scale")),
])
def test_carried_monitor_change_within_two_to_the_minus_21(scale):
    dx = [2 ** 17 - 1, -2 ** 17]
    exact = dx[0] - dx[1]
    error = abs(plain_row([1.0, -1.0], dx, scale) - exact)
    assert error <= 2 ** (35 - 21), f"dy error {error} LSBs, {error / 2 ** 35:.3g} of full scale"


# ----------------------------------------------------------------------------
# Curvature on the test networks
# ----------------------------------------------------------------------------
# The Solver Lane section records a straight-line rollback moving buck_dcm's diode turn-off by about 100 ns, and
# the architecture places the curvature (slope rows) on the test networks.
@pytest.mark.parametrize("rows", [
    pytest.param((), id="linear"),
    pytest.param(("--slope-rows",), id="curved"),
])
def test_three_gate_events_on_buck_dcm(rows):
    found = table(*rows)
    assert "buck_dcm" in found, "buck_dcm row missing"
    assert found["buck_dcm"]["G"] == 3, f"buck_dcm resolves {found['buck_dcm']['G']} gate events"


# ----------------------------------------------------------------------------
# Sets held by the coefficient store
# ----------------------------------------------------------------------------
# Words of one set in every coefficient memory, header words left out: dense, sparse change, every fresh round
# and the output round.
def set_words(shape):
    found = costs(shape)
    for key in ("dense_round", "sparse_round", "dense_change", "fresh_rounds", "extension_round", "slope_rounds"):
        assert key in found, f"{key} missing"
    sparse = found["sparse_round"]
    return (found["dense_round"] * (2 if found["extension_round"] else 1)
            + (0 if found["dense_change"] else sparse)
            + (found["fresh_rounds"] + found["slope_rounds"] + 1) * sparse)


# The connections of a three-phase bridge take 27 sets (Solver Lane section).
@pytest.mark.parametrize("shape", [
    pytest.param(INVERTER, id="inverter_rl"),
    pytest.param(FULL_SIZE, id="full_size", marks=review("LR-7", "a full-size set takes 42 words, so the store holds "
                                                                 "16 sets in batches of 32 and 24 packed")),
])
def test_store_holds_a_three_phase_bridge(shape):
    words = set_words(shape)
    batches = -(-words // BATCH_WORDS)
    assert MEMORY_WORDS // (batches * BATCH_WORDS) >= 27, f"{words} words a set"
    assert MEMORY_WORDS // words >= 27, f"{words} words a set"


# ----------------------------------------------------------------------------
# Exact check at its boundary
# ----------------------------------------------------------------------------
# The largest start offset at which the event fits, where it publishes in its last cycle, and one more, where the
# check cuts it and the step still publishes in time. Two crossings take a further division round.
@pytest.mark.parametrize("script, shape, offset", [
    pytest.param("D1/0/2", BUCK, 19, id="buck-two-crossings"),
    pytest.param("D4/0/2", INVERTER, 13, id="inverter-two-crossings"),
    pytest.param("P4", (2, 1, 4), 32, id="bridge-pair"),
    pytest.param("G8", FULL_SIZE, 0, id="full-size-gate",
                 marks=pytest.mark.xfail(strict=True, reason="the finish of the gate segment now issues ahead of its "
                                                             "last fresh round, so the event fits up to offset 2")),
])
def test_event_fits_by_zero_and_misses_by_one(script, shape, offset):
    _, fits = step(script, shape, "--offset", offset)
    assert (fits["events"], fits["end"]) == (1, "finish")
    assert fits["publish"] == fits["deadline"]
    _, misses = step(script, shape, "--offset", offset + 1)
    assert (misses["events"], misses["end"]) == (0, "CYCLES")
    assert misses["publish"] <= misses["deadline"]


# ----------------------------------------------------------------------------
# Sum registers
# ----------------------------------------------------------------------------
# A round loads the sum register of each of its pairs with its last column (issue plus 4), so a later round on
# the same pair must not load before the read port has taken the earlier round's row.
def reloaded_sums(stages, shape):
    found = []
    rounds = [(key, value) for key, value in stages.items() if key[1] in ROUNDS]
    for (segment, name), (_, last, _) in rounds:
        for position, pair in enumerate(pairs_of(name, shape)):
            read = last + READ_PORT + row_of(name, position) // SHIFTERS
            for (other_segment, other), (_, other_last, _) in rounds:
                if other_last <= last or pair not in pairs_of(other, shape):
                    continue
                if other_last + ACCUMULATE < read:
                    found.append(f"{other} of segment {other_segment} loads pair {pair} in {other_last + ACCUMULATE}, "
                                 f"before {name} of segment {segment} is read in {read}")
    return found


@pytest.mark.parametrize("script, shape", [
    pytest.param("-", BUCK, id="buck-idle"),
    pytest.param("P4", (2, 1, 4), id="bridge-pair"),
    pytest.param("G4,D4", INVERTER, id="inverter"),
    pytest.param("G8", FULL_SIZE, id="full-size-gate"),
    pytest.param("G12", (12, 4, 12), id="twelve-monitors"),
])
def test_round_sums_are_read_before_the_sum_registers_reload(script, shape):
    stages, _ = step(script, shape, "--window", 1000)
    found = reloaded_sums(stages, shape)
    assert not found, "\n".join(found)


# Two dense rounds of the buck shape one cycle apart load pair 0 before its first row is read.
def test_sum_register_check_fails_on_a_reload():
    stages = {(0, "dense"): (1, 2, 10), (1, "dense"): (3, 3, 11)}
    assert reloaded_sums(stages, BUCK)


# ----------------------------------------------------------------------------
# Division restarted at the decision
# ----------------------------------------------------------------------------
# A diode event whose lowest crossing monitor crosses after the known time (kind R) divides the winner from the
# decision, and the check at the decision counts that division.
def test_restarted_division_is_counted():
    _, fits = step("G4,R4", INVERTER, "--offset", 8)
    assert (fits["events"], fits["end"], fits["publish"]) == (2, "finish", fits["deadline"])
    stages, cut = step("G4,R4", INVERTER, "--offset", 11)
    assert (cut["events"], cut["end"]) == (1, "CYCLES") and cut["publish"] <= cut["deadline"]
    _, late = step("G4,R4", INVERTER, "--offset", 11, "--no-budget-check")
    assert late["publish"] > late["deadline"]


# ----------------------------------------------------------------------------
# Window of a re-centred step
# ----------------------------------------------------------------------------
# The check takes its deadline from the solve phase, so a step whose pulse comes in phase 0 has 88 cycles.
@pytest.mark.parametrize("offset, events", [(0, 1), (1, 1), (2, 0)])
def test_full_size_gate_event_in_a_re_centred_step(offset, events):
    _, summary = step("G8", FULL_SIZE, "--window", 88, "--offset", offset)
    assert summary["events"] == events and summary["publish"] <= summary["deadline"] <= 88 - offset


@pytest.mark.parametrize("script, shape, offset", [
    pytest.param("G8", FULL_SIZE, 2, id="full-size-gate"),
])
def test_event_fits_by_zero_and_misses_by_one_after_the_finish_gap(script, shape, offset):
    _, fits = step(script, shape, "--offset", offset)
    assert (fits["events"], fits["end"]) == (1, "finish")
    assert fits["publish"] == fits["deadline"]
    _, misses = step(script, shape, "--offset", offset + 1)
    assert (misses["events"], misses["end"]) == (0, "CYCLES")
    assert misses["publish"] <= misses["deadline"]


# ----------------------------------------------------------------------------
# Boundary values of a cut gate event
# ----------------------------------------------------------------------------
# The cut step forms the changed monitors of the boundary set after its publish, and the next step, whose cycle 1
# is two cycles after this step's deadline at the earliest, needs the flipped set by the deadline plus 1.
def boundary_in_time(stages, summary):
    judged = [value for (_, name), value in stages.items() if name == "boundary judged"]
    assert judged, "no boundary stage"
    return judged[0][2] <= summary["deadline"] + 1


@pytest.mark.parametrize("script, shape, offset, in_time", [
    pytest.param("G8", FULL_SIZE, 3, True, id="full-size-early-cut"),
    pytest.param("G8", FULL_SIZE, 20, True, id="full-size-cut-at-20"),
    pytest.param("G4", INVERTER, 52, True, id="inverter-cut"),
    pytest.param("G8,G8", FULL_SIZE, 0, False, id="full-size-second-gate-cut"),
])
def test_cut_gate_event_values_reach_the_next_start_check(script, shape, offset, in_time):
    stages, summary = step(script, shape, "--offset", offset)
    assert summary["end"] == "CYCLES"
    assert boundary_in_time(stages, summary) == in_time


# ----------------------------------------------------------------------------
# Sets held by the coefficient store, header words included
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("shape, words, sets", [
    pytest.param(INVERTER, 15, 32, id="inverter_rl"),
    pytest.param((12, 2, 4), 34, 30, id="n12-m2-d4"),
    pytest.param(FULL_SIZE, 48, 21, id="full_size"),
    pytest.param((13, 4, 12), 64, 16, id="update"),
])
def test_sets_held_with_header_words(shape, words, sets):
    found = costs(shape)
    assert (found["set_words"], found["sets_held"]) == (words, sets)
    assert found["set_words"] == set_words(shape) + found["header_words"]


# Without the rule the bridge pair's first fresh round loads its pairs before the dense round's rows are read.
def test_sum_register_check_fails_without_the_rule():
    stages, _ = step("P4", (2, 1, 4), "--window", 1000, "--no-sum-register-rule")
    assert reloaded_sums(stages, (2, 1, 4))
