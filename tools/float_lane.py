#!/usr/bin/env python3
# ============================================================================
# float_lane.py  Lane step algorithm in double precision
# ============================================================================

import argparse
import json
import math
import os
import sys
import time
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import coefgen  # noqa: E402
import netlist  # noqa: E402
from coefgen import (ROLE_CHI, ROLE_CURV, ROLE_KOUT, ROLE_KROW, ROLE_OUT,  # noqa: E402
                     ROLE_STATE, CHANGE_GAIN)

SAMPLES_PER_WINDOW = 150
EVENT_LIMIT = 3
PASS_GUARD = 4096


# ----------------------------------------------------------------------------
# Gate records
# ----------------------------------------------------------------------------
def read_gates(path):
    changes = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected '<t_ps> <vector>'")
        changes.append((int(fields[0]), int(fields[1], 16)))
    if not changes or changes[0][0] != 0:
        raise ValueError(f"{path}: first line must be '0 <initial vector>'")
    return changes


def shoot_through(gates, legs):
    return any(gates >> a & 1 and gates >> b & 1 for a, b in legs)


def sample_gates(changes, legs, windows):
    """Edge records per window, as the sampler forms them."""
    records = [[] for _ in range(windows)]
    seen = changes[0][1]
    i = 1
    while i < len(changes):
        sample = (3 * changes[i][0] + 19999) // 20000
        gates = changes[i][1]
        while i + 1 < len(changes) and (3 * changes[i + 1][0] + 19999) // 20000 == sample:
            i += 1
            gates = changes[i][1]
        i += 1
        window = sample // SAMPLES_PER_WINDOW
        if window >= windows:
            break
        if gates == seen:
            continue
        seen = gates
        records[window].append((sample % SAMPLES_PER_WINDOW, gates, shoot_through(gates, legs)))
    return records


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
class SetRows:
    """Float rows of one set, stacked for one product per pass."""

    def __init__(self, data, n, outputs):
        rows = data.row_values
        self.live = list(data.live)
        stack = [rows[(ROLE_STATE, i)] for i in range(n)] + [rows[(ROLE_CURV, i)] for i in range(n)]
        stack += [rows[(ROLE_CHI, k)] for k in self.live] + [rows[(ROLE_KROW, k)] for k in self.live]
        stack += [rows[(ROLE_OUT, o)] for o in range(outputs)] + [rows[(ROLE_KOUT, o)] for o in range(outputs)]
        self.matrix = np.array(stack)
        live = len(self.live)
        self.cuts = np.cumsum([0, n, n, live, live, outputs, outputs])


class Segment:
    __slots__ = ("time", "start", "dx", "ec", "y0", "dy", "out0", "dout", "vector", "set")


