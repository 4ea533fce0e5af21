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
from coefgen import (ROLE_CEXT, ROLE_CHI, ROLE_CURV, ROLE_KOUT, ROLE_KROW, ROLE_OUT,  # noqa: E402
                     ROLE_STATE, CHANGE_GAIN)

SAMPLES_PER_WINDOW = 150
EVENT_LIMIT = 3
PASS_GUARD = 4096
STEP_TICKS = 65536
LSB = 2.0 ** -35
FIXED_ITEMS = ("state-coefficients", "state-operands", "monitor-rows", "output-rows", "storage", "time",
               "sources")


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
# Lane arithmetic
# ----------------------------------------------------------------------------
def sat36(value):
    return max(-2 ** 35, min(2 ** 35 - 1, value))


def round16(product):
    return (product + 2 ** 15) >> 16


def quantized(value):
    """Nearest Q1.35 integer, half up."""
    return math.floor(value / LSB + 0.5)


def signed18(word):
    return word - (1 << 18) if word & (1 << 17) else word


SINE_TABLE = [math.floor(math.ldexp(math.sin(math.pi / 2 * i / 4096), 27) + 0.5) for i in range(4097)]


def sine_value(phase):
    quadrant = phase >> 30
    a = phase & (2 ** 30 - 1)
    if quadrant & 1:
        a = 2 ** 30 - a
    i, f = a >> 18, a & (2 ** 18 - 1)
    low, high = SINE_TABLE[i], SINE_TABLE[min(i + 1, 4096)]
    value = low + (((high - low) * f + 2 ** 17) >> 18)
    return -value if quadrant >= 2 else value


def generator_source(register, window):
    """Source value of the scenario generator at a window start, in Q1.35 LSBs."""
    if register["mode"] == 1:
        return register["offset"]
    if register["mode"] != 2:
        return 0
    phase = (register["phase"] + window * register["frequency"]) % 2 ** 32
    return sat36(register["offset"] + ((register["amplitude"] * sine_value(phase) + 2 ** 26) >> 27))


