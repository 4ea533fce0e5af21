# ============================================================================
# test_coefgen.py  Coefficient generator unit tests
# ============================================================================

import os
import sys
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
import pytest
import yaml
from scipy.integrate import solve_ivp

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
import coefgen  # noqa: E402
import netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402

CASES = ROOT / "tests" / "cases"
NETWORKS = ["buck_dcm", "inverter_rl", "bridge_rc", "full_size"]


def load_text(name):
    return yaml.safe_load((CASES / name / "network.yaml").read_text())


@pytest.fixture(scope="module")
def generators():
    return {name: coefgen.Generator(netlist.parse(load_text(name))) for name in NETWORKS}


# ----------------------------------------------------------------------------
# Lane arithmetic, written out from the lane rules
# ----------------------------------------------------------------------------
def sat36(value):
    return max(-(2 ** 35), min(2 ** 35 - 1, value))


def plain_result(coefficients, shift, operands):
    hi = [max(-(2 ** 17), min(2 ** 17 - 1, (v + 2 ** 17) >> 18)) for v in operands]
    acc = sum(c * h for c, h in zip(coefficients, hi))
    if shift <= 8:
        return sat36(acc << (8 - shift))
    return sat36((acc + 2 ** (shift - 9)) >> (shift - 8))


def fresh_result(main, extension, shift, operands):
    hf = [v >> 18 for v in operands]
    lf = [(v >> 1) & (2 ** 17 - 1) for v in operands]
    acc_hi = sum(c * h for c, h in zip(main, hf))
    acc_lo = sum(c * low for c, low in zip(main, lf))
    acc_ext = sum(e * h for e, h in zip(extension, hf))
    z = acc_hi * 2 ** 17 + acc_lo + acc_ext * 2 ** 8
    return sat36((z + 2 ** (8 + shift)) >> (9 + shift))


def to_q(value, full_scale):
    return round(value / full_scale * 2 ** 35)


# ----------------------------------------------------------------------------
# Design review DR-2 row
# ----------------------------------------------------------------------------
def dr2_errors(row, vc, source):
    """Errors in volts of the fresh row with and without its extension at one operand point."""
    full_scale = 500.0
    operands = [to_q(vc, full_scale), to_q(source, full_scale)]
    exact = sum(a * v for a, v in zip(row, operands))
    shift, main, extension = coefgen.fresh_row(row)
    fresh = fresh_result(main, extension, shift, operands)
    mantissa = fresh_result(main, [0] * len(main), shift, operands)
    lsb = full_scale / 2 ** 35
    return (fresh - exact) * lsb, (mantissa - exact) * lsb


def test_dr2_off_diode_row():
    k = 100.0 / 100.05
    vc = 325.0
    fresh_error, mantissa_error = dr2_errors([-k, 1.0], vc, k * vc)
    assert abs(fresh_error) <= 500.0 * 2.0 ** -21
    assert 1.0e-3 <= abs(mantissa_error) <= 1.4e-3
    slope = 50e-3 / 1e-6
    assert 20e-9 <= abs(mantissa_error) / slope <= 28e-9


def test_dr2_bridge_row(generators):
    """The all-off set of the bridge holds the same row, halved by the floating AC nodes."""
    generator = generators["bridge_rc"]
    data = generator.sets[0]
    assert data.mask == 0
    row = data.row_values[(coefgen.ROLE_CHI, 0)]
    k = 100.0 / 100.05
    assert row[1] == pytest.approx(-k / 2, rel=1e-12)
    assert row[2] == pytest.approx(0.5, rel=1e-12)
    shift, main, extension = coefgen.fresh_row(list(row))
    vc, source = 325.0, k * 325.0
    operands = [0, to_q(vc, 500.0), to_q(source, 500.0), 0]
    exact = sum(a * v for a, v in zip(row, operands))
    fresh = fresh_result(main, extension, shift, operands)
    assert abs(fresh - exact) * 500.0 / 2 ** 35 <= 500.0 * 2.0 ** -21


def test_fresh_row_fields():
    for row in ([0.3, -0.7, 1e-6], [127.9, 0.0], [1.0 / 3.0, -2.0 / 3.0]):
        shift, main, extension = coefgen.fresh_row(row)
        assert all(abs(c) <= 2 ** 17 - 1 for c in main)
        assert all(-256 <= e <= 255 for e in extension)
        wider = [(coefgen.round_away(a * 2.0 ** (20 + shift)) + 256) >> 9 for a in row]
        assert shift == 31 or any(abs(c) > 2 ** 17 - 1 for c in wider)


def test_plain_shift_is_largest():
    for row in ([0.5, -0.25], [1e-4, 3e-5], [100.0], [0.0, 0.0]):
        shift, coefficients = coefgen.plain_row(row)
        assert all(abs(c) <= 2 ** 17 - 1 for c in coefficients)
        if shift < 31:
            assert any(abs(coefgen.round_away(a * 2.0 ** (11 + shift))) > 2 ** 17 - 1 for a in row)


def test_coefficient_overflow_refused():
    with pytest.raises(NetlistError):
        coefgen.plain_row([200.0])


# ----------------------------------------------------------------------------
# Refusals
# ----------------------------------------------------------------------------
def rc_ladder(capacitors):
    text = {"name": "ladder", "ground": "0",
            "sources": [{"name": "v", "kind": "voltage", "nodes": ["in", "0"], "offset": 1.0,
                         "range": [0.0, 2.0], "full_scale": 10.0}],
            "elements": [], "switches": [], "gates": [], "legs": [],
            "outputs": [{"name": "out", "voltage": ["n1", "0"], "full_scale": 10.0}]}
    previous = "in"
    for i in range(1, capacitors + 1):
        text["elements"].append({"name": f"r{i}", "kind": "resistor", "nodes": [previous, f"n{i}"], "value": 10.0})
        text["elements"].append({"name": f"c{i}", "kind": "capacitor", "nodes": [f"n{i}", "0"],
                                 "value": 1e-6, "full_scale": 10.0})
        previous = f"n{i}"
    return text


def refused(text, match, states_max=12):
    with pytest.raises(NetlistError, match=match):
        network = netlist.parse(text, states_max)
        coefgen.Generator(network, states_max)


def test_refuse_states():
    refused(rc_ladder(13), "13 states")
    generator = coefgen.Generator(netlist.parse(rc_ladder(13), 13), 13)
    assert generator.network.n == 13 and generator.network.width == 15


def test_refuse_sources():
    text = load_text("full_size")
    text["sources"].append({"name": "extra", "kind": "current", "nodes": ["p", "n"], "offset": 0.0,
                            "range": [0.0, 1.0], "full_scale": 10.0})
    refused(text, "5 sources")


def test_refuse_switches():
    text = load_text("full_size")
    text["switches"].append({"name": "d_extra", "kind": "diode", "nodes": ["cl", "p"],
                             "voltage_full_scale": 1000.0, "current_full_scale": 100.0})
    refused(text, "13 switches")


def test_refuse_sets():
    text = rc_ladder(2)
    text["outputs"] = [{"name": "out", "voltage": ["n1", "0"], "full_scale": 10.0}]
    for i in range(6):
        text["elements"].append({"name": f"rd{i}", "kind": "resistor", "nodes": [f"d{i}", "0"], "value": 10.0})
        text["switches"].append({"name": f"dd{i}", "kind": "diode", "nodes": ["n2", f"d{i}"],
                                 "voltage_full_scale": 10.0, "current_full_scale": 10.0})
    refused(text, "connections need coefficient sets")


def test_refuse_gates():
    text = load_text("inverter_rl")
    text["gates"].append({"input": 8, "transistor": "t_ah"})
    refused(text, "gate input 8")


def test_refuse_outputs():
    text = load_text("buck_dcm")
    text["outputs"].append({"name": "extra", "voltage": ["in", "gnd"], "full_scale": 100.0})
    refused(text, "5 outputs")