class FloatLane:
    def __init__(self, generator, meta, parabolic=True, judge="forbidden", diode_hints=True):
        net = generator.network
        self.generator = generator
        self.n, self.m = net.n, net.m
        self.outputs = len(net.outputs)
        self.parabolic = parabolic
        self.judge = judge
        self.diode_hints = diode_hints
        self.band = meta["band"] / 2.0 ** 35
        self.retry_limit = meta["retry_limit"]
        self.valid = {vector: generator.set_of_mask[mask] for vector, mask in generator.valid.items()}
        listed = {int(v): s for v, s in meta["valid_vectors"].items()}
        if listed != self.valid:
            raise ValueError("meta.json does not hold the generator's topology table")
        self.rows = [SetRows(data, self.n, self.outputs) for data in generator.sets]
        self.state_scale = np.array([s.full_scale for s in net.states])
        self.output_scale = np.array([o.full_scale for o in net.outputs])
        self.registers = meta["sources"]
        self.x = np.array([s["initial"] for s in meta["states"]]) / self.state_scale
        self.vector = meta["switch_init"]
        if self.vector not in self.valid:
            raise ValueError(f"switch_init {self.vector:#x} is not a valid vector")
        self.set = self.valid[self.vector]
        self.consistent_vector, self.consistent_set = self.vector, self.set
        self.boundary_pending = False
        self.out = np.zeros(self.outputs)
        self.counters = dict.fromkeys(["steps", "events", "gate_events", "diode_events", "retries",
                                       "diode_event_retries", "cut_fourth", "cut_retry", "cut_guard",
                                       "invalid_vector", "shoot_through"], 0)
        self.first_fault = None

    def source(self, window):
        values = []
        for reg in self.registers:
            value = reg["offset"] / 2.0 ** 35
            if reg["mode"] == 2:
                phase = (reg["phase"] + window * reg["frequency"]) % 2 ** 32
                value += reg["amplitude"] / 2.0 ** 35 * math.sin(2 * math.pi * phase / 2.0 ** 32)
            values.append(value)
        return np.array(values)

    def fault(self, cause):
        if self.first_fault is None:
            self.first_fault = cause

    def pass_(self, set_index, vector, x, t, u0, du):
        rows = self.rows[set_index]
        operand = np.concatenate([x, u0 + du * t, du * CHANGE_GAIN])
        result = rows.matrix @ operand
        c = rows.cuts
        segment = Segment()
        segment.time, segment.start, segment.vector, segment.set = t, x.copy(), vector, set_index
        segment.dx, segment.ec = result[c[0]:c[1]], result[c[1]:c[2]]
        segment.y0, segment.dy = result[c[2]:c[3]], result[c[3]:c[4]]
        segment.out0, segment.dout = result[c[4]:c[5]], result[c[5]:c[6]]
        return segment

    def inconsistent(self, segment):
        flips = 0
        for slot, k in enumerate(self.rows[segment.set].live):
            y0 = segment.y0[slot]
            on = segment.vector >> k & 1
            judged = segment.dy[slot] if abs(y0) <= self.band else y0
            # the lane takes the slope only for a residue of the sign that the state forbids
            if self.judge == "forbidden" and (y0 >= 0 if on else y0 <= 0):
                judged = y0
            if (on and judged < 0) or (not on and judged > 0):
                flips |= 1 << k
        return flips

    def detect(self, segment, record):
        best = None
        if record is not None:
            best = (record[0] / SAMPLES_PER_WINDOW - segment.time, None)
        for slot, k in enumerate(self.rows[segment.set].live):
            y0, dy = segment.y0[slot], segment.dy[slot]
            y1 = y0 + dy
            on = segment.vector >> k & 1
            if not ((y0 >= 0 and y1 < 0) if on else (y0 <= 0 and y1 > 0)):
                continue
            tau = abs(y0) / abs(dy)
            if segment.time + tau >= 1.0:
                continue
            if best is None or tau < best[0]:
                best = (tau, k)
        return best

    def advance(self, segment, x, tau):
        x = x + segment.dx * tau
        if self.parabolic:
            x = x - segment.ec * tau * (1.0 - tau)
        return x

    def step(self, window, records):
        u0 = self.source(window)
        du = self.source(window + 1) - u0
        changes = []
        t = 0.0
        x = self.x.copy()
        vector, set_index = self.vector, self.set
        consistent_vector, consistent_set = self.consistent_vector, self.consistent_set
        kind = "B" if self.boundary_pending else "D"
        self.boundary_pending = False
        retries = events = next_record = passes = 0
        after_diode = False
        accepted = fallback = None
        cut = None
        while True:
            passes += 1
            if passes > PASS_GUARD:
                cut = "guard"
                break
            segment = self.pass_(set_index, vector, x, t, u0, du)
            if fallback is None:
                fallback = segment

            # consistency check
            flips = self.inconsistent(segment)
            if flips:
                retries += 1
                self.counters["retries"] += 1
                if after_diode:
                    self.counters["diode_event_retries"] += 1
                if retries > self.retry_limit:
                    cut = "retry"
                    self.fault(2)
                    break
                flipped = vector ^ flips
                if flipped in self.valid:
                    vector, set_index = flipped, self.valid[flipped]
                else:
                    self.counters["invalid_vector"] += 1
                    self.fault(1)
                    vector, set_index = consistent_vector, consistent_set
                continue

            # accepted segment
            changed = vector ^ consistent_vector
            for k in range(12):
                if changed >> k & 1:
                    changes.append((t, k, vector >> k & 1, kind))
            consistent_vector, consistent_set = vector, set_index
            accepted = segment

            # detection
            record = records[next_record] if next_record < len(records) else None
            candidate = self.detect(segment, record)
            if candidate is None:
                break
            if events == EVENT_LIMIT:
                cut = "fourth"
                break

            # rollback and switch update
            tau, diode = candidate
            x = self.advance(segment, x, tau)
            t += tau
            retries = 0
            if diode is None:
                following = self.generator.apply_gates(vector, record[1])
                next_record += 1
                kind = "G"
                if record[2]:
                    self.counters["shoot_through"] += 1
                    self.fault(3)
                    continue
            else:
                if self.diode_hints:
                    following = self.generator.apply_diode(vector, diode)
                else:
                    following = vector ^ (1 << diode)
                kind = "D"
            if following not in self.valid:
                self.counters["invalid_vector"] += 1
                self.fault(1)
                continue
            events += 1
            after_diode = diode is not None
            self.counters["events"] += 1
            self.counters["gate_events" if diode is None else "diode_events"] += 1
            vector, set_index = following, self.valid[following]

        # finish from the last accepted segment
        source = accepted if accepted is not None else fallback
        rest = 1.0 - source.time
        self.x = self.advance(source, source.start, rest)
        self.out = source.out0 + source.dout * rest

        # a cut applies the window's last gate vector at the boundary
        vector, set_index = consistent_vector, consistent_set
        self.consistent_vector, self.consistent_set = vector, set_index
        if cut is not None:
            self.counters["cut_" + cut] += 1
            if records:
                last = records[-1]
                boundary = self.generator.apply_gates(vector, last[1])
                if last[2]:
                    self.counters["shoot_through"] += 1
                    self.fault(3)
                elif boundary not in self.valid:
                    self.counters["invalid_vector"] += 1
                    self.fault(1)
                elif boundary != vector:
                    vector, set_index = boundary, self.valid[boundary]
                    self.boundary_pending = True
        self.vector, self.set = vector, set_index
        self.counters["steps"] += 1
        return changes


