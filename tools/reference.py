#!/usr/bin/env python3
# ============================================================================
# reference.py  Floating-point ideal-switch reference with located events
# ============================================================================

import argparse
import os
import math
import sys
import time
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
from scipy.linalg import expm
from scipy.optimize import brentq

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from netlist import STEP  # noqa: E402

TIME_TOLERANCE = 1e-13
VALUE_TOLERANCE = 1e-9
SUBDIVISIONS = 16
SETTLE_LIMIT = 16
SAMPLES_PER_WINDOW = 150


# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------
class SetModel:
    """Augmented linear model of one connection with the source oscillators."""

    def __init__(self, plant, mask):
        net = plant.network
        connection = plant.analyzer.analyze(mask)
        self.connection = connection
        self.valid = connection.valid
        if not self.valid:
            return
        n, size = net.n, plant.size
        E, omega = plant.exo_output, plant.exo_matrix
        F = np.zeros((size, size))
        F[:n, :n] = connection.A
        F[:n, n:] = connection.B @ E + connection.Bd @ E @ omega
        F[n:, n:] = omega
        self.F = F
        self.F2 = F @ F
        self.window = expm(F * STEP)
        self.P, self.Pu = connection.P, connection.Pu
        rows, scales = [], []
        for k in plant.diodes:
            cx, cu, cd = connection.monitor[k]
            rows.append(np.concatenate([cx, cu @ E + cd @ E @ omega]))
            closed = mask >> net.switches[k].position & 1
            switch = net.switches[k]
            scales.append(switch.current_full_scale if closed else switch.voltage_full_scale)
        self.monitor = np.array(rows).reshape(len(plant.diodes), size)
        self.monitor_scale = np.array(scales)
        self.impulse = [connection.impulse[k] for k in plant.diodes]
        outputs = []
        for cx, cu, cd in connection.output:
            outputs.append(np.concatenate([cx, cu @ E + cd @ E @ omega]))
        self.output = np.array(outputs).reshape(len(net.outputs), size)

    def advance(self, zeta, tau):
        if tau <= 0.0:
            return zeta.copy()
        if tau == STEP:
            return self.window @ zeta
        return expm(self.F * tau) @ zeta