def test_refuse_floating_node():
    text = load_text("buck_dcm")
    text["elements"].append({"name": "rfloat", "kind": "resistor", "nodes": ["x1", "x2"], "value": 1.0})
    refused(text, "floating node")
    text = load_text("buck_dcm")
    text["elements"].append({"name": "rstub", "kind": "resistor", "nodes": ["out", "stub"], "value": 1.0})
    refused(text, "floating node stub")


def test_refuse_source_loop():
    text = load_text("buck_dcm")
    text["sources"].append({"name": "vin2", "kind": "voltage", "nodes": ["in", "gnd"], "offset": 47.0,
                            "range": [40.0, 56.0], "full_scale": 100.0})
    refused(text, "source loop")


def test_refuse_source_derivative():
    text = load_text("buck_dcm")
    text["elements"].append({"name": "cin", "kind": "capacitor", "nodes": ["in", "gnd"], "value": 1e-6,
                             "full_scale": 100.0, "initial": 48.0})
    text["outputs"][3] = {"name": "icin", "current": "cin", "full_scale": 20.0}
    refused(text, "source derivative")


# ----------------------------------------------------------------------------
# Discretization against a fine-step integration
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("name", ["buck_dcm", "full_size", "bridge_rc", "inverter_rl"])
def test_discretization_exact(generators, name):
    generator = generators[name]
    network = generator.network
    n, m = network.n, network.m
    rng = np.random.default_rng(7)
    for data in generator.sets:
        connection = generator.analyzer.analyze(data.mask)
        scale_x = np.array([s.full_scale for s in network.states])
        scale_u = np.array([s.full_scale for s in network.sources])
        x0 = connection.P @ (rng.uniform(-0.3, 0.3, n) * scale_x)
        u0 = rng.uniform(-0.3, 0.3, m) * scale_u
        du = rng.uniform(-0.01, 0.01, m) * scale_u

        def rate(t, x):
            u = u0 + du * t / netlist.STEP
            return connection.A @ x + connection.B @ u + connection.Bd @ (du / netlist.STEP)
        start = connection.P @ x0 + connection.Pu @ u0
        solution = solve_ivp(rate, (0.0, netlist.STEP), start, method="DOP853", rtol=1e-12, atol=1e-12 * scale_x.max())
        fine = solution.y[:, -1]
        exact = data.phi @ x0 + data.g0 @ u0 + data.g1 @ du
        assert np.max(np.abs((fine - exact) / scale_x)) < 1e-9, f"set {data.index}"


# ----------------------------------------------------------------------------
# Curvature rows and the scaled source change
# ----------------------------------------------------------------------------
STIFF = pytest.mark.xfail(strict=True, reason="the 100 ns snubber of full_size leaves the start with "
                                              "ten times its step increment, and the parabola overshoots")


@pytest.mark.parametrize("name", ["buck_dcm", "bridge_rc", pytest.param("full_size", marks=STIFF)])
def test_parabola_within_step(generators, name):
    """STATE and CURV rows put the state on a parabola that meets the exact path at both ends and
    leaves the start with its slope, so within the step it beats the straight line."""
    generator = generators[name]
    network = generator.network
    n, m = network.n, network.m
    scale_x = np.array([s.full_scale for s in network.states])
    scale_u = np.array([s.full_scale for s in network.sources])
    rng = np.random.default_rng(5)
    for data in generator.sets:
        connection = data.connection
        x0 = connection.P @ (rng.uniform(-0.3, 0.3, n) * scale_x) + connection.Pu @ np.zeros(m)
        u0 = rng.uniform(0.1, 0.3, m) * scale_u
        du = np.zeros(m)
        operand = np.concatenate([x0 / scale_x, u0 / scale_u, du / scale_u * coefgen.CHANGE_GAIN])
        dx = np.array([data.row_values[(coefgen.ROLE_STATE, i)] @ operand for i in range(n)]) * scale_x
        ec = np.array([data.row_values[(coefgen.ROLE_CURV, i)] @ operand for i in range(n)]) * scale_x
        slope = (connection.A @ x0 + connection.B @ u0) * netlist.STEP
        assert np.max(np.abs((dx - ec - slope) / scale_x)) < 1e-12
        worst_parabola = worst_line = 0.0
        for sigma in (0.25, 0.5, 0.75):
            exact = expm_path(connection, x0, u0, sigma * netlist.STEP)
            parabola = x0 + dx * sigma - ec * sigma * (1 - sigma)
            line = x0 + dx * sigma
            worst_parabola = max(worst_parabola, np.max(np.abs((parabola - exact) / scale_x)))
            worst_line = max(worst_line, np.max(np.abs((line - exact) / scale_x)))
        assert worst_parabola <= worst_line + 1e-15, f"set {data.index}"


@pytest.mark.parametrize("name", ["buck_dcm", "bridge_rc", "full_size"])
def test_fitted_parabola_within_step(name):
    """The least-squares curvature keeps both ends and beats the straight line on every network."""
    generator = coefgen.Generator(netlist.parse(load_text(name)), curvature="fit")
    network = generator.network
    n, m = network.n, network.m
    scale_x = np.array([s.full_scale for s in network.states])
    scale_u = np.array([s.full_scale for s in network.sources])
    rng = np.random.default_rng(5)
    for data in generator.sets:
        connection = data.connection
        x0 = connection.P @ (rng.uniform(-0.3, 0.3, n) * scale_x)
        u0 = rng.uniform(0.1, 0.3, m) * scale_u
        operand = np.concatenate([x0 / scale_x, u0 / scale_u, np.zeros(m)])
        dx = np.array([data.row_values[(coefgen.ROLE_STATE, i)] @ operand for i in range(n)]) * scale_x
        ec = np.array([data.row_values[(coefgen.ROLE_CURV, i)] @ operand for i in range(n)]) * scale_x
        parabola = [x0 + dx * sigma - ec * sigma * (1 - sigma) for sigma in (0.25, 0.5, 0.75)]
        exact = [expm_path(connection, x0, u0, sigma * netlist.STEP) for sigma in (0.25, 0.5, 0.75)]
        line = [x0 + dx * sigma for sigma in (0.25, 0.5, 0.75)]
        worst_parabola = max(np.max(np.abs((a - b) / scale_x)) for a, b in zip(parabola, exact))
        worst_line = max(np.max(np.abs((a - b) / scale_x)) for a, b in zip(line, exact))
        assert worst_parabola <= worst_line + 1e-15, f"set {data.index}"


def expm_path(connection, x0, u0, t):
    from scipy.linalg import expm
    n, m = len(x0), len(u0)
    augmented = np.zeros((n + m, n + m))
    augmented[:n, :n] = connection.A * t
    augmented[:n, n:] = connection.B * t
    return (expm(augmented) @ np.concatenate([x0, u0]))[:n]


def test_change_columns_scaled(generators):
    generator = generators["bridge_rc"]
    network = generator.network
    n, m = network.n, network.m
    for data in generator.sets:
        for i in range(n):
            row = data.row_values[(coefgen.ROLE_STATE, i)]
            expected = data.g1[i] * network.sources[0].full_scale / network.states[i].full_scale / 256.0
            assert row[n + m] == pytest.approx(expected, rel=1e-12, abs=coefgen.CLEAN_TOLERANCE)


def test_fast_source_refused():
    text = load_text("bridge_rc")
    text["sources"][0]["frequency"] = 2000.0
    refused(text, "more than 1/256 of its full scale")


