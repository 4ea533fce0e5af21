# ============================================================================
# test_reference.py  Reference simulator and event comparison tests
# ============================================================================

import json
import math
import subprocess
import os
import sys
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
import pytest
from scipy.optimize import brentq

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
import coefgen  # noqa: E402
import compare_events  # noqa: E402
import netlist  # noqa: E402
import reference  # noqa: E402

COMPARE = ROOT / "tools" / "compare_events.py"


def simulate(text, windows, edges=((0, 0),)):
    network = netlist.parse(text)
    generator = coefgen.Generator(network)
    x0 = [s.initial for s in network.states]
    trace = {}

    def record(window, x, outputs):
        trace[window] = (np.array(x), np.array(outputs))
    simulation = reference.run(network, generator.analyzer, generator.source_registers, set(generator.valid),
                               generator.hints, x0, list(edges), windows, record)
    waves = netlist.source_waveform(network, generator.source_registers)
    return simulation, trace, waves


def circuit(sources, elements, switches=(), outputs=None):
    return {"name": "unit", "ground": "0", "sources": list(sources), "elements": list(elements),
            "switches": list(switches), "gates": [], "legs": [],
            "outputs": outputs or [{"name": "x", "state": elements[-1]["name"], "full_scale": 100.0}]}


# ----------------------------------------------------------------------------
# Analytic networks
# ----------------------------------------------------------------------------
def test_rc_step():
    text = circuit([{"name": "v", "kind": "voltage", "nodes": ["in", "0"], "offset": 10.0,
                     "range": [0.0, 20.0], "full_scale": 50.0}],
                   [{"name": "r", "kind": "resistor", "nodes": ["in", "c"], "value": 1000.0},
                    {"name": "cap", "kind": "capacitor", "nodes": ["c", "0"], "value": 1e-6, "full_scale": 50.0}])
    _, trace, waves = simulate(text, 3000)
    volts = waves[0][0]
    for window in (0, 1, 17, 500, 1000, 2999):
        expected = volts * (1.0 - math.exp(-window * 1e-6 / 1e-3))
        assert trace[window][0][0] == pytest.approx(expected, abs=1e-10 * volts)


def rl_current(t, amplitude, omega, resistance, inductance):
    impedance = math.hypot(resistance, omega * inductance)
    angle = math.atan2(omega * inductance, resistance)
    tau = inductance / resistance
    return amplitude / impedance * (math.sin(omega * t - angle) + math.sin(angle) * math.exp(-t / tau))


def test_rl_sine():
    text = circuit([{"name": "v", "kind": "voltage", "nodes": ["in", "0"], "amplitude": 100.0,
                     "frequency": 1000.0, "range": [-100.0, 100.0], "full_scale": 200.0}],
                   [{"name": "l", "kind": "inductor", "nodes": ["in", "0"], "value": 10e-3, "resistance": 10.0,
                     "full_scale": 50.0}])
    _, trace, waves = simulate(text, 4000)
    offset, amplitude, omega, phase = waves[0]
    assert phase == 0.0 and offset == 0.0
    for window in (0, 3, 250, 1001, 3999):
        expected = rl_current(window * 1e-6, amplitude, omega, 10.0, 10e-3)
        assert trace[window][0][0] == pytest.approx(expected, abs=1e-9 * 50.0)


def test_half_wave_rl_events():
    """The diode turns on at the source zero crossing and off when the RL current returns to zero."""
    text = circuit([{"name": "v", "kind": "voltage", "nodes": ["in", "0"], "amplitude": 100.0,
                     "frequency": 1000.0, "range": [-100.0, 100.0], "full_scale": 200.0}],
                   [{"name": "l", "kind": "inductor", "nodes": ["k", "0"], "value": 10e-3, "resistance": 10.0,
                     "full_scale": 50.0}],
                   [{"name": "d", "kind": "diode", "nodes": ["in", "k"], "voltage_full_scale": 200.0,
                     "current_full_scale": 50.0}])
    simulation, trace, waves = simulate(text, 1500)
    offset, amplitude, omega, phase = waves[0]
    period = 2 * math.pi / omega
    turn_off = brentq(lambda t: rl_current(t, amplitude, omega, 10.0, 10e-3), 0.55 * period, 0.99 * period,
                      xtol=1e-16, rtol=1e-15)
    events = [(t, k, s) for t, k, s in simulation.events]
    assert events[0][1:] == (0, 0)
    assert abs(events[0][0] - turn_off) < 1e-12
    assert events[1][1:] == (0, 1)
    assert abs(events[1][0] - period) < 1e-12
    assert len(events) == 2