class FixedRows:
    """Written coefficient words of one set, by role and index."""

    def __init__(self, generator, data):
        width = generator.network.width
        self.plain = {}
        self.fresh = {}
        words = {}
        for p, batch, role, index, shift in generator.placement[data.index]:
            base = (data.index * generator.batches + batch) * 32
            words[(role, index)] = (shift, [signed18(w) for w in generator.memory[p][base:base + width]])
        self.extended = {}
        for p, batch, role, index, shift in generator.placement[data.index]:
            base = (data.index * generator.batches + batch) * 32
            if role == ROLE_STATE and generator.memory[p][base + 31] & coefgen.EXTENSION_FLAG:
                start = base + coefgen.EXTENSION_COLUMN
                self.extended[index] = [signed18(w) for w in generator.memory[p + 1][start:start + width]]
        for (role, index), (shift, values) in words.items():
            if role in coefgen.PLAIN_ROLES:
                self.plain[(role, index)] = (shift, values)
            elif role == ROLE_CHI:
                self.fresh[index] = (shift, values, words[(ROLE_CEXT, index)][1])
        for index, extension in self.extended.items():
            self.fresh[("state", index)] = (self.plain[(ROLE_STATE, index)][0], self.plain[(ROLE_STATE, index)][1],
                                            extension)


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
    def __init__(self, generator, meta, parabolic=True, judge="forbidden", diode_hints=True, fixed=()):
        net = generator.network
        self.fixed = set(fixed)
        unknown = self.fixed - set(FIXED_ITEMS)
        if unknown:
            raise ValueError("unknown fixed-point item " + ", ".join(sorted(unknown)))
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
        self.fixed_rows = [FixedRows(generator, data) for data in generator.sets]
        self.state_scale = np.array([s.full_scale for s in net.states])
        self.output_scale = np.array([o.full_scale for o in net.outputs])
        self.registers = meta["sources"]
        self.x = np.array([s["initial"] for s in meta["states"]]) / self.state_scale
        if "storage" in self.fixed:
            self.x = np.array([s["initial_q"] for s in meta["states"]]) * LSB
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
        if "sources" in self.fixed:
            return np.array([generator_source(reg, window) for reg in self.registers]) * LSB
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

    def operands(self, x, t, u0, du):
        if "sources" not in self.fixed:
            return np.concatenate([x, u0 + du * t, du * CHANGE_GAIN])
        if "time" in self.fixed:
            ticks = round(t * STEP_TICKS)
            u = [sat36(quantized(a) + round16(quantized(b) * ticks)) * LSB for a, b in zip(u0, du)]
        else:
            u = [quantized(a + b * t) * LSB for a, b in zip(u0, du)]
        return np.concatenate([x, u, [sat36(quantized(b) * CHANGE_GAIN) * LSB for b in du]])

    def plain_row(self, fixed_rows, exact, key, operand, coefficients, operands):
        """One STATE, CURV, KROW, OUT or KOUT row, with its coefficients and operands as chosen."""
        shift, words = fixed_rows.plain[key]
        if key[0] == ROLE_STATE and key[1] in fixed_rows.extended and coefficients and operands:
            return self.fresh_row(fixed_rows, ("state", key[1]), operand)
        if coefficients and operands:
            hi = [max(-2 ** 17, min(2 ** 17 - 1, (quantized(v) + 2 ** 17) >> 18)) for v in operand]
            acc = sum(c * h for c, h in zip(words, hi))
            if shift <= 8:
                return sat36(acc << (8 - shift)) * LSB
            return sat36((acc + (1 << (shift - 9))) >> (shift - 8)) * LSB
        row = np.array(words) * 2.0 ** -(10 + shift) if coefficients else exact[key]
        if operands:
            operand = np.array([max(-2 ** 17, min(2 ** 17 - 1, math.floor(v * 2 ** 17 + 0.5))) * 2.0 ** -17
                                for v in operand])
        value = float(row @ operand)
        return quantized(value) * LSB if "storage" in self.fixed else value

    def fresh_row(self, fixed_rows, k, operand):
        shift, main, extension = fixed_rows.fresh[k]
        acc_hi = acc_lo = acc_ext = 0
        for c, e, v in zip(main, extension, operand):
            q = quantized(v)
            acc_hi += c * (q >> 18)
            acc_lo += c * ((q >> 1) & (2 ** 17 - 1))
            acc_ext += e * (q >> 18)
        z = acc_hi * 2 ** 17 + acc_lo + acc_ext * 2 ** 8
        return sat36((z + (1 << (8 + shift))) >> (9 + shift)) * LSB

    def pass_(self, set_index, vector, x, t, u0, du):
        rows = self.rows[set_index]
        operand = self.operands(x, t, u0, du)
        result = rows.matrix @ operand
        c = rows.cuts
        segment = Segment()
        segment.time, segment.start, segment.vector, segment.set = t, x.copy(), vector, set_index
        segment.dx, segment.ec = result[c[0]:c[1]], result[c[1]:c[2]]
        segment.y0, segment.dy = result[c[2]:c[3]], result[c[3]:c[4]]
        segment.out0, segment.dout = result[c[4]:c[5]], result[c[5]:c[6]]
        if not self.fixed - {"time", "sources"}:
            return segment

        # rows in the lane's arithmetic
        fixed_rows = self.fixed_rows[set_index]
        exact = self.generator.sets[set_index].row_values
        state = ("state-coefficients" in self.fixed, "state-operands" in self.fixed)
        if any(state) or "storage" in self.fixed:
            segment.dx = np.array([self.plain_row(fixed_rows, exact, (ROLE_STATE, i), operand, *state)
                                   for i in range(self.n)])
            segment.ec = np.array([self.plain_row(fixed_rows, exact, (ROLE_CURV, i), operand, *state)
                                   for i in range(self.n)])
        if "monitor-rows" in self.fixed:
            segment.y0 = np.array([self.fresh_row(fixed_rows, k, operand) for k in rows.live])
            segment.dy = np.array([self.plain_row(fixed_rows, exact, (ROLE_KROW, k), operand, True, True)
                                   for k in rows.live])
        if "output-rows" in self.fixed:
            segment.out0 = np.array([self.plain_row(fixed_rows, exact, (ROLE_OUT, o), operand, True, True)
                                     for o in range(self.outputs)])
            segment.dout = np.array([self.plain_row(fixed_rows, exact, (ROLE_KOUT, o), operand, True, True)
                                     for o in range(self.outputs)])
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

    def fraction(self, y0, dy):
        if "time" not in self.fixed:
            return abs(y0) / abs(dy)
        if "monitor-rows" in self.fixed:
            return min(STEP_TICKS - 1, abs(quantized(y0)) * STEP_TICKS // abs(quantized(dy))) / STEP_TICKS
        return min(STEP_TICKS - 1, math.floor(abs(y0) / abs(dy) * STEP_TICKS)) / STEP_TICKS

    def edge_time(self, sample):
        if "time" in self.fixed:
            return (sample * STEP_TICKS + 75) // SAMPLES_PER_WINDOW / STEP_TICKS
        return sample / SAMPLES_PER_WINDOW

    def detect(self, segment, record):
        best = None
        if record is not None:
            best = (max(0.0, self.edge_time(record[0]) - segment.time), None)
        for slot, k in enumerate(self.rows[segment.set].live):
            y0, dy = segment.y0[slot], segment.dy[slot]
            y1 = y0 + dy
            on = segment.vector >> k & 1
            if not ((y0 >= 0 and y1 < 0) if on else (y0 <= 0 and y1 > 0)):
                continue
            tau = self.fraction(y0, dy)
            if segment.time + tau >= 1.0:
                continue
            if best is None or tau < best[0]:
                best = (tau, k)
        return best

    def advance(self, segment, x, tau):
        if "storage" in self.fixed and "time" in self.fixed:
            ticks = round(tau * STEP_TICKS)
            weight = round16(ticks * (STEP_TICKS - ticks)) if self.parabolic else 0
            return np.array([sat36(quantized(a) + round16(quantized(d) * ticks) - round16(quantized(e) * weight))
                             for a, d, e in zip(x, segment.dx, segment.ec)]) * LSB
        x = x + segment.dx * tau
        if self.parabolic:
            x = x - segment.ec * tau * (1.0 - tau)
        if "storage" in self.fixed:
            x = np.array([sat36(quantized(a)) for a in x]) * LSB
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


def run(case, network_path, windows, parabolic, out, curvature="taylor", judge="forbidden", diode_hints=True,
        fixed=()):
    meta = json.loads((case / "meta.json").read_text())
    network = netlist.load(network_path, max(netlist.MAX_STATES, meta["shape"]["n"]))
    generator = coefgen.Generator(network, max(netlist.MAX_STATES, meta["shape"]["n"]), curvature,
                                  meta.get("state_rows", "plain"))
    lane = FloatLane(generator, meta, parabolic, judge, diode_hints, fixed)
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
    parser.add_argument("--fixed", default="",
                        help="comma-separated parts taken in the lane's fixed-point arithmetic: "
                             + ", ".join(FIXED_ITEMS) + ", or all")
    parser.add_argument("--out", type=Path, required=True, help="folder for events.txt, trace.txt, counters.txt")
    args = parser.parse_args(argv)
    fixed = [item for item in args.fixed.split(",") if item]
    if fixed == ["all"]:
        fixed = list(FIXED_ITEMS)
    started = time.time()
    try:
        lane = run(args.case, args.network, args.windows, args.rollback == "parabolic", args.out, args.curvature,
                   args.judge, args.diode_hints == "on", fixed)
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"float_lane: FAIL {error}", file=sys.stderr)
        return 2
    print(f"{args.case.name} ({args.rollback}, {args.curvature}, {args.judge}, diode hints {args.diode_hints}, "
          f"fixed {','.join(fixed) or 'none'}): "
          f"{args.windows} windows, "
          + ", ".join(f"{k} {v}" for k, v in lane.counters.items())
          + f", {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