# ----------------------------------------------------------------------------
# Dependent states
# ----------------------------------------------------------------------------
def test_star_cutset_removes_a_state(generators):
    network = generators["inverter_rl"].network
    assert [s.name for s in network.states] == ["la", "lb"]
    assert np.allclose(network.expand_x[2], [-1.0, -1.0]) and not network.expand_u.any()
    text = load_text("inverter_rl")
    text["outputs"] = [{"name": "ic", "current": "lc", "full_scale": 100.0}]
    generator = coefgen.Generator(netlist.parse(text))
    free = [data for data in generator.sets if np.allclose(data.connection.P, np.eye(2))]
    assert free
    for data in free:
        cx, cu, cd = data.connection.output[0]
        assert np.allclose(cx, [-1.0, -1.0]) and np.allclose(cu, 0.0, atol=1e-12) and np.allclose(cd, 0.0, atol=1e-12)


def test_capacitor_loop_removes_a_state():
    text = rc_ladder(2)
    text["elements"].append({"name": "cp", "kind": "capacitor", "nodes": ["n2", "0"], "value": 2e-6,
                             "full_scale": 10.0})
    text["outputs"] = [{"name": "vcp", "state": "cp", "full_scale": 10.0}]
    generator = coefgen.Generator(netlist.parse(text))
    network = generator.network
    assert [s.name for s in network.states] == ["c1", "c2"]
    assert np.allclose(network.expand_x[2], [0.0, 1.0])
    # the paralleled capacitors act as one of 3 uF
    connection = generator.sets[0].connection
    assert connection.A[1, 1] == pytest.approx(-1.0 / (10.0 * 3e-6), rel=1e-9)


def test_initial_values_must_meet_constraints():
    text = load_text("inverter_rl")
    text["elements"][0]["initial"] = 1.0
    refused(text, "initial values break the constraint that removes lc")


# ----------------------------------------------------------------------------
# Hints at zero current
# ----------------------------------------------------------------------------
def test_zero_current_turn_off_is_listed(generators):
    """t_ah turning off while every other leg is open names d_al, whose position carries no current."""
    generator = generators["inverter_rl"]
    names = [s.name for s in generator.network.switches]
    alone = 1 << names.index("t_ah")
    assert alone in generator.valid
    result = generator.apply_gates(alone, 0)
    assert result == 1 << names.index("d_al")
    assert generator.valid[result] == generator.valid[0] == 0
    for name in NETWORKS:
        assert generators[name].checks()["hinted_vectors_not_listed"] == 0, name


# ----------------------------------------------------------------------------
# Placement, roles and descriptors in the written image
# ----------------------------------------------------------------------------
def read_image(lines):
    writes = []
    for line in lines:
        if line.startswith("#"):
            continue
        region, offset, data = line.split()
        assert region in ("lane", "source") and len(offset) == 6 and len(data) == 8
        writes.append((region, int(offset, 16), int(data, 16)))
    return writes


def signed18(word):
    return word - (1 << 18) if word & (1 << 17) else word