class Plant:
    def __init__(self, network, analyzer, source_registers, valid_vectors, dead=None):
        self.network = network
        self.analyzer = analyzer
        self.valid_vectors = valid_vectors
        self.dead = dead or {}
        self.diodes = network.diodes()
        n, m = network.n, network.m

        # sources as offsets plus sine oscillators, from the register values
        self.waves = netlist.source_waveform(network, source_registers)
        sines = [j for j, wave in enumerate(self.waves) if wave[1] != 0.0]
        exo = 1 + 2 * len(sines)
        self.exo_output = np.zeros((m, exo))
        self.exo_matrix = np.zeros((exo, exo))
        self.sine_slots = []
        for j, (offset, amplitude, omega, phase) in enumerate(self.waves):
            self.exo_output[j, 0] = offset
        for slot, j in enumerate(sines):
            offset, amplitude, omega, phase = self.waves[j]
            s, c = 1 + 2 * slot, 2 + 2 * slot
            self.exo_output[j, s] = amplitude
            self.exo_matrix[s, c] = omega
            self.exo_matrix[c, s] = -omega
            self.sine_slots.append((omega, phase))
        self.size = n + exo
        self.models = {}
        self.state_scale = np.array([s.full_scale for s in network.states])

    def model(self, vector):
        mask = self.analyzer.effective_mask(vector)
        if mask not in self.models:
            self.models[mask] = SetModel(self, mask)
        return self.models[mask]

    def exo(self, t):
        z = [1.0]
        for omega, phase in self.sine_slots:
            z += [math.sin(omega * t + phase), math.cos(omega * t + phase)]
        return np.array(z)

    def sources(self, t):
        return self.exo_output @ self.exo(t)

    def zeta(self, x, t):
        return np.concatenate([x, self.exo(t)])

    # consistency ------------------------------------------------------------
    def judge(self, vector, x, t):
        """Judged monitor values: jump impulse, value, slope, then curvature."""
        model = self.model(vector)
        zeta = self.zeta(x, t)
        u = self.sources(t)
        judged = np.zeros(len(self.diodes))
        jump = model.P @ x + model.Pu @ u - x
        impulses = None
        if np.max(np.abs(jump / self.state_scale), initial=0.0) > VALUE_TOLERANCE:
            impulses = np.array([-(k_row @ x + j_row @ u) for k_row, j_row in model.impulse])
        projected = np.concatenate([x + jump, zeta[self.network.n:]])
        value = model.monitor @ projected
        slope = model.monitor @ (model.F @ projected) * STEP
        curve = model.monitor @ (model.F2 @ projected) * STEP * STEP
        for i in range(len(self.diodes)):
            scale = model.monitor_scale[i] * VALUE_TOLERANCE
            if impulses is not None and abs(impulses[i]) > 1e-6 * np.max(np.abs(impulses)):
                judged[i] = impulses[i]
            elif abs(value[i]) > scale:
                judged[i] = value[i]
            elif abs(slope[i]) > scale:
                judged[i] = slope[i]
            elif abs(curve[i]) > scale:
                judged[i] = curve[i]
        return judged

    def exempt(self, vector):
        """On diodes that can carry no current and have no monitor rows, which the lane never judges."""
        mask = self.analyzer.effective_mask(vector)
        dead = self.dead.get(mask, ())
        return np.array([bool(vector >> k & 1) and not mask >> self.network.switches[k].position & 1
                         and k in dead for k in self.diodes], dtype=bool)

    def inconsistent(self, vector, x, t):
        judged = self.judge(vector, x, t)
        exempt = self.exempt(vector)
        flips = 0
        for i, k in enumerate(self.diodes):
            on = vector >> k & 1
            if exempt[i]:
                continue
            if (on and judged[i] < 0) or (not on and judged[i] > 0):
                flips |= 1 << k
        return flips

    def settle(self, vector, x, t):
        """Flips inconsistent diodes until the vector is valid and consistent."""
        seen = set()
        current = vector
        for _ in range(SETTLE_LIMIT):
            if current in seen:
                break
            seen.add(current)
            if current in self.valid_vectors:
                flips = self.inconsistent(current, x, t)
                if not flips:
                    return current
                current ^= flips
            else:
                break
        diode_mask = sum(1 << k for k in self.diodes)
        transistors = vector & ~diode_mask
        candidates = []
        for bits in netlist.diode_vectors(self.network):
            trial = transistors | bits
            if trial in self.valid_vectors:
                candidates.append((bin((trial ^ vector) & diode_mask).count("1"), trial))
        for _, trial in sorted(candidates):
            if not self.inconsistent(trial, x, t):
                return trial
        raise RuntimeError(f"no consistent switch vector near {vector:#05x} at t = {t:.9e} s")

    def project(self, vector, x, t):
        model = self.model(vector)
        return model.P @ x + model.Pu @ self.sources(t)

    def outputs(self, vector, x, t):
        return self.model(vector).output @ self.zeta(x, t)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def read_gates(path):
    edges = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected '<t_ps> <vector>'")
            edges.append((int(fields[0]), int(fields[1], 16)))
    if not edges or edges[0][0] != 0:
        raise ValueError(f"{path}: first line must be '0 <initial vector>'")
    for (t0, _), (t1, _) in zip(edges, edges[1:]):
        if t1 <= t0:
            raise ValueError(f"{path}: times not increasing at {t1} ps")
    return edges


def hinted(network, hints, vector, gate_vector):
    """New switch vector after a gate change, with the commutation hints."""
    target = 0
    for g, t in enumerate(network.gates):
        if t is not None and gate_vector >> g & 1:
            target |= 1 << t
    result = vector
    for t in network.transistors():
        was, now = vector >> t & 1, target >> t & 1
        hint = hints[t]
        if was and not now:
            result &= ~(1 << t)
            own = hint["own_diode"]
            if own is None or not vector >> own & 1:
                result |= hint["on"]
        elif now and not was:
            result |= 1 << t
            result &= ~hint["off"]
    return result