def test_reference_refuses_bad_gates(tmp_path):
    path = tmp_path / "gates.txt"
    path.write_text("5 01\n")
    with pytest.raises(ValueError):
        reference.read_gates(path)
    path.write_text("0 00\n100 01\n100 00\n")
    with pytest.raises(ValueError):
        reference.read_gates(path)


# ----------------------------------------------------------------------------
# Event comparison
# ----------------------------------------------------------------------------
def write_events(tmp_path, reference_events, model_events):
    ref = tmp_path / "ref_events.txt"
    model = tmp_path / "events.txt"
    ref.write_text("".join(f"{t:.15e} {k} {s}\n" for t, k, s in reference_events))
    model.write_text("".join(f"{w} {t16} {k} {s} {kind}\n" for w, t16, k, s, kind in model_events))
    return ref, model


def model_event(time_s, k, s, kind="D"):
    ticks = round(time_s * 1e6 * 65536)
    return ticks // 65536, ticks % 65536, k, s, kind


def run_compare(*args):
    return subprocess.run([sys.executable, str(COMPARE), *map(str, args)], capture_output=True, text=True)


def test_compare_passes(tmp_path):
    events = [(1.2345e-6 * i, i % 3, i % 2) for i in range(1, 300)]
    ref, model = write_events(tmp_path, events, [model_event(t + 3e-9, k, s) for t, k, s in events])
    result = run_compare(ref, model)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_compare_fails_on_late_events(tmp_path):
    events = [(1.2345e-6 * i, i % 3, i % 2) for i in range(1, 300)]
    shifted = [model_event(t + (10e-9 if i % 50 == 0 else 0.0), k, s) for i, (t, k, s) in enumerate(events)]
    ref, model = write_events(tmp_path, events, shifted)
    result = run_compare(ref, model)
    assert result.returncode == 1
    assert "miss" in result.stdout


def test_compare_fails_on_missing_events(tmp_path):
    events = [(1.2345e-6 * i, i % 3, i % 2) for i in range(1, 300)]
    ref, model = write_events(tmp_path, events, [model_event(t, k, s) for t, k, s in events[:290]])
    assert run_compare(ref, model).returncode == 1


def test_compare_fails_on_bad_input(tmp_path):
    events = [(1e-6, 1, 1)]
    ref, model = write_events(tmp_path, events, [model_event(1e-6, 1, 1)])
    assert run_compare(ref, tmp_path / "absent.txt").returncode == 2
    model.write_text("0 12 1 1 D\n0 x 1 1 D\n")
    assert run_compare(ref, model).returncode == 2
    model.write_text("0 12 1 1 Q\n")
    assert run_compare(ref, model).returncode == 2
    ref.write_text("")
    model.write_text("0 12 1 1 D\n")
    assert run_compare(ref, model).returncode == 2


def test_match_pairs_nearest():
    reference_events = [(1.0e-6, 2, 1), (1.5e-6, 2, 1)]
    model_events = [(1.49e-6, 2, 1, "G"), (1.01e-6, 2, 1, "G"), (1.2e-6, 2, 0, "G")]
    result = compare_events.compare(reference_events, model_events, tolerance=0.02e-6)
    assert result["within"] == 2 and len(result["unmatched_model"]) == 1


# ----------------------------------------------------------------------------
# Case build, end to end on short runs
# ----------------------------------------------------------------------------
CASE_BUILDER = ROOT / "tools" / "cases.py"