@pytest.mark.parametrize("name", NETWORKS)
def test_placement(generators, name):
    generator = generators[name]
    network = generator.network
    n, w, batches = network.n, network.width, generator.batches
    writes = read_image(generator.image_lines(0))
    lane = [(offset, data) for region, offset, data in writes if region == "lane"]

    # write order and shape
    assert [offset for offset, _ in lane[:4]] == [0x08, 0x0C, 0x18, 0x1C]
    assert [offset for offset, _ in lane[4:17]] == [0x40 + 4 * k for k in range(12)] + [0x10]
    shape = lane[0][1]
    assert shape & 0xF == n and (shape >> 4) & 7 == network.m and (shape >> 8) & 0x1F == w
    assert [1, 2, 4][(shape >> 14) & 3] == batches
    assert (shape >> 16) & 0xF == generator.retry_limit and shape >> 24 == generator.cycle_budget

    # scenario writes: four sources, then LEG_PAIRS
    scenario = [(offset, data) for region, offset, data in writes if region == "source"]
    assert [offset for offset, _ in scenario] == [0x20 * j + f for j in range(4) for f in range(0, 0x1C, 4)] + [0x80]
    pairs = scenario[-1][1]
    legs = [((pairs >> 8 * q) & 7, (pairs >> 8 * q + 4) & 7) for q in range(4)]
    assert pairs & 0x88888888 == 0
    assert [leg for leg in legs if leg[0] != leg[1]] == [tuple(leg) for leg in network.legs]
    last_source = max(i for i, (region, _, _) in enumerate(writes) if region == "source")
    assert writes[last_source + 1][:2] == ("lane", 0x200000)
    table = {(offset - 0x200000) // 4: data for offset, data in lane if 0x200000 <= offset < 0x204000}
    assert len(table) == 4096
    memory = {}
    for offset, data in lane:
        if 0x100000 <= offset < 0x200000:
            p, address = divmod((offset - 0x100000) // 4, 1024)
            memory[(p, address)] = data
    sets = len(generator.sets)
    assert len(memory) == 24 * sets * batches * 32
    assert sets * batches <= 32

    # topology table
    for vector, entry in table.items():
        if vector in generator.valid:
            assert entry == 0x20 | generator.set_of_mask[generator.valid[vector]]
        else:
            assert entry == 0

    # quads in every set
    monitor_quads = 0
    for data in generator.sets:
        expected = [("STATE", i) for i in range(n)]
        rows = []
        for batch in range(batches):
            base = (data.index * batches + batch) * 32
            for p in range(24):
                words = [memory[(p, base + c)] for c in range(32)]
                assert all(word < (1 << 18) for word in words)
                assert words[w:31] == [0] * (31 - w)
                role, index, shift = words[31] >> 14, (words[31] >> 10) & 0xF, (words[31] >> 5) & 0x1F
                assert words[31] & 0x1F == 0
                if role == 0:
                    assert words == [0] * 32
                rows.append((batch, p, role, index, shift, [signed18(x) for x in words[:w]]))
        ordered = [r for r in rows if r[2] != 0]
        for batch in range(batches):
            monitors = sum(1 for r in ordered if r[0] == batch and r[2] == coefgen.ROLE_KROW)
            monitor_quads = max(monitor_quads, monitors)
        quad_of = {}
        for batch, p, role, index, shift, values in ordered:
            quad_of.setdefault(batch * 6 + p // 4, []).append((p % 4, role, index, shift, values))
        quads = [quad_of[q] for q in sorted(quad_of)]
        assert sorted(quad_of) == list(range(len(quads)))
        state_quads = (n + 1) // 2
        output_quads = (len(network.outputs) + 1) // 2
        assert len(quads) == state_quads + output_quads + len(data.live)
        for q in range(state_quads):
            for position, role, index, shift, values in quads[q]:
                assert role == [coefgen.ROLE_STATE, coefgen.ROLE_CURV][position % 2]
                assert index == 2 * q + position // 2
        for q in range(output_quads):
            for position, role, index, shift, values in quads[state_quads + q]:
                assert role == [coefgen.ROLE_OUT, coefgen.ROLE_KOUT][position % 2]
                assert index == 2 * q + position // 2
        for q, k in enumerate(data.live):
            quad = quads[state_quads + output_quads + q]
            assert [(position, role, index) for position, role, index, _, _ in quad] == [
                (0, coefgen.ROLE_KROW, k), (1, coefgen.ROLE_CHI, k), (2, coefgen.ROLE_CLO, k),
                (3, coefgen.ROLE_CEXT, k)]
            assert quad[1][3] == quad[2][3] == quad[3][3]
            assert quad[1][4] == quad[2][4]
            assert all(-256 <= e <= 255 for e in quad[3][4])
            target = data.row_values[(coefgen.ROLE_CHI, k)]
            combined = np.array(quad[1][4]) * 512 + np.array(quad[3][4])
            assert np.max(np.abs(combined / 2.0 ** (19 + quad[1][3]) - target)) <= 0.5 * 2.0 ** -(19 + quad[1][3])
        for quad in quads:
            for position, role, index, shift, values in quad:
                if role in coefgen.PLAIN_ROLES:
                    target = data.row_values[(role, index)]
                    assert np.max(np.abs(np.array(values) / 2.0 ** (10 + shift) - target)) <= 0.5 * 2.0 ** -(10 + shift)
                    if shift < 31:
                        assert np.max(np.abs(target)) * 2.0 ** (11 + shift) > 2 ** 17 - 1.5

    # MONITOR_QUADS is the largest count of KROW descriptors in one batch of one set
    assert (shape >> 20) & 7 == monitor_quads > 0


def test_case_figures(generators):
    """Shapes of the test networks, as the lane must hold them."""
    figures = {name: generators[name].report() for name in NETWORKS}
    assert figures["inverter_rl"]["sets"] == 27 and figures["inverter_rl"]["batches"] == 1
    assert figures["inverter_rl"]["n"] == 2 and figures["inverter_rl"]["quads_max"] == 6
    assert figures["full_size"]["n"] == 12 and figures["full_size"]["m"] == 4
    assert figures["full_size"]["batches"] == 4
    assert len(generators["full_size"].network.switches) == 12
    for name in NETWORKS:
        assert figures[name]["sets"] <= figures[name]["set_capacity"]


def test_hints(generators):
    inverter = generators["inverter_rl"]
    names = [s.name for s in inverter.network.switches]
    for upper, lower in (("t_ah", "d_al"), ("t_al", "d_ah"), ("t_bh", "d_bl"), ("t_cl", "d_ch")):
        hint = inverter.hints[names.index(upper)]
        assert hint["on"] == 1 << names.index(lower) == hint["off"]
    buck = generators["buck_dcm"]
    assert buck.hints[0] == {"on": 2, "off": 2, "own_diode": None}


def mask_names(generator, mask):
    names = [s.name for s in generator.network.switches]
    return {names[k] for k in range(len(names)) if mask >> k & 1}


def test_diode_masks(generators):
    """Series partners of the bridge, paralleled dice at full size, none where a partner is not certain."""
    bridge = generators["bridge_rc"]
    partners = {"d1": {"d3", "d4"}, "d2": {"d3", "d4"}, "d3": {"d1", "d2"}, "d4": {"d1", "d2"}}
    for d in bridge.network.diodes():
        name = bridge.network.switches[d].name
        assert mask_names(bridge, bridge.hints[d]["off"]) == partners[name]
        # d1 turning on beside a zero-current d3 must not take d4 along, which would short the link
        assert bridge.hints[d]["on"] == 0
    full = generators["full_size"]
    for d in full.network.diodes():
        switch = full.network.switches[d]
        twins = {s.name for s in full.network.switches
                 if s.kind == "diode" and s.position == switch.position and s.name != switch.name}
        assert mask_names(full, full.hints[d]["on"]) == twins == mask_names(full, full.hints[d]["off"])
    for name in ("inverter_rl", "buck_dcm"):
        generator = generators[name]
        assert all(generator.hints[d]["on"] == generator.hints[d]["off"] == 0 for d in generator.network.diodes())


# ----------------------------------------------------------------------------
# Diode flips through the written hints
# ----------------------------------------------------------------------------
def image_hint_faults(writes):
    """Listed vectors and diodes whose own flip is listed but whose hinted flip, from the image, is not."""
    lane = {offset: data for region, offset, data in writes if region == "lane"}
    kinds = [(lane[0x18] >> 2 * k) & 3 for k in range(12)]
    hints = [lane[0x40 + 4 * k] for k in range(12)]
    listed = {v for v in range(4096) if lane[0x200000 + 4 * v] & 0x20}
    faults, flips = [], 0
    for vector in sorted(listed):
        for d in (k for k in range(12) if kinds[k] == 2):
            if vector ^ (1 << d) not in listed:
                continue
            flips += 1
            if vector >> d & 1:
                result = vector & ~(1 << d) & ~(hints[d] >> 12 & 0xFFF)
            else:
                result = vector | 1 << d | (hints[d] & 0xFFF)
            if result not in listed:
                faults.append((vector, d, result))
    return faults, flips


@pytest.mark.parametrize("name", NETWORKS)
def test_diode_flips_stay_listed(generators, name):
    """Every diode flip that the table lists from a listed vector is still listed after its hint."""
    generator = generators[name]
    writes = read_image(generator.image_lines(0))
    faults, flips = image_hint_faults(writes)
    assert flips > 0
    assert faults == [], [f"{v:03x} diode {d} -> {r:03x}" for v, d, r in faults[:8]]
    assert generator.checks()["diode_flips_not_listed"] == 0


def test_diode_flip_check_catches_bad_mask(generators):
    """The bridge with d4 in the on mask of d1: d1 turning on beside d3 gives d1 d3 d4, a shorted link."""
    bridge = generators["bridge_rc"]
    writes = read_image(bridge.image_lines(0))
    planted = [(r, o, d | (1 << 3) if (r, o) == ("lane", 0x40) else d) for r, o, d in writes]
    faults, _ = image_hint_faults(planted)
    assert (0b0100, 0, 0b1101) in faults
    masks = dict(bridge.hints)
    masks[0] = dict(masks[0], on=1 << 3)
    assert (0b0100, 0, 0b1101) in coefgen.diode_flip_faults(bridge.valid, [0], masks)


# ----------------------------------------------------------------------------
# Image rows under the lane arithmetic
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("name", NETWORKS)
def test_rows_under_lane_arithmetic(generators, name):
    """Every written row, evaluated as the lane does, matches the float row at a random operand."""
    generator = generators[name]
    network = generator.network
    w, batches = network.width, generator.batches
    rng = np.random.default_rng(11)
    for data in generator.sets:
        for p, batch, role, index, shift in generator.placement[data.index]:
            base = (data.index * batches + batch) * 32
            words = [signed18(x) for x in generator.memory[p][base:base + w]]
            key = (coefgen.ROLE_CHI, index) if role in (coefgen.ROLE_CLO, coefgen.ROLE_CEXT) else (role, index)
            limit = int(2 ** 34 / max(1.0, np.sum(np.abs(data.row_values[key]))))
            operands = [int(v) for v in rng.integers(-limit, limit, size=w)]
            scaled = np.array(operands, dtype=float)
            if role in coefgen.PLAIN_ROLES:
                target = data.row_values[(role, index)]
                result = plain_result(words, shift, operands)
                bound = (np.sum(np.abs(target)) + 1.0) * 2 ** 17 + 2 ** (shift - 8 if shift > 8 else 0)
                assert abs(result - target @ scaled) <= bound
            elif role == coefgen.ROLE_CHI:
                target = data.row_values[(coefgen.ROLE_CHI, index)]
                extension = [signed18(x) for x in generator.memory[p + 2][base:base + w]]
                result = fresh_result(words, extension, shift, operands)
                assert abs(result - target @ scaled) <= 2 ** 14


# ----------------------------------------------------------------------------
# Extended state rows (model option)
# ----------------------------------------------------------------------------
def charging_set(generator):
    """Set of the bridge with d1 and d4 on, whose inductor row holds vs - vC."""
    return next(data for data in generator.sets if data.mask == 0x9)


def state_row_error(generator, data, index, operands, extended):
    """Error of a written STATE row at one operand point, in LSBs, and its shift."""
    base = data.index * generator.batches * 32
    p, shift = next((p, s) for p, b, role, i, s in generator.placement[data.index]
                    if role == coefgen.ROLE_STATE and i == index)
    w = generator.network.width
    main = [signed18(x) for x in generator.memory[p][base:base + w]]
    exact = data.row_values[(coefgen.ROLE_STATE, index)] @ np.array(operands, dtype=float)
    if not extended:
        return plain_result(main, shift, operands) - exact, shift
    start = base + coefgen.EXTENSION_COLUMN
    assert [signed18(x) for x in generator.memory[p][start:start + w]] == main
    extension = [signed18(x) for x in generator.memory[p + 1][start:start + w]]
    return fresh_result(main, extension, shift, operands) - exact, shift


def extended_bound(width, shift):
    """The 27-bit coefficient errs by 2^-(20 + sh) and the dropped extension of the low operand bits by
    2^-(19 + sh), each times an operand below 2^35, and the result rounds once."""
    return width * 2.0 ** (16 - shift) * 1.5 + 1


def test_extended_state_rows_bridge(generators):
    """At vs = vC = 300 V and 10 A the 18-bit inductor row errs by about 0.6 uA a step, which adds up over
    the 2.7 ms of a charging interval, and the extended one by a few LSBs."""
    plain = generators["bridge_rc"]
    extended = coefgen.Generator(netlist.parse(load_text("bridge_rc")), state_rows="extended")
    w = extended.network.width
    operands = [to_q(10.0, 100.0), to_q(300.0, 500.0), to_q(300.0, 500.0), 0]
    plain_error, _ = state_row_error(plain, charging_set(plain), 0, operands, False)
    extended_error, shift = state_row_error(extended, charging_set(extended), 0, operands, True)
    lsb_ampere = 100.0 / 2 ** 35
    assert 0.3e-6 <= abs(plain_error) * lsb_ampere <= 1.5e-6
    assert abs(extended_error) <= extended_bound(w, shift) < abs(plain_error) / 5
    rng = np.random.default_rng(5)
    for data in extended.sets:
        for index in range(extended.network.n):
            for _ in range(20):
                operands = [int(v) for v in rng.integers(-2 ** 34, 2 ** 34, size=w)]
                error, shift = state_row_error(extended, data, index, operands, True)
                assert abs(error) <= extended_bound(w, shift)


def test_extended_state_rows_leave_other_words(generators):
    """Only the STATE words, their descriptors and the columns from 16 on differ from the lane's form."""
    plain = generators["bridge_rc"]
    extended = coefgen.Generator(netlist.parse(load_text("bridge_rc")), state_rows="extended")
    flagged = 0
    for p in range(coefgen.MULTIPLIERS):
        for address, (before, after) in enumerate(zip(plain.memory[p], extended.memory[p])):
            column = address % 32
            if before == after or column >= coefgen.EXTENSION_COLUMN and column < 31:
                continue
            descriptor = extended.memory[p][address - column + 31]
            assert (descriptor >> 14) & 15 == coefgen.ROLE_STATE, (p, address)
            flagged += column == 31 and bool(after & coefgen.EXTENSION_FLAG)
    assert flagged == extended.network.n * len(extended.sets)
    assert extended.meta(0)["state_rows"] == "extended" and "state_rows" not in plain.meta(0)


def test_extended_state_rows_refused_when_wide():
    with pytest.raises(NetlistError, match="no room for extended state rows"):
        coefgen.Generator(netlist.parse(load_text("full_size")), state_rows="extended")


# ----------------------------------------------------------------------------
# Rows of the revised lane
# ----------------------------------------------------------------------------
SPARSE_CASES = ["buck_dcm", "inverter_rl", "bridge_rc", "twelve_monitors", "full_size"]


@pytest.fixture(scope="module")
def revised():
    result = {}
    for name in ["buck_dcm", "inverter_rl", "bridge_rc", "twelve_monitors", "nine_terms", "full_size"]:
        result[name] = coefgen.Generator(netlist.parse(load_text(name)))
    result["nine_terms, file"] = coefgen.Generator(netlist.parse(load_text("nine_terms")),
                                                   sparse_terms=coefgen.OPERAND_FILE_TERMS)
    return result


def random_operands(generator, rng):
    """36-bit operands by operand number: states to full scale, sources and changes over their ranges."""
    network = generator.network
    limits = generator.operand_magnitudes()
    n, m = network.n, network.m
    operands = [0] * 21
    columns = [int(v) for v in rng.uniform(-1.0, 1.0, network.width) * limits]
    for column, value in enumerate(columns):
        operands[coefgen.operand_number(column, n, m)] = value
    return operands, columns


def physical_row(generator, data, row):
    """Exact row from the connection, in scaled units, before any rounding."""
    network = generator.network
    connection = generator.analyzer.analyze(data.mask)
    n, m = network.n, network.m
    fs_x = np.array([s.full_scale for s in network.states])
    fs_u = np.array([s.full_scale for s in network.sources])
    columns = np.concatenate([fs_x, fs_u, fs_u / 256.0])
    if row.kind == "slope":
        i = row.index
        physical = np.concatenate([(connection.A @ connection.P)[i] * netlist.STEP,
                                   ((connection.A @ connection.Pu + connection.B) * netlist.STEP)[i],
                                   connection.Bd[i]])
        return physical * columns / fs_x[i]
    if row.kind == "monitor":
        switch = network.switches[row.index]
        scale = switch.current_full_scale if data.mask >> switch.position & 1 else switch.voltage_full_scale
        cx, cu, _ = connection.monitor[row.index]
    else:
        scale = network.outputs[row.index].full_scale
        cx, cu, _ = connection.output[row.index]
    return np.concatenate([cx, cu, np.zeros(m)]) * columns / scale


def sparse_result(row, operands):
    """Lane result of a sparse row, written out from the row arithmetic."""
    values = [operands[t.operand] for t in row.terms]
    main = [t.coefficient for t in row.terms]
    if row.kind == "monitor":
        return fresh_result(main, [t.extension for t in row.terms], row.shift, values)
    return plain_result(main, row.shift, values)


@pytest.mark.parametrize("name", SPARSE_CASES)
def test_sparse_rows_reproduce(revised, name):
    """Slope h(A x + B u), monitor C x + D u and outputs from the terms, against the exact rows on random
    operands: monitors within 2**-21 of full scale, every row within the bound that the generator states."""
    generator = revised[name]
    rng = np.random.default_rng(17)
    checked = 0
    for data in generator.revised_sets():
        for row in data.rows():
            exact_row = physical_row(generator, data, row)
            assert len(row.terms) <= generator.network.n + generator.network.m
            assert len({t.operand for t in row.terms}) == len(row.terms)
            for _ in range(40):
                operands, columns = random_operands(generator, rng)
                exact = exact_row @ np.array(columns, dtype=float)
                # operands whose exact value leaves the range are scaled back, so the row does not saturate
                if abs(exact) > 0.9 * 2 ** 35:
                    factor = 0.9 * 2 ** 35 / abs(exact)
                    columns = [int(v * factor) for v in columns]
                    operands = [int(v * factor) for v in operands]
                    exact = exact_row @ np.array(columns, dtype=float)
                error = abs(sparse_result(row, operands) - exact)
                assert error <= row.bound * 2 ** 35 + 1e-6 * max(1.0, abs(exact)), (data.index, row.kind, row.index)
                if row.kind == "monitor":
                    assert error <= 2 ** 14, (data.index, row.index)
                    assert row.evaluate(operands) == sparse_result(row, operands)
                else:
                    # 18-bit operand, coefficient of 2**-(10 + sh), their product and the final rounding
                    limit = sum(abs(a) * 2 ** 17 + 2.0 ** -(11 + row.shift) * abs(v) + 2.0 ** (6 - row.shift)
                                for a, v in zip(exact_row, columns)) + 0.5
                    assert error <= limit, (data.index, row.kind, row.index)
                checked += 1
    assert checked > 0


def identity_faults(sets):
    """Pairs of sets whose rows of one monitor or output have equal identities but differ, or the reverse."""
    faults = []
    for first in sets:
        for second in sets:
            if first.index >= second.index:
                continue
            pairs = [(first.monitor.get(k), second.monitor.get(k)) for k in set(first.monitor) | set(second.monitor)]
            pairs += list(zip(first.output, second.output))
            for a, b in pairs:
                if a is None or b is None:
                    continue
                same = a.shift == b.shift and a.terms == b.terms
                if same != (a.identity == b.identity):
                    faults.append((first.index, second.index, a.kind, a.index))
    return faults


@pytest.mark.parametrize("name", ["buck_dcm", "inverter_rl", "bridge_rc", "twelve_monitors"])
def test_row_identities(revised, name):
    """Identities are equal exactly where the written rows are equal, and a planted identity is caught."""
    import copy
    sets = revised[name].revised_sets()
    assert identity_faults(sets) == []
    assert all(row.identity >= 0 for data in sets for row in data.rows() if row.kind != "slope")
    assert max(row.identity for data in sets for row in data.rows() if row.kind != "slope") < 32
    planted = copy.deepcopy(sets)
    victim = next(row for data in planted[1:] for row in data.rows() if row.kind == "monitor")
    victim.identity = 0 if victim.identity else 1
    assert identity_faults(planted)


def test_bridge_monitor_carried_where_rows_equal(revised):
    """d1 conducts in the sets with d1 and d3 and with d1 and d4, both rows are the inductor current alone."""
    sets = {data.mask: data for data in revised["bridge_rc"].revised_sets()}
    first, second = sets[0x5].monitor[0], sets[0x9].monitor[0]
    assert first.identity == second.identity
    assert [(t.operand, t.coefficient, t.extension) for t in first.terms] == [(0, 65536, 0)]
    assert sets[0x0].monitor[0].identity != first.identity


def test_twelve_monitors_limits(revised):
    """n = 12, m = 4, twelve live monitors in every set, at most 8 terms a row, and an event that changes
    every monitor row."""
    generator = revised["twelve_monitors"]
    assert generator.network.n == 12 and generator.network.m == 4
    sets = generator.revised_sets()
    assert all(len(data.live) == 12 == len(data.monitor) for data in sets)
    report = generator.sparse_report()
    assert max(report[f"{kind}_terms_max"] for kind in coefgen.SPARSE_KINDS) == 8
    assert generator.report()["batches"] == 4 and generator.report()["sets"] == 8

    # the first die of phase a turning on from the vector with every diode off
    names = [s.name for s in generator.network.switches]
    vector = 1 << names.index("d_a1")
    result = generator.apply_diode(0, names.index("d_a1"))
    assert result in generator.valid and 0 in generator.valid
    assert result & 0xF == 0xF and vector & result
    before = sets[generator.set_of_mask[generator.valid[0]]]
    after = sets[generator.set_of_mask[generator.valid[result]]]
    assert before.index != after.index
    assert all(before.monitor[k].identity != after.monitor[k].identity for k in range(12))


def test_nine_terms_refused(revised):
    """The hub of the RC star needs nine terms: the broadcast holds them (n + m = 10), the 8-term limit of an
    operand file refuses them, and the image is still written."""
    assert max(len(row.terms) for row in revised["nine_terms"].revised_sets()[0].slope) == 9
    generator = revised["nine_terms, file"]
    assert generator.report()["sets"] == 1
    for _ in range(2):
        with pytest.raises(NetlistError, match=r"set 0 \(positions 0x0\): the slope row of state chub needs 9 "
                                               r"terms, a sparse row holds at most 8"):
            generator.revised_sets()
    text = load_text("nine_terms")
    text["elements"] = [e for e in text["elements"] if e["name"] not in ("r8", "c8")]
    assert max(len(row.terms) for row in coefgen.Generator(netlist.parse(text), sparse_terms=8).revised_sets()[0]
               .slope) == 8


def test_sparse_dump_cli(capsys):
    assert coefgen.main(["--sparse-dump", "nine_terms", "--sparse-terms", "8"]) == 1
    assert "the slope row of state chub needs 9 terms" in capsys.readouterr().err
    assert coefgen.main(["--sparse-dump", "bridge_rc"]) == 0
    lines = capsys.readouterr().out.split("\n")
    assert lines[0].startswith("# bridge_rc rows of the revised lane, generated by tools/coefgen.py")
    assert sum(line.startswith("set ") for line in lines) == 5
    assert sum(line.split()[:1] == ["monitor"] for line in lines) == 20
    assert any(line.split()[:3] == ["state", "0", "ls"] and "extended" in line for line in lines)


def test_monitor_accuracy_refused():
    """A diode voltage on a 4 V full scale against 500 V operands leaves shift 0, which errs by more than
    2**-21."""
    text = load_text("bridge_rc")
    for switch in text["switches"]:
        switch["voltage_full_scale"] = 4.0
    generator = coefgen.Generator(netlist.parse(text))
    with pytest.raises(NetlistError, match=r"the monitor row of diode d\d errs by up to .* more than 2\^-21"):
        generator.revised_sets()


# ----------------------------------------------------------------------------
# Extension words of the STATE rows
# ----------------------------------------------------------------------------
def state_walk(generator, data, x0, u, steps, form):
    """States after a number of steps at constant sources: exact, or with the written STATE rows."""
    network = generator.network
    n, m = network.n, network.m
    increment = np.array([data.row_values[(coefgen.ROLE_STATE, i)] for i in range(n)])
    if form == "exact":
        x = np.array(x0, dtype=float) / 2 ** 35
        for _ in range(steps):
            x = x + increment @ np.concatenate([x, np.array(u) / 2 ** 35, np.zeros(m)])
        return x * 2 ** 35
    rows = {i: row for i, row in enumerate(generator.revised_sets()[data.index].state)}
    x = list(x0)
    for _ in range(steps):
        operands = x + list(u) + [0] * m
        step = []
        for i in range(n):
            row = rows[i]
            if form == "plain":
                shift, words = coefgen.plain_row(list(increment[i]))
                step.append(plain_result(words, shift, operands))
            else:
                step.append(fresh_result(row.coefficients, row.extension or [0] * len(row.coefficients),
                                         row.shift, operands) if row.extended else
                            plain_result(row.coefficients, row.shift, operands))
        x = [sat36(a + b) for a, b in zip(x, step)]
    return np.array(x, dtype=float)


def test_extension_criterion_bridge(revised):
    """The criterion extends both STATE rows of the two charging sets and none of the set with every diode
    off. Over a 2.7 ms charging interval from 300 V and 10 A the 18-bit rows move the inductor current, which
    is the monitor of the conducting diodes, by more than 2**-21 of its full scale, and the extended rows do not."""
    generator = revised["bridge_rc"]
    sets = {data.mask: data for data in generator.revised_sets()}
    for mask in (0x6, 0x9):
        assert all(row.extended for row in sets[mask].state), mask
        assert sets[mask].bias_met
        assert all(row.bias > coefgen.ACCURACY for row in sets[mask].state)
    assert not any(row.extended for row in sets[0x0].state) and sets[0x0].bias_met
    # the sets that short the source through ls stay above the target with both rows extended
    assert generator.sparse_report()["sets_above_bias_target"] == [sets[0x5].index, sets[0xA].index]
    assert all(row.extended for row in sets[0x5].state) and not sets[0x5].bias_met

    data = generator.sets[sets[0x9].index]
    x0 = [to_q(10.0, 100.0), to_q(300.0, 500.0)]
    u = [to_q(300.0, 500.0)]
    exact = state_walk(generator, data, x0, u, 2700, "exact")
    plain = state_walk(generator, data, x0, u, 2700, "plain")
    written = state_walk(generator, data, x0, u, 2700, "written")
    target = coefgen.ACCURACY * 2 ** 35
    assert abs(plain[0] - exact[0]) > 5 * target
    assert abs(written[0] - exact[0]) < target / 4


def test_extension_criterion_interval():
    """A shorter bias interval extends fewer rows, and a single step none of the bridge's."""
    counts = []
    for interval in (1, 100, 10000):
        text = load_text("bridge_rc")
        text["lane"] = {"bias_interval": interval}
        sets = coefgen.Generator(netlist.parse(text)).revised_sets()
        counts.append(sum(row.extended for data in sets for row in data.state))
    assert counts[0] == 0 and counts[0] <= counts[1] <= counts[2] == 8
    text = load_text("bridge_rc")
    text["lane"] = {"bias_interval": 0}
    refused(text, "bias_interval must be at least one step")


def test_power_sum():
    rng = np.random.default_rng(3)
    matrix = rng.uniform(-0.3, 0.3, (4, 4))
    for count in (0, 1, 2, 7, 64, 1000):
        expected = sum((np.linalg.matrix_power(matrix, k) for k in range(count)), np.zeros((4, 4)))
        assert np.allclose(coefgen.power_sum(matrix, count), expected, atol=1e-12)


# ----------------------------------------------------------------------------
# Coefficient image of the lean lane
# ----------------------------------------------------------------------------
LEAN_CASES = ["buck_dcm", "inverter_rl", "bridge_rc", "full_size", "nine_terms"]


@pytest.fixture(scope="module")
def lean():
    return {name: coefgen.LeanImage(coefgen.Generator(netlist.parse(load_text(name)))) for name in LEAN_CASES}


def header_faults(image, lean_set, header):
    """Fields of a decoded header that differ from the set they were written from."""
    figures = lean_set.figures
    expected = {
        "choice": lean_set.choice, "gain": lean_set.gain, "words": lean_set.words, "stride": image.stride,
        "idle": figures["idle"],
        "events": {kind: None if figures[kind] is None else figures[kind]["events"] for kind in coefgen.EVENT_KINDS},
        "one": {kind: None if figures[kind] is None else figures[kind]["one"] for kind in coefgen.EVENT_KINDS},
        "monitors": {k: {"identity": lean_set.identity[k], "refresh": lean_set.refresh[k],
                         "round": lean_set.home[k]} for k in lean_set.live},
        "descriptors": [[(row.role, row.index, row.shift,
                          row.identity if row.role in (coefgen.LEAN_FRESH, coefgen.LEAN_FRESH_LOW,
                                                       coefgen.LEAN_FRESH_EXT) else 0) for row in items]
                        + [(0, 0, 0, 0)] * (12 - len(items)) for _, items in lean_set.rounds],
        "dense_rounds": sum(kind in (coefgen.ROUND_DENSE, coefgen.ROUND_EXTENSION) for kind, _ in lean_set.rounds),
        "fresh_rounds": sum(kind == coefgen.ROUND_FRESH for kind, _ in lean_set.rounds),
        "change_round": any(kind == coefgen.ROUND_CHANGE for kind, _ in lean_set.rounds),
        "slope_round": any(kind == coefgen.ROUND_SLOPE for kind, _ in lean_set.rounds),
    }
    return [key for key, value in expected.items() if header[key] != value]


@pytest.mark.parametrize("name", LEAN_CASES)
def test_lean_header_round_trip(lean, name):
    """Every set header read back from the 24 memories gives the fields of its set, and a flipped bit of a
    field is caught."""
    import copy
    image = lean[name]
    for lean_set in image.sets:
        base = lean_set.index * image.stride
        assert header_faults(image, lean_set, coefgen.decode_lean_header(image.memory, base)) == [], lean_set.index
    planted = copy.deepcopy(image.memory)
    lean_set = image.sets[-1]
    planted[0][lean_set.index * image.stride] ^= 1 << 8
    assert header_faults(image, lean_set, coefgen.decode_lean_header(planted, lean_set.index * image.stride))


def signed18(word):
    return word - (1 << 18) if word & (1 << 17) else word


@pytest.mark.parametrize("name", LEAN_CASES)
def test_lean_state_words(lean, name):
    """The STATE words of the dense round, with their low words where the set carries them, read back from the
    memories at the columns u(t), du, x, give the exact increment to the rounding of their form."""
    image = lean[name]
    generator = image.generator
    n, m = image.n, image.m
    columns = coefgen.round_columns(coefgen.ROUND_DENSE, n, m)
    checked = 0
    for lean_set in image.sets:
        data = generator.sets[lean_set.index]
        offset = lean_set.index * image.stride + 5
        placed = {}
        for number, (kind, items) in enumerate(lean_set.rounds[:2]):
            if kind not in (coefgen.ROUND_DENSE, coefgen.ROUND_EXTENSION):
                continue
            start = offset + number * image.round_length(kind)
            for pair, row in enumerate(items):
                if row.role in (coefgen.LEAN_STATE, coefgen.LEAN_EXTENSION):
                    words = [signed18(image.memory[2 * pair + c % 2][start + c // 2]) for c in columns]
                    placed[(row.role, row.index)] = (row.shift, words)
        for i in range(n):
            exact = np.array(data.row_values[(coefgen.ROLE_STATE, i)])
            shift, main = placed[(coefgen.LEAN_STATE, i)]
            if (coefgen.LEAN_EXTENSION, i) in placed:
                assert lean_set.choice["extension"] and i in lean_set.extended_rows
                low_shift, low = placed[(coefgen.LEAN_EXTENSION, i)]
                assert low_shift == shift and all(-2 ** 16 <= e < 2 ** 16 for e in low)
                value = (np.array(main) * 2.0 ** 17 + np.array(low)) * 2.0 ** -(27 + shift)
                assert np.max(np.abs(value - exact)) <= 2.0 ** -(28 + shift) * (1 + 1e-9)
            else:
                value = np.array(main) * 2.0 ** -(10 + shift)
                assert np.max(np.abs(value - exact)) <= 2.0 ** -(11 + shift) * (1 + 1e-9)
            checked += 1
    assert checked == n * len(image.sets)


def test_low_word_arithmetic():
    """The extended STATE arithmetic on random operands equals the exact row to the 18-bit operand rounding,
    and within a quarter of the plain row's coefficient error."""
    rng = np.random.default_rng(5)
    row = [0.7311, -1.0e-4, 3.3e-3 + 1.7e-9, -0.25]
    shift, main, low = coefgen.low_word_row(row)
    plain_shift, plain = coefgen.plain_row(row)
    assert shift == plain_shift and max(abs(a - b) for a, b in zip(main, plain)) <= 1
    for _ in range(200):
        operands = [int(v) for v in rng.uniform(-2 ** 34, 2 ** 34, len(row))]
        upper = [(v + 2 ** 17) >> 18 for v in operands]
        exact_on_upper = sum(a * u * 2 ** 18 for a, u in zip(row, upper))
        result = coefgen.low_word_value(main, low, shift, operands)
        assert abs(result - exact_on_upper) <= sum(2.0 ** -(28 + shift) * abs(u) * 2 ** 18 for u in upper) + 0.5


def test_lean_choice(lean):
    """The optional rows each network carries, from the cycle figures worked by hand.

    buck_dcm (n 2, m 1, one monitor) and bridge_rc (n 2, m 1, four monitors) fit the STATE rows, change rows,
    extension words and slope rows in the 12 slots of a two-cycle dense round, and a fresh round costs two
    cycles, so every set carries every kind it needs: set 1 of the buck (transistor on) has no live monitor and
    needs neither extension words nor the scrub, and set 0 of the bridge (every diode off) keeps its plain STATE
    rows, whose bias stays below 2**-21. inverter_rl (m 4) likewise, with its set 0 (no live monitor) needing no
    scrub. On full_size one gate event publishes in cycle 75 and one diode event in 88: the extension round and
    the slope round add 10 and 8 cycles to every pass, and the scrub's fresh round 8 to the first pass, so each
    kind would cost the diode event and every set leaves out all three. nine_terms (n 9, no monitor) carries its
    slope rows in a slope round of five cycles and needs nothing else."""
    def carried(name):
        return {s.index: set(s.carried()) for s in lean[name].sets}

    def left(name):
        return {s.index: set(s.left_out()) for s in lean[name].sets}

    everything = {"extension", "slope", "scrub"}
    assert carried("buck_dcm") == {0: everything, 1: {"slope"}, 2: everything}
    assert carried("bridge_rc") == {0: {"slope", "scrub"}, 1: everything, 2: everything, 3: everything, 4: everything}
    inverter = lean["inverter_rl"]
    assert all(not s.left_out() and "slope" in s.carried() for s in inverter.sets)
    assert carried("inverter_rl")[0] == {"slope"}
    assert carried("full_size") == {s: set() for s in range(6)}
    assert left("full_size") == {s: everything for s in range(6)}
    assert carried("nine_terms") == {0: {"slope"}}
    for name in ("buck_dcm", "bridge_rc", "inverter_rl", "nine_terms"):
        assert lean[name].sets_held == 32 and lean[name].stride <= 16 + 5 * (name == "nine_terms")
    full = lean["full_size"]
    assert full.stride == 47 and full.sets_held == 21
    assert all(s.figures["gate"] is None or (s.figures["gate"]["events"], s.figures["gate"]["one"]) == (1, 75)
               for s in full.sets)
    assert all((s.figures["diode"]["events"], s.figures["diode"]["one"]) == (1, 88) for s in full.sets)


def test_lean_sets_held():
    """Set sizes and sets held at full size: 5 header words, a dense round of 10 words, rounds of 8."""
    sizes = {}
    for live, every in ((8, False), (8, True), (12, False), (12, True)):
        shape = coefgen.LeanShape(12, 4, live, 4, 12 if every else 0, every)
        layout = coefgen.lean_layout(shape)
        sizes[(live, every)] = (layout["words"], min(32, 1024 // layout["words"]))
    assert sizes == {(8, False): (47, 21), (8, True): (65, 15), (12, False): (55, 18), (12, True): (73, 14)}


def test_lean_cost_by_hand():
    """Publish cycles of full_size's shape (n 12, m 4, 8 live, 4 outputs) worked from the stage costs.

    First pass: dense round in cycles 1 to 10, dx from cycle 16 (all in 18), change round 14 to 21, dy in 28,
    decision 32. Idle: finish rollback 22 and 23, states in 27, output round 25 to 32, publish 38. Gate event
    with 8 changed: rollback 22 and 23, states in 27, next dense round 25 to 34, two fresh rounds 35 to 50, change
    round 51 to 58, decision 69, finish rollback 59 and 60, output round 62 to 69, publish 75."""
    timeline = coefgen.LeanTimeline(coefgen.LeanShape(12, 4, 8, 4))
    assert timeline.step([]) == 38
    assert timeline.step([("gate", 8)]) == 75
    assert timeline.step([("diode", 8)]) == 88
    assert timeline.capacity("gate", 8) == (1, 75)


def test_lean_report_lines(lean, capsys):
    """One line per set, naming each kind left out with the bound the set holds."""
    for name, image in lean.items():
        lines = image.report_lines()
        sets = [line for line in lines if line.startswith("set ")]
        assert len(sets) == len(image.sets)
        for line, lean_set in zip(sets, image.sets):
            assert line.split()[:2] == ["set", str(lean_set.index)]
            tail = line.split("leaves out ")[1]
            if not lean_set.left_out():
                assert tail == "none"
                continue
            bounds = lean_set.bounds
            expected = {"extension": f"extension (bias {bounds['extension']:.3g} over 10000 steps)",
                        "slope": f"slope (rollback error {bounds['slope']:.3g} on {bounds['slope_state']})",
                        "scrub": f"scrub (drift {bounds['scrub']:.3g} over 10000 steps)"}
            assert tail == ", ".join(expected[kind] for kind in lean_set.left_out())
    full = lean["full_size"].sets[1]
    assert full.bounds["slope_state"] == "cs" and full.bounds["slope"] > 1.0
    assert 2.0 ** -21 < full.bounds["extension"] < 1e-2 and full.bounds["scrub"] > 2.0 ** -21
    assert coefgen.main(["--lean-report", "full_size"]) == 0
    out = capsys.readouterr().out.splitlines()
    assert out[0] == "# full_size lean lane image, generated by tools/coefgen.py"
    assert sum(line.startswith("set ") and "leaves out extension (bias" in line for line in out) == 6


def test_lean_refused(capsys):
    """A set that cannot run one event in the window is refused with the cycles and the window: nine_dice enters
    its set with every diode off only by a diode event that changes all nine monitor rows (three fresh rounds),
    and so does twelve_monitors with twelve."""
    for name, cycles in (("nine_dice", 97), ("twelve_monitors", 97)):
        generator = coefgen.Generator(netlist.parse(load_text(name)))
        with pytest.raises(NetlistError, match=rf"set 0 \(positions 0x0\): one diode event needs {cycles} cycles, "
                                               r"the window is 89"):
            coefgen.LeanImage(generator)
    assert coefgen.main(["--lean-report", "nine_dice"]) == 1
    assert "one diode event needs 97 cycles, the window is 89" in capsys.readouterr().err
    # the same network with two dice a phase has fresh rows for six monitors, two rounds, and is written
    text = load_text("nine_dice")
    text["switches"] = [s for s in text["switches"] if not s["name"].endswith("3")]
    image = coefgen.LeanImage(coefgen.Generator(netlist.parse(text)))
    assert all(s.figures["diode"] is None or s.figures["diode"]["cheapest"] <= 89 for s in image.sets)


def test_lean_refuses_thirteen_states():
    with pytest.raises(NetlistError, match="13 states: the lean image is written for at most 12"):
        coefgen.LeanImage(coefgen.Generator(netlist.parse(rc_ladder(13), 13), 13))


def lean_runner_step(runner, script, shape):
    import subprocess
    result = subprocess.run([str(runner), "--step", script, "--n", str(shape.states), "--m",
                             str(shape.sources), "--live", str(shape.live), "--outputs", str(shape.outputs),
                             "--extended", str(shape.extended)] + (["--slope-rows"] if shape.slope else []),
                            capture_output=True, text=True, timeout=120)
    assert result.returncode in (0, 1), result.stdout + result.stderr
    summary = [line for line in result.stdout.splitlines() if line.startswith("step publish ")]
    assert len(summary) == 1, result.stdout
    fields = summary[0].split()
    return int(fields[fields.index("events") + 1])


@pytest.mark.xfail(strict=True, reason="the generator's closed-form cost is a simplified schedule: on the buck_dcm "
                                       "shape with slope rows it fits three diode events in 82 cycles, where the "
                                       "schedule model resolves two (D1,D1,D1)")
def test_lean_cost_against_schedule_model():
    """The closed-form cost agrees with the schedule model's lean mode on the shapes of the test networks: the
    same events of each kind resolved in the window, and one event's publish within the model's own."""
    import fcntl
    import subprocess
    runner = ROOT / "build" / "model" / "lane_capacity"
    runner.parent.mkdir(parents=True, exist_ok=True)
    with open(runner.parent / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        built = subprocess.run(["make", "-C", str(ROOT / "model"), "-j3", str(runner)], capture_output=True,
                               text=True, timeout=600)
    assert built.returncode == 0, built.stdout + built.stderr
    shapes = [coefgen.LeanShape(2, 1, 1, 4, 2, True), coefgen.LeanShape(2, 1, 4, 2, 2, True),
              coefgen.LeanShape(2, 4, 4, 2, 2, True), coefgen.LeanShape(12, 4, 8, 4),
              coefgen.LeanShape(12, 4, 12, 4)]
    for shape in shapes:
        timeline = coefgen.LeanTimeline(shape)
        for kind, letter in (("gate", "G"), ("diode", "D")):
            for count in range(1, 4):
                script = ",".join(f"{letter}{shape.live}" for _ in range(count))
                resolved = lean_runner_step(runner, script, shape)
                ours = timeline.step([(kind, shape.live)] * count)
                assert (ours <= 89) == (resolved == count), (shape, script, ours, resolved)