class Simulation:
    def __init__(self, plant, hints, x0, vector0):
        self.plant = plant
        self.hints = hints
        self.network = plant.network
        self.t = 0.0
        self.x = np.array(x0, dtype=float)
        self.vector = vector0
        self.events = []
        self.diode_events = 0
        self.evaluations = 0

    def switch_to(self, vector, t):
        old = self.vector
        settled = self.plant.settle(vector, self.x, t)
        self.x = self.plant.project(settled, self.x, t)
        changed = old ^ settled
        for k in range(len(self.network.switches)):
            if changed >> k & 1:
                self.events.append((t, k, settled >> k & 1))
        self.vector = settled

    def violation(self, model, zeta):
        """Signed monitor values, negative where the diode state is violated."""
        values = model.monitor @ zeta
        signs = np.array([1.0 if self.vector >> k & 1 else -1.0 for k in self.plant.diodes])
        values = values * signs
        values[self.plant.exempt(self.vector)] = 1.0
        return values, model.monitor_scale * VALUE_TOLERANCE

    def first_crossing(self, model, zeta0, tau_end):
        """Earliest monitor crossing in (0, tau_end], or None."""
        if not self.plant.diodes:
            return None
        zeta1 = model.advance(zeta0, tau_end)
        v0, tolerance = self.violation(model, zeta0)
        v1, _ = self.violation(model, zeta1)
        suspect = v1 < -tolerance
        if not np.any(suspect):
            signs = np.array([1.0 if self.vector >> k & 1 else -1.0 for k in self.plant.diodes])
            d0 = (model.monitor @ (model.F @ zeta0)) * signs
            d1 = (model.monitor @ (model.F @ zeta1)) * signs
            suspect = (d0 < 0) & (d1 > 0) & ~self.plant.exempt(self.vector)
            if not np.any(suspect):
                return None
        # sample the interval to bracket the first violation
        sub = tau_end / SUBDIVISIONS
        stepper = expm(model.F * sub)
        previous, zeta = 0.0, zeta0
        v_previous = v0
        for i in range(1, SUBDIVISIONS + 1):
            zeta_i = stepper @ zeta if i < SUBDIVISIONS else zeta1
            v_i, _ = self.violation(model, zeta_i)
            hit = np.where((v_i < -tolerance) & (v_previous >= -tolerance))[0]
            fresh = np.where(v_i < -tolerance)[0]
            if fresh.size:
                tau_i = tau_end if i == SUBDIVISIONS else i * sub
                best = None
                for d in (hit if hit.size else fresh):
                    row = model.monitor[d]
                    sign = 1.0 if self.vector >> self.plant.diodes[d] & 1 else -1.0

                    def f(tau, row=row, sign=sign):
                        self.evaluations += 1
                        return sign * (row @ model.advance(zeta0, tau))
                    low = previous
                    if f(low) < 0:
                        root = low
                    else:
                        # step just past the root so that the monitor has changed sign
                        root = brentq(f, low, tau_i, xtol=TIME_TOLERANCE, rtol=1e-15)
                        root = min(root + 2 * TIME_TOLERANCE, tau_i)
                    if best is None or root < best[0]:
                        best = (root, self.plant.diodes[d])
                return best
            previous, zeta, v_previous = i * sub, zeta_i, v_i
        return None

    def advance_to(self, t_stop):
        """Runs to t_stop, taking every diode event on the way."""
        while self.t < t_stop:
            model = self.plant.model(self.vector)
            zeta0 = self.plant.zeta(self.x, self.t)
            tau_end = t_stop - self.t
            crossing = self.first_crossing(model, zeta0, tau_end)
            if crossing is None:
                zeta = model.advance(zeta0, tau_end)
                self.x = zeta[:self.network.n]
                self.t = t_stop
                return
            tau, k = crossing
            zeta = model.advance(zeta0, tau)
            self.x = zeta[:self.network.n]
            self.t = self.t + tau
            self.diode_events += 1
            before = len(self.events)
            self.switch_to(self.vector ^ (1 << k), self.t)
            if len(self.events) == before:
                raise RuntimeError(f"diode {k} crossing at {self.t:.9e} s settled back to the same vector")

    def gate(self, gate_vector):
        self.switch_to(hinted(self.network, self.hints, self.vector, gate_vector), self.t)