def test_cases_short(tmp_path):
    names = ["buck_dcm", "bridge_rc", "inverter_rl_dt500", "full_size"]
    windows = 2000
    result = subprocess.run([sys.executable, str(CASE_BUILDER), *names, "--windows", str(windows),
                             "--out", str(tmp_path)], capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "READY").read_text().split() == sorted(names)
    for name in names:
        folder = tmp_path / name
        meta = json.loads((folder / "meta.json").read_text())
        n, outputs = meta["shape"]["n"], len(meta["outputs"])
        assert meta["windows"] == windows and meta["switch_init"] in map(int, meta["valid_vectors"])
        gates = (folder / "gates.txt").read_text().split("\n")[:-1]
        assert gates[0].split()[0] == "0"
        times = [int(line.split()[0]) for line in gates]
        assert times == sorted(set(times))
        assert all(len(line.split()[1]) == 2 for line in gates)
        events = compare_events.read_reference(folder / "ref_events.txt")
        assert all(t < windows * 1e-6 for t, _, _ in events)
        trace = (folder / "ref_trace.txt").read_text().split("\n")[:-1]
        assert len(trace) == windows + 1
        assert all(len(line.split()) == 1 + n + outputs for line in trace)
        for line in (folder / "image.txt").read_text().split("\n")[:-1]:
            if not line.startswith("#"):
                region, offset, data = line.split()
                assert region in ("lane", "source") and len(offset) == 6 and len(data) == 8

    # a second build finds nothing to redo
    before = {p: p.stat().st_mtime_ns for p in tmp_path.glob("*/*.txt")}
    result = subprocess.run([sys.executable, str(CASE_BUILDER), *names, "--windows", str(windows),
                             "--out", str(tmp_path)], capture_output=True, text=True, timeout=900)
    assert result.returncode == 0 and result.stdout == ""
    assert before == {p: p.stat().st_mtime_ns for p in tmp_path.glob("*/*.txt")}


# ----------------------------------------------------------------------------
# Sampled gate edges and the float lane
# ----------------------------------------------------------------------------
def test_sampled_edges():
    edges = [(0, 0x00), (1, 0x01), (6000, 0x03), (6666, 0x01), (20000, 0x00), (20001, 0x04), (1000000, 0x05)]
    result = reference.sampled_edges(edges)
    step = 1e-6 / 150
    # 1 ps and 6000 ps fall in sample 1, 6666 ps in sample 1 too, 20000 ps in sample 3
    assert [v for _, v in result] == [0x01, 0x00, 0x04, 0x05]
    assert result[0][0] == pytest.approx(step, rel=1e-12)
    assert result[1][0] == pytest.approx(3 * step, rel=1e-12)
    assert result[2][0] == pytest.approx(4 * step, rel=1e-12)
    assert result[3][0] == 1e-6


FLOAT_LANE = ROOT / "tools" / "float_lane.py"


def test_float_lane_start_up(tmp_path):
    """Leg a alone turns off at zero current, and the float lane keeps its events within one sample."""
    windows = 4000
    result = subprocess.run([sys.executable, str(CASE_BUILDER), "inverter_rl_start", "--windows", str(windows),
                             "--out", str(tmp_path)], capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    case = tmp_path / "inverter_rl_start"
    network = ROOT / "tests" / "cases" / "inverter_rl" / "network.yaml"
    result = subprocess.run([sys.executable, str(FLOAT_LANE), str(case), "--network", str(network),
                             "--windows", str(windows), "--out", str(case / "float")],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    counters = dict(line.split() for line in (case / "float" / "counters.txt").read_text().split("\n") if line)
    assert counters["invalid_vector"] == "0" and counters["first_fault"] == "0"
    events = [line.split() for line in (case / "float" / "events.txt").read_text().split("\n") if line]
    names = [s["name"] for s in json.loads((case / "meta.json").read_text())["switches"]]
    # a zero-current turn-off of t_ah while legs b and c are still held off
    assert any(names[int(k)] == "d_al" and s == "1" and kind == "G" and int(w) < 2000 for w, _, k, s, kind in events)
    compared = run_compare(case / "ref_events.txt", case / "float" / "events.txt")
    assert compared.returncode == 0, compared.stdout


def test_float_lane_refuses_bad_case(tmp_path):
    result = subprocess.run([sys.executable, str(FLOAT_LANE), str(tmp_path), "--network",
                             str(ROOT / "tests" / "cases" / "buck_dcm" / "network.yaml"), "--windows", "10",
                             "--out", str(tmp_path / "float")], capture_output=True, text=True, timeout=300)
    assert result.returncode == 2 and "FAIL" in result.stderr