def run(case, network_path, windows, parabolic, out, curvature="taylor", judge="forbidden", diode_hints=True):
    meta = json.loads((case / "meta.json").read_text())
    network = netlist.load(network_path, max(netlist.MAX_STATES, meta["shape"]["n"]))
    generator = coefgen.Generator(network, max(netlist.MAX_STATES, meta["shape"]["n"]), curvature)
    lane = FloatLane(generator, meta, parabolic, judge, diode_hints)
    records = sample_gates(read_gates(case / "gates.txt"), [tuple(leg) for leg in meta["legs"]], windows)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "events.txt", "w") as events, open(out / "trace.txt", "w") as trace:
        for window in range(windows):
            for t, k, state, kind in lane.step(window, records[window]):
                ticks = min(65535, round(t * 65536))
                events.write(f"{window} {ticks} {k} {state} {kind}\n")
            values = list(lane.x * lane.state_scale) + list(lane.out * lane.output_scale)
            trace.write(f"{window + 1} " + " ".join(f"{v:.12e}" for v in values) + "\n")
    with open(out / "counters.txt", "w") as handle:
        for name, value in lane.counters.items():
            handle.write(f"{name} {value}\n")
        handle.write(f"first_fault {lane.first_fault or 0}\n")
    return lane


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lane step algorithm in double precision")
    parser.add_argument("case", type=Path, help="case folder with meta.json and gates.txt")
    parser.add_argument("--network", type=Path, required=True, help="network description (YAML)")
    parser.add_argument("--windows", type=int, required=True)
    parser.add_argument("--rollback", choices=("parabolic", "linear"), default="parabolic")
    parser.add_argument("--curvature", choices=("taylor", "fit"), default="taylor",
                        help="curvature rows of the lane (taylor) or the least-squares parabola (fit)")
    parser.add_argument("--judge", choices=("forbidden", "either"), default="forbidden",
                        help="slope within the band only for a residue of the forbidden sign (lane), or for "
                             "either sign")
    parser.add_argument("--diode-hints", choices=("on", "off"), default="on",
                        help="apply the hint of a crossing diode (on) or flip the diode alone (off)")
    parser.add_argument("--out", type=Path, required=True, help="folder for events.txt, trace.txt, counters.txt")
    args = parser.parse_args(argv)
    started = time.time()
    try:
        lane = run(args.case, args.network, args.windows, args.rollback == "parabolic", args.out, args.curvature,
                   args.judge, args.diode_hints == "on")
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"float_lane: FAIL {error}", file=sys.stderr)
        return 2
    print(f"{args.case.name} ({args.rollback}, {args.curvature}, {args.judge}, diode hints {args.diode_hints}): "
          f"{args.windows} windows, "
          + ", ".join(f"{k} {v}" for k, v in lane.counters.items())
          + f", {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