def sampled_edges(edges):
    """Gate changes at the sample that first sees them, as the lane receives them."""
    result = []
    seen = edges[0][1]
    i = 1
    while i < len(edges):
        sample = (3 * edges[i][0] + 19999) // 20000
        vector = edges[i][1]
        while i + 1 < len(edges) and (3 * edges[i + 1][0] + 19999) // 20000 == sample:
            i += 1
            vector = edges[i][1]
        i += 1
        if vector == seen:
            continue
        seen = vector
        window, index = divmod(sample, SAMPLES_PER_WINDOW)
        result.append((window * STEP + index * STEP / SAMPLES_PER_WINDOW, vector))
    return result


def run(network, analyzer, registers, valid, hints, x0, edges, windows, trace=None, sampled=True, dead=None):
    plant = Plant(network, analyzer, registers, valid, dead)
    initial_gates = edges[0][1]
    target = 0
    for g, t in enumerate(network.gates):
        if t is not None and initial_gates >> g & 1:
            target |= 1 << t
    vector0 = plant.settle(target, np.array(x0, dtype=float), 0.0)
    simulation = Simulation(plant, hints, plant.project(vector0, np.array(x0, dtype=float), 0.0), vector0)
    pending = sampled_edges(edges) if sampled else [(t_ps * 1e-12, g) for t_ps, g in edges[1:]]
    index = 0
    for window in range(windows + 1):
        boundary = window * STEP
        # an edge on a boundary belongs to the window that it opens
        while index < len(pending) and pending[index][0] < boundary:
            edge_time, gate_vector = pending[index]
            simulation.advance_to(edge_time)
            simulation.gate(gate_vector)
            index += 1
        simulation.advance_to(boundary)
        if trace is not None:
            outputs = plant.outputs(simulation.vector, simulation.x, boundary)
            trace(window, simulation.x, outputs)
    return simulation


def main(argv=None):
    import json
    parser = argparse.ArgumentParser(description="Floating-point reference of one case")
    parser.add_argument("case", help="case folder with meta.json and gates.txt")
    parser.add_argument("--network", required=True, help="network description (YAML)")
    parser.add_argument("--windows", type=int, required=True)
    parser.add_argument("--exact-gates", action="store_true",
                        help="apply gate edges at their own times instead of their sample times")
    args = parser.parse_args(argv)
    case = Path(args.case)
    meta = json.loads((case / "meta.json").read_text())
    network = netlist.load(args.network, max(netlist.MAX_STATES, meta["shape"]["n"]))
    analyzer = netlist.Analyzer(network)
    valid = {int(v) for v in meta["valid_vectors"]}
    dead = {sum(1 << p for p in data["closed_positions"]): {int(k) for k in data["dead"]} for data in meta["sets"]}
    hints = {int(t): h for t, h in meta["hints"].items()}
    registers = meta["sources"]
    x0 = [s["initial"] for s in meta["states"]]
    edges = read_gates(case / "gates.txt")
    started = time.time()
    with open(case / "ref_trace.txt", "w") as handle:
        def trace(window, x, outputs):
            handle.write(f"{window} " + " ".join(f"{v:.12e}" for v in list(x) + list(outputs)) + "\n")
        simulation = run(network, analyzer, registers, valid, hints, x0, edges, args.windows, trace,
                         not args.exact_gates, dead)
    with open(case / "ref_events.txt", "w") as handle:
        for t, k, state in simulation.events:
            handle.write(f"{t:.15e} {k} {state}\n")
    elapsed = time.time() - started
    print(f"{case.name}: {args.windows} windows, {len(simulation.events)} transitions, "
          f"{simulation.diode_events} diode crossings, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
