#!/usr/bin/env python3
# ============================================================================
# coefgen.py  Coefficient image generator for one solver lane
# ============================================================================

import argparse
import os
import json
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
from scipy.linalg import expm

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from netlist import STEP, NetlistError  # noqa: E402

MAX_SETS = 32
QUADS_PER_BATCH = 6
MULTIPLIERS = 24
MEMORY_WORDS = 1024
TABLE_ENTRIES = 4096
COEFFICIENT_MAX = 2 ** 17 - 1
LIVE_TOLERANCE = 1e-9
CLEAN_TOLERANCE = 1e-12

ROLE_UNUSED, ROLE_STATE, ROLE_KROW, ROLE_CHI, ROLE_CLO, ROLE_CEXT, ROLE_OUT, ROLE_KOUT, ROLE_CURV = range(9)
ROLE_NAMES = ["unused", "STATE", "KROW", "CHI", "CLO", "CEXT", "OUT", "KOUT", "CURV"]
STATE_ROWS = ("plain", "extended")

# extended state rows, which the lane RTL does not implement: the second pair of a STATE row in columns
# EXTENSION_COLUMN on, and a flag in the STATE descriptor
EXTENSION_COLUMN = 16
EXTENSION_FLAG = 1 << 4
PLAIN_ROLES = (ROLE_STATE, ROLE_KROW, ROLE_OUT, ROLE_KOUT, ROLE_CURV)

# the lane broadcasts du * 2**8, so du columns carry 2**-8
CHANGE_GAIN = 2 ** 8

DEFAULT_BAND = 2 ** 17
DEFAULT_RETRY_LIMIT = 3
DEFAULT_CYCLE_BUDGET = 80

# sparse rows of the revised lane: the broadcast holds a word for every column of x and u, so a row may have
# n + m terms; an indexed operand file would hold 8
SPARSE_TERMS = None
OPERAND_FILE_TERMS = 8
OPERAND_SOURCE = 13
OPERAND_CHANGE = 17
ACCURACY = 2.0 ** -21
DEFAULT_BIAS_INTERVAL = 10000
SPARSE_KINDS = ("slope", "monitor", "output")

# lane register offsets
SHAPE, BAND, SWITCH_INIT, DEVICE_KIND, GATE_MAP = 0x08, 0x0C, 0x10, 0x18, 0x1C
HINT, STATE, COEFF, TOPOLOGY = 0x40, 0x010000, 0x100000, 0x200000
SOURCE_STRIDE = 0x20
LEG_PAIRS = 0x80


# ----------------------------------------------------------------------------
# Fixed-point rows
# ----------------------------------------------------------------------------
def round_away(value):
    """Round half away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def plain_row(values):
    """STATE, KROW, OUT and KOUT rows: largest shift that keeps every coefficient in 18 bits."""
    for shift in range(31, -1, -1):
        coefficients = [round_away(a * 2.0 ** (10 + shift)) for a in values]
        if all(abs(c) <= COEFFICIENT_MAX for c in coefficients):
            return shift, coefficients
    raise NetlistError(f"coefficient {max(abs(a) for a in values):.6g} too large for an 18-bit row")


def fresh_row(values):
    """CHI, CLO and CEXT rows: main coefficient and 9-bit extension."""
    for shift in range(31, -1, -1):
        wide = [round_away(a * 2.0 ** (19 + shift)) for a in values]
        main = [(r + 256) >> 9 for r in wide]
        if all(abs(c) <= COEFFICIENT_MAX for c in main):
            extension = [r - 512 * c for r, c in zip(wide, main)]
            return shift, main, extension
    raise NetlistError(f"coefficient {max(abs(a) for a in values):.6g} too large for a monitor row")


def descriptor(role, index, shift):
    return (role << 14) | (index << 10) | (shift << 5)


def word18(value):
    return value & 0x3FFFF


# ----------------------------------------------------------------------------
# Sparse rows
# ----------------------------------------------------------------------------
def sat36(value):
    return max(-(2 ** 35), min(2 ** 35 - 1, value))


def plain_value(coefficients, shift, operands):
    """STATE, slope and output arithmetic on the rounded upper 18 bits of each operand."""
    upper = [max(-(2 ** 17), min(2 ** 17 - 1, (v + 2 ** 17) >> 18)) for v in operands]
    total = sum(c * u for c, u in zip(coefficients, upper))
    if shift <= 8:
        return sat36(total << (8 - shift))
    return sat36((total + 2 ** (shift - 9)) >> (shift - 8))


def fresh_value(main, extension, shift, operands):
    """Monitor and extended STATE arithmetic on the full 36-bit operands."""
    floor = [v >> 18 for v in operands]
    low = [(v >> 1) & (2 ** 17 - 1) for v in operands]
    total = (sum(c * f for c, f in zip(main, floor)) * 2 ** 17 + sum(c * x for c, x in zip(main, low))
             + sum(e * f for e, f in zip(extension, floor)) * 2 ** 8)
    return sat36((total + 2 ** (8 + shift)) >> (9 + shift))


def plain_bound(values, shift, coefficients, magnitudes):
    """Largest error of a plain row in result LSBs, for operands within the magnitudes (LSBs, below 2**35 - 2**17)."""
    error = sum(abs(c) * 2.0 ** (7 - shift) + abs(c * 2.0 ** -(10 + shift) - a) * v
                for a, c, v in zip(values, coefficients, magnitudes))
    return error + (0.5 if shift > 8 else 0.0)


def fresh_bound(values, shift, main, extension, magnitudes):
    """Largest error of a fresh row in result LSBs, for operands within the magnitudes (LSBs)."""
    error = 0.0
    for a, c, e, v in zip(values, main, extension, magnitudes):
        wide = 512 * c + e
        dropped = (512 * abs(c) + abs(e) * (2 ** 18 - 1)) * 2.0 ** -(19 + shift)
        error += abs(wide * 2.0 ** -(19 + shift) - a) * v + dropped
    return error + 0.5


def operand_number(column, n, m):
    """Operand index of a sparse term: x[i] at i, u[j] at 13 + j, du[j] at 17 + j."""
    if column < n:
        return column
    if column < n + m:
        return OPERAND_SOURCE + column - n
    return OPERAND_CHANGE + column - n - m


def operand_name(number):
    if number < OPERAND_SOURCE:
        return f"x{number}"
    if number < OPERAND_CHANGE:
        return f"u{number - OPERAND_SOURCE}"
    return f"du{number - OPERAND_CHANGE}"


@dataclass(frozen=True)
class Term:
    operand: int
    coefficient: int
    extension: int = 0


@dataclass
class SparseRow:
    kind: str
    index: int
    shift: int
    terms: tuple
    bound: float
    identity: int = -1

    @property
    def extended(self):
        return self.kind == "monitor"

    def key(self):
        return self.shift, self.terms

    def weight(self, term):
        """Real coefficient that a term stands for."""
        if self.extended:
            return (512 * term.coefficient + term.extension) * 2.0 ** -(19 + self.shift)
        return term.coefficient * 2.0 ** -(10 + self.shift)

    def evaluate(self, operands):
        """Lane result from the 36-bit operands, indexed by operand number."""
        values = [operands[t.operand] for t in self.terms]
        main = [t.coefficient for t in self.terms]
        if self.extended:
            return fresh_value(main, [t.extension for t in self.terms], self.shift, values)
        return plain_value(main, self.shift, values)


@dataclass
class StateRow:
    index: int
    shift: int
    coefficients: list
    extension: list
    bias: float
    bound: float

    @property
    def extended(self):
        return self.extension is not None

    def evaluate(self, operands):
        """Lane result from the 36-bit operand vector in column order."""
        if self.extended:
            return fresh_value(self.coefficients, self.extension, self.shift, operands)
        return plain_value(self.coefficients, self.shift, operands)


@dataclass
class RevisedSet:
    index: int
    mask: int
    live: list
    state: list
    slope: list
    monitor: dict
    output: list
    bias: dict

    def rows(self):
        return self.slope + [self.monitor[k] for k in sorted(self.monitor)] + self.output

    @property
    def bias_met(self):
        return all(value <= ACCURACY for value in self.bias.values())

    def words(self):
        """18-bit words: dense, STATE extension, sparse coefficients and monitor extensions."""
        width = len(self.state[0].coefficients) if self.state else 0
        dense = len(self.state) * width
        extension = sum(width for row in self.state if row.extended)
        terms = sum(len(row.terms) for row in self.rows())
        monitor = sum(len(row.terms) for row in self.monitor.values())
        return {"dense": dense, "state_extension": extension, "sparse": terms, "monitor_extension": monitor,
                "total": dense + extension + terms + monitor}


def power_sum(matrix, count):
    """Sum of matrix**k for k from 0 to count - 1, by doubling."""
    size = matrix.shape[0]
    block, power = np.eye(size), matrix.copy()
    result, offset = np.zeros((size, size)), np.eye(size)
    while count:
        if count & 1:
            result = result + offset @ block
            offset = offset @ power
        block = block + power @ block
        power = power @ power
        count >>= 1
    return result


# ----------------------------------------------------------------------------
# Discretization
# ----------------------------------------------------------------------------
def discretize(connection, n, m, h=STEP):
    """Phi, G0 and G1 over one step with sources linear in the step."""
    size = n + 2 * m
    augmented = np.zeros((size, size))
    augmented[:n, :n] = connection.A * h
    augmented[:n, n:n + m] = connection.B * h
    augmented[:n, n + m:] = connection.Bd
    augmented[n:n + m, n + m:] = np.eye(m)
    exponential = expm(augmented)
    transition = exponential[:n, :n]
    phi = transition @ connection.P
    g0 = transition @ connection.Pu + exponential[:n, n:n + m]
    g1 = exponential[:n, n + m:]
    return phi, g0, g1


def curvature(connection, phi, g0, g1, h=STEP):
    """Increment less h times the slope at the segment start, after the entry projection."""
    n = phi.shape[0]
    slope_x = connection.A @ connection.P * h
    slope_u = (connection.A @ connection.Pu + connection.B) * h
    return phi - np.eye(n) - slope_x, g0 - slope_u, g1 - connection.Bd


def fitted_curvature(connection, increment, h=STEP, points=48):
    """Curvature of the parabola through both ends that is nearest the exact path in least squares."""
    n = increment.shape[0]
    m = (increment.shape[1] - n) // 2
    size = n + 2 * m
    augmented = np.zeros((size, size))
    augmented[:n, :n] = connection.A * h
    augmented[:n, n:n + m] = connection.B * h
    augmented[:n, n + m:] = connection.Bd
    augmented[n:n + m, n + m:] = np.eye(m)
    entry = np.eye(size)
    entry[:n, :n] = connection.P
    entry[:n, n:n + m] = connection.Pu
    start = np.hstack([np.eye(n), np.zeros((n, 2 * m))])
    nodes, weights = np.polynomial.legendre.leggauss(points)
    nodes, weights = (nodes + 1.0) / 2.0, weights / 2.0
    moment = np.zeros((n, size))
    for sigma, weight in zip(nodes, weights):
        path = (expm(augmented * sigma) @ entry)[:n]
        moment += weight * sigma * (1.0 - sigma) * (path - start - increment * sigma)
    # the integral of (sigma (1 - sigma))**2 over one step is 1/30
    bend = -30.0 * moment
    return bend[:, :n], bend[:, n:n + m], bend[:, n + m:]


def clean(matrix, tolerance=CLEAN_TOLERANCE):
    result = np.array(matrix, dtype=float)
    result[np.abs(result) < tolerance] = 0.0
    return result


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------
@dataclass
class SetData:
    index: int
    mask: int
    phi: np.ndarray
    g0: np.ndarray
    g1: np.ndarray
    live: list
    dead: dict
    rows: list = field(default_factory=list)
    quads: list = field(default_factory=list)
    connection: object = None


class Generator:
    def __init__(self, network, states_max=netlist.MAX_STATES, curvature="taylor", state_rows="plain",
                 sparse_terms=SPARSE_TERMS):
        self.network = network
        self.sparse_terms = network.n + network.m if sparse_terms is None else sparse_terms
        self.curvature = curvature
        if state_rows not in STATE_ROWS:
            raise NetlistError(f"state rows must be one of {', '.join(STATE_ROWS)}")
        self.state_rows = state_rows
        self.states_max = states_max
        self.analyzer = netlist.Analyzer(network)
        lane = network.lane
        self.band = int(lane.get("band", DEFAULT_BAND))
        self.retry_limit = int(lane.get("retry_limit", DEFAULT_RETRY_LIMIT))
        self.cycle_budget = int(lane.get("cycle_budget", DEFAULT_CYCLE_BUDGET))
        self.bias_interval = int(lane.get("bias_interval", DEFAULT_BIAS_INTERVAL))
        self.revised = None
        if self.bias_interval < 1:
            raise NetlistError("bias_interval must be at least one step")
        if not 0 <= self.retry_limit <= 15 or not 0 <= self.cycle_budget <= 255:
            raise NetlistError("retry_limit or cycle_budget out of its register field")
        if not 0 <= self.band < 2 ** 32:
            raise NetlistError("band out of its register field")
        net = network
        self.column_scale = np.array([s.full_scale for s in net.states] + [s.full_scale for s in net.sources]
                                     + [s.full_scale / CHANGE_GAIN for s in net.sources])
        for source in net.sources:
            change = abs(source.amplitude) * 2 * math.pi * source.frequency * STEP
            if change * CHANGE_GAIN >= source.full_scale:
                raise NetlistError(f"source {source.name} changes by {change:.4g} in a step, more than "
                                   f"1/{CHANGE_GAIN} of its full scale")
        self._vectors()
        self._sets()
        self._layout()
        self._hints()
        self._hint_results()
        self._registers()

    # scaled quantity rows ---------------------------------------------------
    def monitor_scale(self, k, mask):
        switch = self.network.switches[k]
        closed = mask >> switch.position & 1
        return switch.current_full_scale if closed else switch.voltage_full_scale

    def scaled_quantity(self, quantity, scale):
        cx, cu, cd = quantity
        net = self.network
        sx = np.array([s.full_scale for s in net.states])
        su = np.array([s.full_scale for s in net.sources])
        return cx * sx / scale, cu * su / scale, cd * su / scale

    # valid vectors ----------------------------------------------------------
    def dead_sign(self, connection, k):
        cx, cu, cd = self.scaled_quantity(connection.monitor[k], self.monitor_scale(k, connection.mask))
        if np.max(np.abs(cd), initial=0.0) > LIVE_TOLERANCE:
            name = self.network.switches[k].name
            raise NetlistError(f"monitor of {name} follows a source derivative in connection "
                               f"{connection.mask:#x}: add a resistance in series")
        if np.max(np.abs(cx), initial=0.0) > LIVE_TOLERANCE:
            return None
        physical = connection.monitor[k][1]
        low, high = netlist.source_bounds(self.network, physical)
        scale = self.monitor_scale(k, connection.mask)
        tolerance = LIVE_TOLERANCE * scale
        if abs(low) <= tolerance and abs(high) <= tolerance:
            return "0"
        if low >= -tolerance:
            return "+"
        if high <= tolerance:
            return "-"
        return None

    def _vectors(self):
        net = self.network
        self.valid = {}
        self.rejected = {}
        self.dead_signs = {}
        diodes = net.diodes()
        for transistors in netlist.transistor_vectors(net):
            for diode_bits in netlist.diode_vectors(net):
                vector = transistors | diode_bits
                mask = self.analyzer.effective_mask(vector)
                connection = self.analyzer.analyze(mask)
                if not connection.valid:
                    self.rejected.setdefault(mask, connection.reason)
                    continue
                if mask not in self.dead_signs:
                    self.dead_signs[mask] = {k: self.dead_sign(connection, k) for k in diodes}
                signs = self.dead_signs[mask]
                consistent = True
                for k in diodes:
                    sign = signs[k]
                    if sign is None or sign == "0":
                        continue
                    on = vector >> k & 1
                    # an on diode whose position can carry no current sits at zero current
                    if on and not mask >> net.switches[k].position & 1:
                        continue
                    if (on and sign != "+") or (not on and sign != "-"):
                        consistent = False
                        break
                if consistent:
                    self.valid[vector] = mask
        if not self.valid:
            reasons = sorted(set(self.rejected.values()))
            raise NetlistError("no consistent switch vector: " + ", ".join(reasons))

    def _sets(self):
        net = self.network
        n, m = net.n, net.m
        masks = sorted(set(self.valid.values()))
        if len(masks) > MAX_SETS:
            raise NetlistError(f"{len(masks)} connections need coefficient sets, the lane holds {MAX_SETS}")
        self.set_of_mask = {mask: i for i, mask in enumerate(masks)}
        self.sets = []
        for index, mask in enumerate(masks):
            connection = self.analyzer.analyze(mask)
            phi, g0, g1 = discretize(connection, n, m)
            signs = self.dead_signs[mask]
            live = [k for k in net.diodes() if signs[k] is None]
            dead = {k: signs[k] for k in net.diodes() if signs[k] is not None}
            data = SetData(index, mask, phi, g0, g1, live, dead)
            increment = np.hstack([phi - np.eye(n), g0, g1])
            if self.curvature == "fit":
                bend = np.hstack(fitted_curvature(connection, increment))
            else:
                bend = np.hstack(curvature(connection, phi, g0, g1))
            data.connection = connection
            for i in range(n):
                data.rows.append((ROLE_STATE, i, self._scale_row(increment[i], net.states[i].full_scale)))
                data.rows.append((ROLE_CURV, i, self._scale_row(bend[i], net.states[i].full_scale)))
            for o, output in enumerate(net.outputs):
                fresh, change = self._quantity_rows(connection.output[o], increment, output.full_scale,
                                                    f"output {output.name}")
                data.rows.append((ROLE_OUT, o, fresh))
                data.rows.append((ROLE_KOUT, o, change))
            for k in live:
                scale = self.monitor_scale(k, mask)
                fresh, change = self._quantity_rows(connection.monitor[k], increment, scale,
                                                    f"monitor {net.switches[k].name}")
                data.rows.append((ROLE_KROW, k, change))
                data.rows.append((ROLE_CHI, k, fresh))
            self.sets.append(data)

    def _scale_row(self, physical, row_scale):
        return clean(physical * self.column_scale / row_scale)

    def _quantity_rows(self, quantity, increment, row_scale, what):
        cx, cu, cd = quantity
        m = self.network.m
        fs_u = np.array([s.full_scale for s in self.network.sources])
        if np.max(np.abs(cd * fs_u / row_scale), initial=0.0) > LIVE_TOLERANCE:
            raise NetlistError(f"{what} follows a source derivative: add a resistance in series")
        fresh = np.concatenate([cx, cu, np.zeros(m)])
        change = cx @ increment + np.concatenate([np.zeros(len(cx) + m), cu])
        return self._scale_row(fresh, row_scale), self._scale_row(change, row_scale)

    # placement --------------------------------------------------------------
    def _layout(self):
        net = self.network
        n, w = net.n, net.width
        self.quad_counts = []
        for data in self.sets:
            rows = {(role, index): values for role, index, values in data.rows}
            quads = []
            for first in range(0, n, 2):
                quad = [(ROLE_STATE, first), (ROLE_CURV, first)]
                quad += [(ROLE_STATE, first + 1), (ROLE_CURV, first + 1)] if first + 1 < n else [None, None]
                quads.append(quad)
            outputs = len(net.outputs)
            for first in range(0, outputs, 2):
                quad = [(ROLE_OUT, first), (ROLE_KOUT, first)]
                quad += [(ROLE_OUT, first + 1), (ROLE_KOUT, first + 1)] if first + 1 < outputs else [None, None]
                quads.append(quad)
            for k in data.live:
                quads.append([(ROLE_KROW, k), (ROLE_CHI, k), (ROLE_CLO, k), (ROLE_CEXT, k)])
            data.quads = quads
            data.row_values = rows
            self.quad_counts.append(len(quads))
        most = max(self.quad_counts)
        for batches in (1, 2, 4):
            if most <= batches * QUADS_PER_BATCH:
                break
        else:
            raise NetlistError(f"{most} quads, a lane has at most {4 * QUADS_PER_BATCH}")
        self.batches = batches
        capacity = MAX_SETS // batches
        if len(self.sets) > capacity:
            raise NetlistError(f"{len(self.sets)} sets at {batches} batches, the lane holds {capacity}")
        if w > (21 if self.states_max > netlist.MAX_STATES else 20) or w > 31:
            raise NetlistError(f"operand width {w} exceeds the lane's columns")
        if self.state_rows == "extended" and EXTENSION_COLUMN + w > 31:
            raise NetlistError(f"operand width {w} leaves no room for extended state rows")

        # coefficient memories
        words = len(self.sets) * batches * 32
        self.memory = [[0] * words for _ in range(MULTIPLIERS)]
        self.placement = []
        for data in self.sets:
            placed = []
            for quad_index, quad in enumerate(data.quads):
                batch, slot = divmod(quad_index, QUADS_PER_BATCH)
                base = (data.index * batches + batch) * 32
                if quad[0] and quad[0][0] == ROLE_KROW:
                    k = quad[0][1]
                    change = data.row_values[(ROLE_KROW, k)]
                    fresh = data.row_values[(ROLE_CHI, k)]
                    shift_change, change_words = plain_row(change)
                    shift_fresh, main, extension = fresh_row(fresh)
                    contents = [(ROLE_KROW, shift_change, change_words), (ROLE_CHI, shift_fresh, main),
                                (ROLE_CLO, shift_fresh, main), (ROLE_CEXT, shift_fresh, extension)]
                    for position, (role, shift, values) in enumerate(contents):
                        self._place(4 * slot + position, base, role, k, shift, values)
                        placed.append((4 * slot + position, batch, role, k, shift))
                    continue
                for position, entry in enumerate(quad):
                    if entry is None:
                        continue
                    role, index = entry
                    multiplier = 4 * slot + position
                    if role == ROLE_STATE and self.state_rows == "extended":
                        # main words on the floor and low operands, extension words in the CURV memory
                        shift, values, extension = fresh_row(data.row_values[entry])
                        self._place(multiplier, base, role, index, shift, values, EXTENSION_FLAG)
                        self._place_extension(multiplier, base, values)
                        self._place_extension(multiplier + 1, base, extension)
                    else:
                        shift, values = plain_row(data.row_values[entry])
                        self._place(multiplier, base, role, index, shift, values)
                    placed.append((multiplier, batch, role, index, shift))
            self.placement.append(placed)

    def _place(self, multiplier, base, role, index, shift, values, flags=0):
        memory = self.memory[multiplier]
        for column, value in enumerate(values):
            memory[base + column] = word18(value)
        memory[base + 31] = descriptor(role, index, shift) | flags

    def _place_extension(self, multiplier, base, values):
        memory = self.memory[multiplier]
        for column, value in enumerate(values):
            memory[base + EXTENSION_COLUMN + column] = word18(value)

    # revised lane rows ------------------------------------------------------
    def operand_magnitudes(self):
        """Largest operand of every column in LSBs: states at full scale, sources over their ranges."""
        net = self.network
        states = [2.0 ** 35 - 2.0 ** 17] * net.n
        sources, changes = [], []
        for source in net.sources:
            sources.append(max(abs(source.range[0]), abs(source.range[1])) / source.full_scale * 2.0 ** 35)
            change = abs(source.amplitude) * 2 * math.pi * source.frequency * STEP * CHANGE_GAIN
            changes.append(min(change / source.full_scale * 2.0 ** 35, 2.0 ** 35 - 2.0 ** 17))
        return np.array(states + sources + changes)

    def _sparse_row(self, data, kind, index, values, name):
        net = self.network
        n, m = net.n, net.m
        magnitudes = self.operand_magnitudes()
        if kind == "monitor":
            shift, main, extension = fresh_row(values)
            terms = tuple(Term(operand_number(j, n, m), c, e) for j, (c, e) in enumerate(zip(main, extension))
                          if c or e)
            bound = fresh_bound(values, shift, main, extension, magnitudes)
        else:
            shift, main = plain_row(values)
            terms = tuple(Term(operand_number(j, n, m), c) for j, c in enumerate(main) if c)
            bound = plain_bound(values, shift, main, magnitudes)
        if len(terms) > self.sparse_terms:
            raise NetlistError(f"set {data.index} (positions {data.mask:#x}): the {kind} row of {name} needs "
                               f"{len(terms)} terms, a sparse row holds at most {self.sparse_terms}")
        if kind == "monitor" and bound > ACCURACY * 2.0 ** 35:
            raise NetlistError(f"set {data.index} (positions {data.mask:#x}): the monitor row of {name} errs by up "
                               f"to {bound / 2.0 ** 35:.3g} of full scale, more than 2^-21")
        return SparseRow(kind, index, shift, terms, bound / 2.0 ** 35)

    def _state_rows(self, data):
        """Dense STATE rows, extended where the bias of their 18-bit words reaches a live monitor."""
        n = self.network.n
        magnitudes = self.operand_magnitudes() / 2.0 ** 35
        increment = np.array([data.row_values[(ROLE_STATE, i)] for i in range(n)])
        accumulated = power_sum(increment[:, :n] + np.eye(n), self.bias_interval)
        if data.live:
            observe = np.abs(np.array([data.row_values[(ROLE_CHI, k)][:n] for k in data.live]) @ accumulated)
        else:
            observe = np.zeros((0, n))

        # per-step bias of each row with the operands at their largest
        plain = [plain_row(list(increment[i])) for i in range(n)]
        fresh = [fresh_row(list(increment[i])) for i in range(n)]
        plain_bias = np.array([np.abs(np.array(words) * 2.0 ** -(10 + shift) - increment[i]) @ magnitudes
                               for i, (shift, words) in enumerate(plain)])
        fresh_bias = np.array([np.abs((512 * np.array(main) + np.array(extension)) * 2.0 ** -(19 + shift)
                                      - increment[i]) @ magnitudes
                               for i, (shift, main, extension) in enumerate(fresh)])

        # extend the rows of largest bias first until every live monitor is within the target
        own = np.max(observe * plain_bias[None, :], axis=0, initial=0.0)
        gain = own - np.max(observe * fresh_bias[None, :], axis=0, initial=0.0)
        extended = set()
        for i in sorted(range(n), key=lambda i: (-own[i], i)):
            bias = np.where([j in extended for j in range(n)], fresh_bias, plain_bias)
            if np.max(observe @ bias, initial=0.0) <= ACCURACY:
                break
            if gain[i] > 0:
                extended.add(i)
        bias = np.where([j in extended for j in range(n)], fresh_bias, plain_bias)
        left = {k: float(observe[position] @ bias) for position, k in enumerate(data.live)}

        rows = []
        for i in range(n):
            values = list(increment[i])
            if i in extended:
                shift, main, extension = fresh[i]
                bound = fresh_bound(values, shift, main, extension, magnitudes * 2.0 ** 35)
            else:
                (shift, main), extension = plain[i], None
                bound = plain_bound(values, shift, main, magnitudes * 2.0 ** 35)
            rows.append(StateRow(i, shift, main, extension, float(own[i]), bound / 2.0 ** 35))
        return rows, left

    def revised_sets(self):
        """Dense STATE rows and sparse slope, monitor and output rows of every set, made once."""
        if self.revised is None:
            self._revised()
        return self.revised

    def _revised(self):
        net = self.network
        n, m = net.n, net.m
        names = [s.name for s in net.switches]
        revised = []
        for data in self.sets:
            connection = data.connection
            slope = np.hstack([connection.A @ connection.P * STEP,
                               (connection.A @ connection.Pu + connection.B) * STEP, connection.Bd])
            state, left = self._state_rows(data)
            rows = RevisedSet(data.index, data.mask, list(data.live), state, [], {}, [], left)
            for i in range(n):
                values = list(self._scale_row(slope[i], net.states[i].full_scale))
                rows.slope.append(self._sparse_row(data, "slope", i, values, f"state {net.states[i].name}"))
            for k in data.live:
                values = list(data.row_values[(ROLE_CHI, k)])
                rows.monitor[k] = self._sparse_row(data, "monitor", k, values, f"diode {names[k]}")
            for o, output in enumerate(net.outputs):
                values = list(data.row_values[(ROLE_OUT, o)])
                rows.output.append(self._sparse_row(data, "output", o, values, f"output {output.name}"))
            revised.append(rows)

        # row identities: equal exactly where the written rows are equal
        self.identities = {}
        for rows in revised:
            for row in rows.rows():
                if row.kind == "slope":
                    continue
                known = self.identities.setdefault((row.kind, row.index), [])
                if row.key() not in known:
                    known.append(row.key())
                row.identity = known.index(row.key())
        self.revised = revised

    def sparse_report(self):
        """Term counts, extended rows and words per set, over every set."""
        sets = self.revised_sets()
        report = {"sets": len(sets), "n": self.network.n, "w": self.network.width}
        for kind in SPARSE_KINDS:
            rows = [row for data in sets for row in data.rows() if row.kind == kind]
            report[f"{kind}_rows_max"] = max((sum(r.kind == kind for r in data.rows()) for data in sets), default=0)
            report[f"{kind}_terms_max"] = max((len(r.terms) for r in rows), default=0)
            report[f"{kind}_terms_total"] = sum(len(r.terms) for r in rows)
        report["extended_state_rows"] = sum(row.extended for data in sets for row in data.state)
        report["sets_with_extension"] = sum(any(row.extended for row in data.state) for data in sets)
        report["sets_above_bias_target"] = [data.index for data in sets if not data.bias_met]
        words = [data.words() for data in sets]
        report["words_max"] = max((w["total"] for w in words), default=0)
        report["words_total"] = sum(w["total"] for w in words)
        report["identities_max"] = max((len(keys) for keys in self.identities.values()), default=0)
        return report

    def sparse_dump_lines(self):
        net = self.network
        sets = self.revised_sets()
        switches = [s.name for s in net.switches]
        lines = [f"# {net.name} rows of the revised lane, generated by tools/coefgen.py",
                 f"# n {net.n} m {net.m} w {net.width} sets {len(sets)} bias interval {self.bias_interval} steps",
                 "# operands x0-x12, u0-u3 at 13-16, du0-du3 at 17-20; terms as operand:coefficient, and"
                 " operand:main/extension on monitor rows"]
        for data in sets:
            positions = " ".join(str(p) for p in range(len(net.positions)) if data.mask >> p & 1) or "none"
            live = " ".join(switches[k] for k in data.live) or "none"
            lines.append("")
            lines.append(f"set {data.index:2d}  positions {positions}  live {live}")
            for row in data.state:
                form = "extended" if row.extended else "plain"
                words = " ".join(f"{c:7d}" for c in row.coefficients)
                lines.append(f"  state   {row.index:2d} {net.states[row.index].name:10s} sh {row.shift:2d}  {form:8s}"
                             f"  bias {row.bias:9.3e}  bound {row.bound:9.3e}  {words}")
                if row.extended:
                    lines.append(f"  {'':52s}extension {' '.join(f'{e:7d}' for e in row.extension)}")
            for row in data.rows():
                if row.kind == "slope":
                    name = net.states[row.index].name
                elif row.kind == "monitor":
                    name = switches[row.index]
                else:
                    name = net.outputs[row.index].name
                if row.extended:
                    terms = " ".join(f"{operand_name(t.operand)}:{t.coefficient}/{t.extension}" for t in row.terms)
                else:
                    terms = " ".join(f"{operand_name(t.operand)}:{t.coefficient}" for t in row.terms)
                identity = "  " if row.identity < 0 else f"{row.identity:2d}"
                lines.append(f"  {row.kind:7s} {row.index:2d} {name:10s} sh {row.shift:2d}  id {identity}"
                             f"  terms {len(row.terms)}  bound {row.bound:9.3e}  {terms}")
            for k, value in sorted(data.bias.items()):
                state = "" if value <= ACCURACY else "  above 2^-21"
                lines.append(f"  bias on {switches[k]:10s} {value:9.3e}{state}")
            words = data.words()
            lines.append("  words   " + "  ".join(f"{key} {value}" for key, value in words.items()))
        lines.append("")
        lines.append("# " + " ".join(f"{key} {value}" for key, value in self.sparse_report().items()))
        return lines


    # hints ------------------------------------------------------------------
    def _hints(self):
        """Commutation partners of every transistor through voltage sources and capacitors."""
        net = self.network
        parent = {node: node for node in net.nodes}

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        stiff = [s.nodes for s in net.sources if s.kind == "voltage"]
        stiff += [s.terminals for s in net.storage if s.kind == "capacitor"]
        for a, b in stiff:
            parent[find(a)] = find(b)
        self.hints = {}
        for t in net.transistors():
            drain, source = net.switches[t].nodes
            position = net.switches[t].position
            own = None
            partners = 0
            for k in net.diodes():
                diode = net.switches[k]
                anode, cathode = diode.nodes
                if diode.position == position:
                    if own is None and anode == source and cathode == drain:
                        own = k
                    continue
                if find(anode) == find(drain) and find(cathode) == find(source):
                    partners |= 1 << k
            self.hints[t] = {"on": partners, "off": partners, "own_diode": own}
        self._diode_hints()

    def conducts(self, vector, k):
        """Whether the position of switch k can carry current in the connection of vector."""
        return bool(self.analyzer.effective_mask(vector) >> self.network.switches[k].position & 1)

    def _diode_hints(self):
        """Series partners and paralleled dice of every diode, kept only where the table allows them."""
        net = self.network
        diodes = net.diodes()
        self.diode_mask_dropped = {}
        for d in diodes:
            switch = net.switches[d]
            twins = sum(1 << k for k in diodes if k != d and net.switches[k].position == switch.position
                        and net.switches[k].nodes == switch.nodes)
            group = (1 << d) | twins
            others = [k for k in diodes if net.switches[k].position != switch.position]
            on_needed, on_wrong, off_needed, off_wrong = 0, 0, 0, 0
            for vector in self.valid:
                if vector & group == 0:
                    # turn-on: a partner is needed where the diode alone would carry no current
                    raised = vector | group
                    if raised not in self.valid:
                        continue
                    alone = self.conducts(raised, d)
                    for e in others:
                        if vector >> e & 1:
                            continue
                        joined = raised | 1 << e
                        if not alone and joined in self.valid and self.conducts(joined, d):
                            on_needed |= 1 << e
                        else:
                            on_wrong |= 1 << e
                elif vector & group == group:
                    # turn-off: a partner goes with it when it is left without a current path
                    lowered = vector & ~group
                    if lowered not in self.valid:
                        continue
                    for e in others:
                        if not vector >> e & 1 or not self.conducts(vector, e):
                            continue
                        if self.conducts(lowered, e):
                            off_wrong |= 1 << e
                        else:
                            off_needed |= 1 << e
            candidates = {"on": twins | (on_needed & ~on_wrong), "off": twins | (off_needed & ~off_wrong)}
            hint = {"on": 0, "off": 0, "own_diode": None}
            for kind in ("on", "off"):
                hint[kind] = self._safe_mask(d, kind, candidates[kind])
                self.diode_mask_dropped[(d, kind)] = candidates[kind] & ~hint[kind]
            self.hints[d] = hint

    def _safe_mask(self, d, kind, candidates):
        """Largest part of the candidates that never turns a listed diode flip into an unlisted one."""
        bits = [k for k in range(netlist.MAX_SWITCHES) if candidates >> k & 1]
        subsets = sorted(range(1 << len(bits)), key=lambda s: (-bin(s).count("1"), s))
        for subset in subsets:
            mask = sum(1 << bits[i] for i in range(len(bits)) if subset >> i & 1)
            masks = {d: {"on": 0, "off": 0, kind: mask}}
            if not diode_flip_faults(self.valid, [d], masks):
                return mask
        return 0

    def apply_gates(self, vector, gate_vector):
        """Switch vector after a gate record, turn-off masks before turn-on masks."""
        net = self.network
        target = transistor_pattern(net, gate_vector)
        transistors = sum(1 << t for t in net.transistors())
        result = (vector & ~transistors) | target
        turned_off = vector & ~result & transistors
        turned_on = result & ~vector & transistors
        for t in net.transistors():
            own = self.hints[t]["own_diode"]
            if turned_off >> t & 1 and (own is None or not vector >> own & 1):
                result |= self.hints[t]["on"]
        for t in net.transistors():
            if turned_on >> t & 1:
                result &= ~self.hints[t]["off"]
        return result

    def apply_diode(self, vector, d):
        """Switch vector after a crossing of diode d."""
        return diode_flip(vector, d, self.hints[d])

    def _hint_results(self):
        """Valid vectors and gate vectors whose hinted result is not in the table."""
        net = self.network
        twins = [(a, b) for a, first in enumerate(net.switches) for b, second in enumerate(net.switches)
                 if a < b and first.position == second.position and first.nodes == second.nodes]

        def together(vector):
            return all((vector >> a & 1) == (vector >> b & 1) for a, b in twins)

        legal = [g for g in range(1 << netlist.MAX_GATES)
                 if not any(g >> a & 1 and g >> b & 1 for a, b in net.legs)
                 and not any(g >> i & 1 for i in range(netlist.MAX_GATES) if net.gates[i] is None)]
        self.hint_invalid = []
        self.hint_invalid_apart = 0
        for vector in sorted(self.valid):
            for gate_vector in legal:
                result = self.apply_gates(vector, gate_vector)
                if result in self.valid:
                    continue
                # paralleled dice that switch apart are counted on their own
                if together(vector) and together(transistor_pattern(net, gate_vector)):
                    self.hint_invalid.append((vector, gate_vector, result))
                else:
                    self.hint_invalid_apart += 1
        self.diode_flip_invalid = diode_flip_faults(self.valid, self.network.diodes(), self.hints)

    def dead_diodes(self):
        """Diodes without monitor rows, per position mask of a set."""
        return {data.mask: set(data.dead) for data in self.sets}

    def hint_word(self, k):
        hint = self.hints[k]
        word = hint["on"] | (hint["off"] << 12)
        if hint["own_diode"] is not None:
            word |= (hint["own_diode"] << 24) | (1 << 28)
        return word

    # registers --------------------------------------------------------------
    def _registers(self):
        net = self.network
        self.source_registers = []
        for source in net.sources:
            scale = 2.0 ** 35 / source.full_scale
            mode = 2 if source.amplitude != 0.0 else 1
            self.source_registers.append({
                "mode": mode,
                "offset": round_away(source.offset * scale),
                "amplitude": round_away(source.amplitude * scale) if mode == 2 else 0,
                "phase": round_away(source.phase / 360.0 * 2.0 ** 32) % 2 ** 32,
                "frequency": round_away(source.frequency * STEP * 2.0 ** 32) % 2 ** 32,
            })
        self.initial_states = [round_away(s.initial / s.full_scale * 2.0 ** 35) for s in net.states]

    # ------------------------------------------------------------------------
    def batch_code(self):
        return {1: 0, 2: 1, 4: 2}[self.batches]

    def monitor_quads(self):
        """Largest number of monitor quads in one batch of any set."""
        most = 0
        for placed in self.placement:
            per_batch = {}
            for p, batch, role, index, shift in placed:
                if role == ROLE_KROW:
                    per_batch[batch] = per_batch.get(batch, 0) + 1
            most = max([most] + list(per_batch.values()))
        return most

    def shape_word(self):
        net = self.network
        return (net.n | (net.m << 4) | (net.width << 8) | (self.batch_code() << 14)
                | (self.retry_limit << 16) | (self.monitor_quads() << 20) | (self.cycle_budget << 24))

    def leg_pairs_word(self):
        word = 0
        for p, (a, b) in enumerate(self.network.legs):
            word |= (a & 7) << (8 * p) | (b & 7) << (8 * p + 4)
        return word

    def device_kind_word(self):
        word = 0
        for k, switch in enumerate(self.network.switches):
            word |= (1 if switch.kind == "transistor" else 2) << (2 * k)
        return word

    def gate_map_word(self):
        word = 0
        for g, target in enumerate(self.network.gates):
            word |= (15 if target is None else target) << (4 * g)
        return word

    def image_lines(self, switch_init):
        net = self.network
        lines = [f"# {net.name} coefficient image, generated by tools/coefgen.py",
                 f"# n {net.n} m {net.m} w {net.width} batches {self.batches} sets {len(self.sets)}"]

        def lane(offset, data):
            lines.append(f"lane {offset:06x} {data & 0xFFFFFFFF:08x}")

        def source(offset, data):
            lines.append(f"source {offset:06x} {data & 0xFFFFFFFF:08x}")

        lane(SHAPE, self.shape_word())
        lane(BAND, self.band)
        lane(DEVICE_KIND, self.device_kind_word())
        lane(GATE_MAP, self.gate_map_word())
        for k in range(netlist.MAX_SWITCHES):
            lane(HINT + 4 * k, self.hint_word(k) if k in self.hints else 0)
        lane(SWITCH_INIT, switch_init)
        for i, value in enumerate(self.initial_states):
            raw = value & (2 ** 36 - 1)
            lane(STATE + 8 * i, raw & 0xFFFFFFFF)
            lane(STATE + 8 * i + 4, raw >> 32)
        for j in range(netlist.MAX_SOURCES):
            reg = self.source_registers[j] if j < net.m else {"mode": 0, "offset": 0, "amplitude": 0,
                                                               "phase": 0, "frequency": 0}
            base = j * SOURCE_STRIDE
            offset = reg["offset"] & (2 ** 36 - 1)
            amplitude = reg["amplitude"] & (2 ** 36 - 1)
            source(base + 0x00, reg["mode"])
            source(base + 0x04, offset & 0xFFFFFFFF)
            source(base + 0x08, offset >> 32)
            source(base + 0x0C, amplitude & 0xFFFFFFFF)
            source(base + 0x10, amplitude >> 32)
            source(base + 0x14, reg["phase"])
            source(base + 0x18, reg["frequency"])
        source(LEG_PAIRS, self.leg_pairs_word())
        for vector in range(TABLE_ENTRIES):
            mask = self.valid.get(vector)
            lane(TOPOLOGY + 4 * vector, 0 if mask is None else 0x20 | self.set_of_mask[mask])
        for p in range(MULTIPLIERS):
            for address, word in enumerate(self.memory[p]):
                lane(COEFF + (p * MEMORY_WORDS + address) * 4, word)
        return lines

    def report(self):
        net = self.network
        live = [len(data.live) for data in self.sets]
        return {
            "n": net.n, "m": net.m, "w": net.width,
            "live_monitors_max": max(live), "quads_max": max(self.quad_counts),
            "monitor_quads": self.monitor_quads(),
            "batches": self.batches, "sets": len(self.sets), "set_capacity": MAX_SETS // self.batches,
            "valid_vectors": len(self.valid),
        }

    def meta(self, switch_init):
        net = self.network
        full_scale = {}
        for s in net.states:
            full_scale[s.name] = s.full_scale
        for s in net.sources:
            full_scale[s.name] = s.full_scale
        for o in net.outputs:
            full_scale[o.name] = o.full_scale
        for k in net.diodes():
            full_scale[net.switches[k].name] = {"voltage": net.switches[k].voltage_full_scale,
                                                "current": net.switches[k].current_full_scale}
        sets = []
        for data in self.sets:
            sets.append({
                "set": data.index,
                "closed_positions": [p for p in range(len(net.positions)) if data.mask >> p & 1],
                "live": data.live,
                "dead": {str(k): sign for k, sign in data.dead.items()},
                "quads": len(data.quads),
                "rows": [{"multiplier": p, "batch": b, "role": ROLE_NAMES[r], "index": i, "shift": s}
                         for p, b, r, i, s in self.placement[data.index]],
            })
        meta = {
            "network": net.name,
            "generator": "tools/coefgen.py",
            "step_s": STEP,
            "shape": {"n": net.n, "m": net.m, "w": net.width, "batches": self.batches,
                      "batch_code": self.batch_code(), "sets": len(self.sets),
                      "monitor_quads": self.monitor_quads()},
            "report": self.report(),
            "band": self.band,
            "retry_limit": self.retry_limit,
            "cycle_budget": self.cycle_budget,
            "switch_init": switch_init,
            "states": [{"name": s.name, "kind": s.kind, "full_scale": s.full_scale, "initial": s.initial,
                        "initial_q": q} for s, q in zip(net.states, self.initial_states)],
            "sources": [dict({"name": s.name, "kind": s.kind, "full_scale": s.full_scale,
                              "range": list(s.range)}, **reg)
                        for s, reg in zip(net.sources, self.source_registers)],
            "monitors": [{"index": k, "name": net.switches[k].name,
                          "voltage_full_scale": net.switches[k].voltage_full_scale,
                          "current_full_scale": net.switches[k].current_full_scale} for k in net.diodes()],
            "outputs": [{"name": o.name, "full_scale": o.full_scale} for o in net.outputs],
            "switches": [{"name": s.name, "kind": s.kind, "position": s.position, "nodes": list(s.nodes)}
                         for s in net.switches],
            "positions": [list(p) for p in net.positions],
            "gate_map": [15 if g is None else g for g in net.gates],
            "legs": [list(leg) for leg in net.legs],
            "leg_pairs": self.leg_pairs_word(),
            "hints": {str(k): h for k, h in sorted(self.hints.items())},
            "full_scale": full_scale,
            "valid_vectors": {str(v): self.set_of_mask[mask] for v, mask in sorted(self.valid.items())},
            "sets": sets,
            "removed_states": [{"name": s.name, "kind": s.kind,
                                "states": [float(v) + 0.0 for v in net.expand_x[i]],
                                "sources": [float(v) + 0.0 for v in net.expand_u[i]]}
                               for i, s in enumerate(net.storage) if s not in net.states],
            "rejected_connections": {f"{mask:#x}": reason for mask, reason in sorted(self.rejected.items())},
            "checks": self.checks(),
        }
        # written for the extended form only, so the metadata of the lane's own form stays as it was
        if self.state_rows != "plain":
            meta["state_rows"] = self.state_rows
        return meta

    def checks(self):
        """Re-reads the placed words and compares them with the float rows."""
        worst_plain = 0.0
        worst_fresh = 0.0
        for data in self.sets:
            for p, batch, role, index, shift in self.placement[data.index]:
                base = (data.index * self.batches + batch) * 32
                words = self.memory[p][base:base + self.network.width]
                values = [w - (1 << 18) if w & (1 << 17) else w for w in words]
                extended = role == ROLE_STATE and self.memory[p][base + 31] & EXTENSION_FLAG
                if role in PLAIN_ROLES and not extended:
                    target = data.row_values[(role, index)]
                    error = np.max(np.abs(np.array(values) / 2.0 ** (10 + shift) - target), initial=0.0)
                    worst_plain = max(worst_plain, error * 2.0 ** (10 + shift))
                elif role == ROLE_CEXT or extended:
                    target = data.row_values[(ROLE_CHI if role == ROLE_CEXT else ROLE_STATE, index)]
                    if extended:
                        mains = values
                        start = base + EXTENSION_COLUMN
                        values = [w - (1 << 18) if w & (1 << 17) else w
                                  for w in self.memory[p + 1][start:start + self.network.width]]
                    else:
                        mains = self.memory[p - 2][base:base + self.network.width]
                        mains = [w - (1 << 18) if w & (1 << 17) else w for w in mains]
                    combined = np.array(mains) * 512 + np.array(values)
                    error = np.max(np.abs(combined / 2.0 ** (19 + shift) - target), initial=0.0)
                    worst_fresh = max(worst_fresh, error * 2.0 ** (19 + shift))
        return {"plain_rounding_lsb_max": worst_plain, "fresh_rounding_lsb_max": worst_fresh,
                "source_derivative_terms": "none", "hinted_vectors_not_listed": len(self.hint_invalid),
                "hinted_vectors_not_listed_dice_apart": self.hint_invalid_apart,
                "hinted_vectors_not_listed_examples": [f"{v:03x} gates {g:02x} -> {r:03x}"
                                                       for v, g, r in self.hint_invalid[:8]],
                "diode_flips_not_listed": len(self.diode_flip_invalid),
                "diode_flips_not_listed_examples": [f"{v:03x} diode {d} -> {r:03x}"
                                                    for v, d, r in self.diode_flip_invalid[:8]]}


# ----------------------------------------------------------------------------
# Lean lane: cost function
# ----------------------------------------------------------------------------
# stage costs of the schedule model (ScheduleCosts), with the lean lane's header size
@dataclass(frozen=True)
class LeanCosts:
    pairs: int = 12
    row_latency: int = 6
    shifters: int = 4
    fresh_combine: int = 1
    judge: int = 2
    test_latency: int = 4
    pick: int = 1
    divide: int = 4
    lookup: int = 3
    rollback_weight: int = 2
    rollback_tail: int = 4
    source_lead: int = 3
    carry_latency: int = 3
    difference: int = 1
    window: int = 89
    token: int = 11
    event_limit: int = 3
    header_words: int = 5
    memory_words: int = 1024
    max_sets: int = 32


@dataclass(frozen=True)
class LeanShape:
    states: int
    sources: int
    live: int
    outputs: int
    extended: int = 0
    slope: bool = False


def ceil_div(a, b):
    return -(-a // b)


def lean_layout(shape, costs=LeanCosts()):
    """Rounds of a set: dense rows, extension words, slope rows and fresh rows in the slots left, then rounds."""
    slots = costs.pairs
    n, m, d = shape.states, shape.sources, shape.live
    dense_change = n + d <= slots
    dense_rows = n + (d if dense_change else 0)
    dense_rounds = max(1, ceil_div(dense_rows + shape.extended, slots))
    free = dense_rounds * slots - dense_rows - shape.extended
    slope_rows = n if shape.slope else 0
    slope_first = min(slope_rows, free)
    free -= slope_first
    fresh_first = min(d, free // 3)
    slope_left = slope_rows - slope_first
    slope_rounds = ceil_div(slope_left, slots)
    leftover = slope_rounds * slots - slope_left
    fresh_slope = min(d - fresh_first, leftover // 3)
    fresh_rounds = ceil_div(d - fresh_first - fresh_slope, slots // 3)
    change_rounds = 0 if dense_change else 1
    dense_cycles = ceil_div(n + 2 * m, 2)
    round_cycles = ceil_div(n + m, 2)
    words = (costs.header_words + dense_rounds * dense_cycles
             + (change_rounds + slope_rounds + fresh_rounds + 1) * round_cycles)
    return {"dense_change": dense_change, "dense_rows": dense_rows, "dense_rounds": dense_rounds,
            "extension_round": dense_rounds > ceil_div(dense_rows, slots),
            "slope_first": slope_first, "slope_rounds": slope_rounds, "fresh_first": fresh_first,
            "fresh_slope": fresh_slope, "fresh_rounds": fresh_rounds, "change_rounds": change_rounds,
            "scrub_rows": (slots - shape.outputs) // 3, "dense_cycles": dense_cycles,
            "round_cycles": round_cycles, "words": words}


class LeanTimeline:
    """Closed-form schedule of one step: rounds issue in order on the array, each waits for its operands."""

    def __init__(self, shape, costs=LeanCosts()):
        self.shape = shape
        self.costs = costs
        self.layout = lean_layout(shape, costs)
        self.rollback_cycles = 3 if shape.slope else 2
        self.rollback_latency = (costs.rollback_weight if shape.slope else 1) + costs.rollback_tail

    def row_ready(self, last, before, rows):
        return last + self.costs.row_latency + ceil_div(before + rows, self.costs.shifters) - 1

    def _pass(self, start, fresh, carried_ready, first, at_start):
        shape, costs, rows = self.shape, self.costs, self.layout
        n, m, d = shape.states, shape.sources, shape.live
        combine = costs.fresh_combine if shape.extended else 0
        issue = max(start, self.pointer)
        dense_last = issue + rows["dense_rounds"] * rows["dense_cycles"] - 1
        self.pointer = dense_last + 1
        state_rows = n if rows["dense_rounds"] == 1 else min(n, costs.pairs)
        dx_first = dense_last + costs.row_latency + combine
        dx_all = self.row_ready(dense_last, 0, state_rows) + combine
        before = n if rows["dense_rounds"] == 1 else 0
        dy = 0
        if rows["dense_change"]:
            dy = self.row_ready(dense_last, before, d)
            before += d
        fresh_first_ready = self.row_ready(dense_last, before, rows["fresh_first"]) + costs.fresh_combine
        before += rows["fresh_first"]
        slope_ready = self.row_ready(dense_last, before, rows["slope_first"]) if rows["slope_first"] else 0

        in_first = min(fresh, rows["fresh_first"])
        in_slope = min(fresh - in_first, rows["fresh_slope"])
        fresh_rounds = ceil_div(fresh - in_first - in_slope, costs.pairs // 3)
        y0 = carried_ready
        if in_first:
            y0 = max(y0, fresh_first_ready)

        def issue_round(ready):
            first_cycle = max(ready, self.pointer)
            self.pointer = first_cycle + rows["round_cycles"]
            return self.pointer - 1

        slope_left = (n if shape.slope else 0) - rows["slope_first"]
        slope_done = []
        if in_slope:
            last = issue_round(issue)
            count = slope_left - (rows["slope_rounds"] - 1) * costs.pairs
            slope_ready = max(slope_ready, self.row_ready(last, 0, count))
            y0 = max(y0, self.row_ready(last, count, in_slope) + costs.fresh_combine)
            slope_done.append(rows["slope_rounds"])
        for _ in range(fresh_rounds):
            last = issue_round(issue)
            y0 = max(y0, self.row_ready(last, 0, costs.pairs // 3) + costs.fresh_combine)
        if rows["change_rounds"]:
            last = issue_round(dx_first - m // 2)
            dy = self.row_ready(last, 0, d)
        for index in range(1, rows["slope_rounds"] + 1):
            if index in slope_done:
                continue
            last = issue_round(issue)
            count = min(costs.pairs, slope_left - (index - 1) * costs.pairs)
            slope_ready = max(slope_ready, self.row_ready(last, 0, count))
        ec = max(slope_ready, dx_all) + costs.difference
        judged = max(dy, y0)
        decision = max(judged + costs.judge, judged + costs.test_latency)
        if first:
            decision = max(decision, costs.token)
        rollback_ready = ec if shape.slope else dx_all
        return {"issue": issue, "dx_all": dx_all, "dy": dy, "y0": y0, "judge": judged + costs.judge,
                "decision": decision, "rollback_ready": rollback_ready,
                "finish_ready": dx_all if at_start else rollback_ready}

    def _rollback(self, ready):
        first_cycle = max(ready, self.pointer)
        self.pointer = first_cycle + self.rollback_cycles
        return first_cycle

    def step(self, events=(), first_fresh=0):
        """Publish cycle of a step with the listed events, each (kind, changed monitors), without a cut."""
        shape, costs = self.shape, self.costs
        d, m = shape.live, shape.sources
        self.pointer = 1
        current = self._pass(1, min(first_fresh, d), 0, True, True)
        for kind, changed in events:
            changed = d if shape.slope else min(changed, d)
            if kind == "gate":
                # speculated on the record time, issued as soon as the rows allow
                first_cycle = self._rollback(current["rollback_ready"])
                set_ready = first_cycle
            else:
                tau = current["judge"] + costs.pick + costs.divide
                first_cycle = self._rollback(max(tau, current["rollback_ready"]))
                set_ready = current["judge"] + costs.pick + costs.lookup
            x_ready = first_cycle + self.rollback_latency
            u_ready = first_cycle + costs.source_lead
            carried_ready = 0
            if d - changed > 0:
                self.pointer += ceil_div(2 * (d - changed), 2 * costs.pairs)
                carried_ready = self.pointer - 1 + costs.carry_latency
            start = max(set_ready, u_ready, x_ready - m)
            current = self._pass(start, changed, carried_ready, False, False)
        first_cycle = self._rollback(current["finish_ready"])
        x_end = first_cycle + self.rollback_latency
        output_first = max(self.pointer, x_end - m // 2)
        output_last = output_first + self.layout["round_cycles"] - 1
        self.pointer = output_last + 1
        outputs = self.row_ready(output_last, 0, shape.outputs)
        return max(current["decision"] + 1, outputs)

    def capacity(self, kind, changed, first_fresh=0):
        """Events of one kind that a step resolves within the window, and the publish cycle of one event."""
        one = self.step([(kind, changed)], first_fresh)
        events = 0
        for count in range(1, self.costs.event_limit + 1):
            if self.step([(kind, changed)] * count, first_fresh) > self.costs.window:
                break
            events = count
        return events, one


# ----------------------------------------------------------------------------
# Lean lane: rows and coefficient image
# ----------------------------------------------------------------------------
(LEAN_UNUSED, LEAN_STATE, LEAN_EXTENSION, LEAN_CHANGE, LEAN_SLOPE, LEAN_FRESH, LEAN_FRESH_LOW, LEAN_FRESH_EXT,
 LEAN_OUTPUT) = range(9)
LEAN_ROLE_NAMES = ["unused", "STATE", "EXTENSION", "CHANGE", "SLOPE", "FRESH", "FRESH_LOW", "FRESH_EXT", "OUTPUT"]
ROUND_DENSE, ROUND_EXTENSION, ROUND_CHANGE, ROUND_SLOPE, ROUND_FRESH, ROUND_OUTPUT = range(6)
ROUND_NAMES = ["dense", "extension", "change", "slope", "fresh", "output"]
OPTIONAL_KINDS = ("extension", "slope", "scrub")
EVENT_KINDS = ("gate", "diode")
REFRESH_MAX = 63
GAIN_MAX = 15
PUBLISH_NONE = 255


def low_word_row(values):
    """STATE row with a low word per column: main word and low word share the shift of the plain row."""
    for shift in range(31, -1, -1):
        wide = [round_away(a * 2.0 ** (27 + shift)) for a in values]
        main = [(r + 2 ** 16) >> 17 for r in wide]
        if all(abs(c) <= COEFFICIENT_MAX for c in main):
            return shift, main, [r - (c << 17) for r, c in zip(wide, main)]
    raise NetlistError(f"coefficient {max(abs(a) for a in values):.6g} too large for an 18-bit row")


def low_word_value(main, low, shift, operands):
    """Extended STATE arithmetic: main and low word on the rounded upper 18 bits of each operand."""
    upper = [max(-(2 ** 17), min(2 ** 17 - 1, (v + 2 ** 17) >> 18)) for v in operands]
    total = sum(c * u for c, u in zip(main, upper)) * 2 ** 17 + sum(e * u for e, u in zip(low, upper))
    return sat36((total + 2 ** (shift + 8)) >> (shift + 9))


def round_columns(kind, n, m):
    """Round column of each generator column (x, u, du order), None where the round has no such column."""
    columns = []
    for j in range(n + 2 * m):
        if j < n:
            columns.append({ROUND_DENSE: 2 * m + j, ROUND_EXTENSION: 2 * m + j, ROUND_CHANGE: m + j}.get(kind, m + j))
        elif j < n + m:
            columns.append(None if kind == ROUND_CHANGE else j - n)
        else:
            columns.append(m + j - n - m if kind in (ROUND_DENSE, ROUND_EXTENSION, ROUND_CHANGE) else None)
    return columns


@dataclass
class LeanRow:
    role: int
    index: int
    shift: int
    words: list
    identity: int = 0


@dataclass
class LeanSet:
    index: int
    mask: int
    live: list
    gain: int
    refresh: dict
    drift: dict
    identity: dict
    changes: dict
    needed: dict
    bounds: dict
    choice: dict = field(default_factory=dict)
    figures: dict = field(default_factory=dict)
    rounds: list = field(default_factory=list)
    home: dict = field(default_factory=dict)
    scrubbed: list = field(default_factory=list)
    words: int = 0

    def left_out(self):
        return [kind for kind in OPTIONAL_KINDS if self.needed[kind] and not self.choice[kind]]

    def carried(self):
        return [kind for kind in OPTIONAL_KINDS if self.needed[kind] and self.choice[kind]]


class LeanImage:
    """Coefficient image of the lean lane for one generator's network."""

    def __init__(self, generator, costs=LeanCosts()):
        self.generator = generator
        self.costs = costs
        network = generator.network
        self.n, self.m = network.n, network.m
        if self.n > costs.pairs:
            raise NetlistError(f"{self.n} states: the lean image is written for at most {costs.pairs}")
        self.outputs = len(network.outputs)
        self.interval = generator.bias_interval
        self.revised = generator.revised_sets()
        self._transitions()
        self.sets = [self._choose(self._rows(data, revised)) for data, revised in zip(generator.sets, self.revised)]
        self.stride = max(s.words for s in self.sets)
        self.sets_held = min(costs.max_sets, costs.memory_words // self.stride)
        if len(self.sets) > self.sets_held:
            raise NetlistError(f"{len(self.sets)} sets of up to {self.stride} words, the lean store holds "
                               f"{self.sets_held}")
        self._memory()

    # events into each set ---------------------------------------------------
    def _changed(self, before, after):
        """Monitors that the pass after an event forms fresh: live in the new set and not carried."""
        old, new = self.revised[before], self.revised[after]
        return [k for k in new.monitor if k not in old.monitor or old.monitor[k].identity != new.monitor[k].identity]

    def _transitions(self):
        generator = self.generator
        net = generator.network
        legal = [g for g in range(1 << netlist.MAX_GATES)
                 if not any(g >> a & 1 and g >> b & 1 for a, b in net.legs)
                 and not any(g >> i & 1 for i in range(netlist.MAX_GATES) if net.gates[i] is None)]
        count = len(generator.sets)
        self.changes = [{kind: [] for kind in EVENT_KINDS} for _ in range(count)]
        self.frequency = [dict() for _ in range(count)]
        seen = set()
        for vector, mask in sorted(generator.valid.items()):
            before = generator.set_of_mask[mask]
            results = [("gate", generator.apply_gates(vector, g)) for g in legal]
            results += [("diode", generator.apply_diode(vector, k)) for k in generator.sets[before].live]
            for kind, result in results:
                if result == vector or result not in generator.valid:
                    continue
                after = generator.set_of_mask[generator.valid[result]]
                if (kind, before, after) in seen:
                    continue
                seen.add((kind, before, after))
                changed = self._changed(before, after)
                self.changes[after][kind].append(len(changed))
                for k in changed:
                    self.frequency[after][k] = self.frequency[after].get(k, 0) + 1

    # rows of one set ----------------------------------------------------------
    def _rows(self, data, revised):
        generator, net = self.generator, self.generator.network
        n, m = self.n, self.m
        magnitudes = generator.operand_magnitudes()
        increment = np.array([data.row_values[(ROLE_STATE, i)] for i in range(n)])

        # extension words: the rows whose coefficient bias reaches a live monitor over the interval
        plain = [plain_row(list(increment[i])) for i in range(n)]
        low = [low_word_row(list(increment[i])) for i in range(n)]
        scale = magnitudes / 2.0 ** 35
        plain_bias = np.array([np.abs(np.array(c) * 2.0 ** -(10 + s) - increment[i]) @ scale
                               for i, (s, c) in enumerate(plain)])
        low_bias = np.array([np.abs((np.array(c) * 2.0 ** 17 + np.array(e)) * 2.0 ** -(27 + s) - increment[i]) @ scale
                             for i, (s, c, e) in enumerate(low)])
        if data.live:
            accumulated = power_sum(increment[:, :n] + np.eye(n), self.interval)
            observe = np.abs(np.array([data.row_values[(ROLE_CHI, k)][:n] for k in data.live]) @ accumulated)
        else:
            observe = np.zeros((0, n))
        own = np.max(observe * plain_bias[None, :], axis=0, initial=0.0)
        gain = own - np.max(observe * low_bias[None, :], axis=0, initial=0.0)
        extended = []
        for i in sorted(range(n), key=lambda i: (-own[i], i)):
            bias = np.where([j in extended for j in range(n)], low_bias, plain_bias)
            if np.max(observe @ bias, initial=0.0) <= ACCURACY:
                break
            if gain[i] > 0:
                extended.append(i)
        extended.sort()
        bias_plain = float(np.max(observe @ plain_bias, initial=0.0))
        bias_extended = float(np.max(observe @ np.where([j in extended for j in range(n)], low_bias, plain_bias),
                                     initial=0.0))

        # dx gain of the change rows, the largest for which no dx leaves the full scale
        largest = float(np.max(np.abs(increment) @ scale, initial=0.0))
        gain_k = GAIN_MAX
        while gain_k > 0 and largest * 2.0 ** gain_k > 1.0 - 2.0 ** -17:
            gain_k -= 1

        # monitor change rows and their carried drift a segment
        dense_change = n + len(data.live) <= self.costs.pairs
        change, drift, refresh = {}, {}, {}
        for k in data.live:
            fresh = np.array(data.row_values[(ROLE_CHI, k)])
            if dense_change:
                values = list(data.row_values[(ROLE_KROW, k)])
                bound_magnitudes = magnitudes
            else:
                values = list(fresh[:n] * 2.0 ** -gain_k) + [0.0] * m + list(fresh[n:n + m] / CHANGE_GAIN)
                dx = min(2.0 ** 35 - 2.0 ** 17, largest * 2.0 ** (35 + gain_k))
                bound_magnitudes = np.concatenate([[dx] * n, magnitudes[n:]])
            shift, words = plain_row(values)
            change[k] = (shift, words)
            drift[k] = float(plain_bound(values, shift, words, bound_magnitudes)) / 2.0 ** 35 + 2.0 ** -36
            refresh[k] = min(REFRESH_MAX, int(ACCURACY // drift[k]))

        # the linear rollback against the curvature form, g = f (1 - f) <= 1/4
        curvature = max(((0.25 * np.abs(np.array(data.row_values[(ROLE_CURV, i)])) @ scale), i) for i in range(n))

        needed = {"extension": bool(extended), "slope": bool(curvature[0] > 0.0), "scrub": bool(data.live)}
        bounds = {"extension": bias_plain, "extension_after": bias_extended,
                  "slope": float(curvature[0]), "slope_state": net.states[curvature[1]].name,
                  "scrub": float(max(drift.values(), default=0.0)) * self.interval}
        changes = {kind: (min(values), max(values)) if values else None
                   for kind, values in self.changes[data.index].items()}
        lean = LeanSet(data.index, data.mask, list(data.live), gain_k, refresh, drift,
                       {k: row.identity for k, row in revised.monitor.items()}, changes, needed, bounds)
        lean.state_plain, lean.state_low, lean.extended_rows = plain, low, extended
        lean.change_rows = change
        lean.dense_change = dense_change
        return lean

    # choice of optional rows -----------------------------------------------
    def shape(self, lean, choice):
        return LeanShape(self.n, self.m, len(lean.live), self.outputs,
                         len(lean.extended_rows) if choice["extension"] else 0, choice["slope"])

    def first_fresh(self, lean, choice):
        """Fresh rows of the first pass: the scrub of monitors that the output round has no slot for."""
        layout = lean_layout(self.shape(lean, choice), self.costs)
        rest = len(lean.live) - layout["scrub_rows"]
        if not choice["scrub"] or rest <= 0:
            return 0
        return min(rest, layout["fresh_first"] + layout["fresh_slope"] + self.costs.pairs // 3)

    def figures(self, lean, choice):
        timeline = LeanTimeline(self.shape(lean, choice), self.costs)
        first = self.first_fresh(lean, choice)
        result = {"idle": timeline.step([], first), "words": timeline.layout["words"]}
        for kind in EVENT_KINDS:
            if lean.changes[kind] is None:
                result[kind] = None
                continue
            events, one = timeline.capacity(kind, lean.changes[kind][1], first)
            cheapest = timeline.step([(kind, lean.changes[kind][0])], first)
            result[kind] = {"events": events, "one": one, "cheapest": cheapest}
        return result

    def _choose(self, lean):
        window = self.costs.window
        choice = {kind: False for kind in OPTIONAL_KINDS}
        base = self.figures(lean, choice)
        where = f"set {lean.index} (positions {lean.mask:#x})"
        if base["idle"] > window:
            raise NetlistError(f"{where}: a step without events needs {base['idle']} cycles, the window is {window}")
        kinds = [kind for kind in EVENT_KINDS if base[kind] is not None]
        if kinds and min(base[kind]["cheapest"] for kind in kinds) > window:
            kind = min(kinds, key=lambda kind: base[kind]["cheapest"])
            raise NetlistError(f"{where}: one {kind} event needs {base[kind]['cheapest']} cycles, "
                               f"the window is {window}")

        # each kind is kept only where no event kind loses an event by it
        for kind in OPTIONAL_KINDS:
            if not lean.needed[kind]:
                continue
            trial = dict(choice, **{kind: True})
            figures = self.figures(lean, trial)
            if figures["idle"] <= window and all(figures[k]["events"] >= base[k]["events"] for k in kinds):
                choice = trial
        lean.choice = choice
        lean.figures = self.figures(lean, choice)
        lean.words = lean.figures["words"]
        self._place(lean)
        return lean

    # rounds and slots -------------------------------------------------------
    def _place(self, lean):
        generator, net = self.generator, self.generator.network
        n, m = self.n, self.m
        revised = self.revised[lean.index]
        data = generator.sets[lean.index]
        layout = lean_layout(self.shape(lean, lean.choice), self.costs)
        pairs = self.costs.pairs
        extended = lean.extended_rows if lean.choice["extension"] else []

        def row(role, index, shift, values, identity=0):
            return LeanRow(role, index, shift, list(values), identity)

        dense_items = []
        for i in range(n):
            if i in extended:
                shift, main, low = lean.state_low[i]
                dense_items.append(row(LEAN_STATE, i, shift, main))
            else:
                shift, words = lean.state_plain[i]
                dense_items.append(row(LEAN_STATE, i, shift, words))
        if lean.dense_change:
            for k in lean.live:
                shift, words = lean.change_rows[k]
                dense_items.append(row(LEAN_CHANGE, k, shift, words))
        for i in extended:
            shift, main, low = lean.state_low[i]
            dense_items.append(row(LEAN_EXTENSION, i, shift, low))

        slope = []
        if lean.choice["slope"]:
            for srow in revised.slope:
                words = [0] * (n + 2 * m)
                for term in srow.terms:
                    words[self._column(term.operand)] = term.coefficient
                slope.append(row(LEAN_SLOPE, srow.index, srow.shift, words))

        # monitors that change most often take the earliest fresh slots
        frequency = self.frequency[lean.index]
        order = sorted(lean.live, key=lambda k: (-frequency.get(k, 0), k))
        fresh = {k: self._fresh_rows(revised.monitor[k]) for k in lean.live}

        rounds = []
        for number in range(layout["dense_rounds"]):
            kind = ROUND_DENSE if number == 0 else ROUND_EXTENSION
            rounds.append((kind, dense_items[number * pairs:(number + 1) * pairs]))
        last = rounds[-1][1]
        last.extend(slope[:layout["slope_first"]])
        queue = list(order)
        for _ in range(layout["fresh_first"]):
            lean.home[queue[0]] = len(rounds) - 1
            last.extend(fresh[queue.pop(0)])
        if layout["change_rounds"]:
            rounds.append((ROUND_CHANGE, [row(LEAN_CHANGE, k, *lean.change_rows[k]) for k in lean.live]))
        if layout["slope_rounds"]:
            items = slope[layout["slope_first"]:]
            for _ in range(layout["fresh_slope"]):
                lean.home[queue[0]] = len(rounds)
                items.extend(fresh[queue.pop(0)])
            rounds.append((ROUND_SLOPE, items))
        while queue:
            items = []
            for _ in range(min(pairs // 3, len(queue))):
                lean.home[queue[0]] = len(rounds)
                items.extend(fresh[queue.pop(0)])
            rounds.append((ROUND_FRESH, items))
        items = [row(LEAN_OUTPUT, o, *plain_row(list(data.row_values[(ROLE_OUT, o)]))) for o in range(self.outputs)]
        by_need = sorted(lean.live, key=lambda k: (lean.refresh[k], k))
        lean.scrubbed = sorted(by_need[:layout["scrub_rows"]])
        for k in lean.scrubbed:
            items.extend(fresh[k])
        rounds.append((ROUND_OUTPUT, items))
        for kind, items in rounds:
            if len(items) > pairs:
                raise NetlistError(f"set {lean.index}: the {ROUND_NAMES[kind]} round holds {len(items)} rows")
        lean.rounds = rounds

    def _column(self, operand):
        """Generator column (x, u, du order) of a sparse term's operand number."""
        if operand < OPERAND_SOURCE:
            return operand
        if operand < OPERAND_CHANGE:
            return self.n + operand - OPERAND_SOURCE
        return self.n + self.m + operand - OPERAND_CHANGE

    def _fresh_rows(self, monitor):
        width = self.n + 2 * self.m
        main, extension = [0] * width, [0] * width
        for term in monitor.terms:
            main[self._column(term.operand)] = term.coefficient
            extension[self._column(term.operand)] = term.extension
        return [LeanRow(LEAN_FRESH, monitor.index, monitor.shift, main, monitor.identity),
                LeanRow(LEAN_FRESH_LOW, monitor.index, monitor.shift, main, monitor.identity),
                LeanRow(LEAN_FRESH_EXT, monitor.index, monitor.shift, extension, monitor.identity)]

    # memories -----------------------------------------------------------------
    def round_length(self, kind):
        columns = self.n + 2 * self.m if kind in (ROUND_DENSE, ROUND_EXTENSION) else self.n + self.m
        return ceil_div(columns, 2)

    def _memory(self):
        words = self.stride * len(self.sets)
        self.memory = [[0] * words for _ in range(MULTIPLIERS)]
        for lean in self.sets:
            base = lean.index * self.stride
            for word, memory, value in self.header_words(lean):
                self.memory[memory][base + word] = value
            offset = base + self.costs.header_words
            for kind, items in lean.rounds:
                columns = round_columns(kind, self.n, self.m)
                for pair, item in enumerate(items):
                    for column, value in enumerate(item.words):
                        target = columns[column]
                        if target is None:
                            if value:
                                raise NetlistError(f"set {lean.index}: a {LEAN_ROLE_NAMES[item.role]} row has a "
                                                   f"term that the {ROUND_NAMES[kind]} round does not broadcast")
                            continue
                        self.memory[2 * pair + target % 2][offset + target // 2] = word18(value)
                offset += self.round_length(kind)

    def header_words(self, lean):
        """(header word, memory, value) of a set."""
        program = sum(1 for kind, _ in lean.rounds if kind in (ROUND_DENSE, ROUND_EXTENSION))
        kinds = [kind for kind, _ in lean.rounds]
        program |= (ROUND_EXTENSION in kinds) << 2 | (ROUND_CHANGE in kinds) << 3 | (ROUND_SLOPE in kinds) << 4
        program |= kinds.count(ROUND_FRESH) << 5
        program |= sum(lean.choice[kind] << (7 + bit) for bit, kind in enumerate(OPTIONAL_KINDS))
        program |= lean.gain << 10
        figures = lean.figures
        capacity = figures["idle"]
        for bit, kind in enumerate(EVENT_KINDS):
            if figures[kind] is not None:
                capacity |= figures[kind]["events"] << (7 + 2 * bit) | 1 << (11 + bit)
        result = [(0, 0, program), (0, 1, lean.words), (0, 2, self.stride), (0, 3, capacity)]
        for bit, kind in enumerate(EVENT_KINDS):
            one = PUBLISH_NONE if figures[kind] is None else min(PUBLISH_NONE - 1, figures[kind]["one"])
            result.append((0, 4 + bit, one))
        for k in lean.live:
            word = 1 << 17 | lean.identity[k] << 12 | lean.refresh[k] << 6 | lean.home[k] << 3
            result.append((0, 6 + k, word))
        for number, (kind, items) in enumerate(lean.rounds):
            for pair, item in enumerate(items):
                value = item.role << 14 | item.index << 10 | item.shift << 5
                if item.role in (LEAN_FRESH, LEAN_FRESH_LOW, LEAN_FRESH_EXT):
                    value |= item.identity
                result.append((1 + number // 2, 2 * pair + number % 2, value))
        return result

    # report -------------------------------------------------------------------
    def report_line(self, lean):
        net = self.generator.network
        positions = " ".join(str(p) for p in range(len(net.positions)) if lean.mask >> p & 1) or "none"
        figures = lean.figures
        parts = [f"set {lean.index:2d}", f"positions {positions}", f"words {lean.words}", f"gain {lean.gain}",
                 f"idle {figures['idle']}"]
        for kind in EVENT_KINDS:
            if figures[kind] is not None:
                parts.append(f"{kind} {figures[kind]['events']} ({figures[kind]['one']})")
        parts.append("carries " + (" ".join(lean.carried()) or "none"))
        left = []
        for kind in lean.left_out():
            if kind == "extension":
                left.append(f"extension (bias {lean.bounds['extension']:.3g} over {self.interval} steps)")
            elif kind == "slope":
                left.append(f"slope (rollback error {lean.bounds['slope']:.3g} on {lean.bounds['slope_state']})")
            else:
                left.append(f"scrub (drift {lean.bounds['scrub']:.3g} over {self.interval} steps)")
        parts.append("leaves out " + (", ".join(left) or "none"))
        return "  ".join(parts)

    def report_lines(self):
        net = self.generator.network
        lines = [f"# {net.name} lean lane image, generated by tools/coefgen.py",
                 f"# n {self.n} m {self.m} sets {len(self.sets)} stride {self.stride} sets held {self.sets_held} "
                 f"window {self.costs.window} interval {self.interval} steps",
                 "# error bounds in full-scale units; gate and diode give the events a step resolves and, in "
                 "parentheses, the publish cycle of one event"]
        return lines + [self.report_line(lean) for lean in self.sets]

    def image_lines(self):
        net = self.generator.network
        lines = [f"# {net.name} lean lane coefficient image, generated by tools/coefgen.py",
                 f"# n {self.n} m {self.m} sets {len(self.sets)} stride {self.stride}"]
        for p in range(MULTIPLIERS):
            for address, word in enumerate(self.memory[p]):
                lines.append(f"lane {COEFF + (p * MEMORY_WORDS + address) * 4:06x} {word:08x}")
        return lines

    def meta(self):
        net = self.generator.network
        return {"network": net.name, "generator": "tools/coefgen.py", "stride": self.stride,
                "sets_held": self.sets_held, "window": self.costs.window, "interval": self.interval,
                "sets": [{"set": lean.index, "mask": lean.mask, "words": lean.words, "gain": lean.gain,
                          "choice": lean.choice, "needed": lean.needed, "bounds": lean.bounds,
                          "figures": lean.figures, "changes": lean.changes, "scrubbed": lean.scrubbed,
                          "refresh": {str(k): v for k, v in lean.refresh.items()},
                          "rounds": [ROUND_NAMES[kind] for kind, _ in lean.rounds]} for lean in self.sets]}


def decode_lean_header(memory, base, header_words=5):
    """Fields of a set header read back from the 24 coefficient memories."""
    def word(index, p):
        return memory[p][base + index]

    program = word(0, 0)
    rounds = (program & 3) + (program >> 3 & 1) + (program >> 4 & 1) + (program >> 5 & 3) + 1
    capacity = word(0, 3)
    header = {
        "dense_rounds": program & 3, "extension_round": bool(program >> 2 & 1),
        "change_round": bool(program >> 3 & 1), "slope_round": bool(program >> 4 & 1),
        "fresh_rounds": program >> 5 & 3,
        "choice": {kind: bool(program >> (7 + bit) & 1) for bit, kind in enumerate(OPTIONAL_KINDS)},
        "gain": program >> 10 & 15, "words": word(0, 1) & 0x3FF, "stride": word(0, 2) & 0x3FF,
        "idle": capacity & 0x7F, "events": {}, "one": {}, "monitors": {}, "descriptors": []}
    for bit, kind in enumerate(EVENT_KINDS):
        possible = capacity >> (11 + bit) & 1
        header["events"][kind] = capacity >> (7 + 2 * bit) & 3 if possible else None
        one = word(0, 4 + bit)
        header["one"][kind] = None if one == PUBLISH_NONE else one
    for k in range(netlist.MAX_SWITCHES):
        value = word(0, 6 + k)
        if value >> 17 & 1:
            header["monitors"][k] = {"identity": value >> 12 & 31, "refresh": value >> 6 & 63,
                                     "round": value >> 3 & 7}
    for number in range(rounds):
        pairs = []
        for q in range(MULTIPLIERS // 2):
            value = word(1 + number // 2, 2 * q + number % 2)
            pairs.append((value >> 14 & 15, value >> 10 & 15, value >> 5 & 31, value & 31))
        header["descriptors"].append(pairs)
    return header


# ----------------------------------------------------------------------------
# Diode hints
# ----------------------------------------------------------------------------
def diode_flip(vector, d, hint):
    if vector >> d & 1:
        return vector & ~(1 << d) & ~hint["off"]
    return vector | (1 << d) | hint["on"]


def diode_flip_faults(valid, diodes, hints):
    """Valid vectors and diodes whose own flip is listed but whose hinted flip is not."""
    faults = []
    for vector in sorted(valid):
        for d in diodes:
            if vector ^ (1 << d) not in valid:
                continue
            result = diode_flip(vector, d, hints[d])
            if result not in valid:
                faults.append((vector, d, result))
    return faults


# ----------------------------------------------------------------------------
# Initial switch vector
# ----------------------------------------------------------------------------
def transistor_pattern(network, gate_vector):
    vector = 0
    for g, target in enumerate(network.gates):
        if target is not None and gate_vector >> g & 1:
            vector |= 1 << target
    return vector


def initial_vector(generator, gate_vector):
    import reference
    net = generator.network
    x0 = np.array([s.initial for s in net.states])
    model = reference.Plant(net, generator.analyzer, generator.source_registers, set(generator.valid),
                            generator.dead_diodes())
    return model.settle(transistor_pattern(net, gate_vector), x0, 0.0)


def write_case(network_path, out_dir, gate_vector=0, states_max=netlist.MAX_STATES, state_rows="plain"):
    network = netlist.load(network_path, states_max)
    generator = Generator(network, states_max, state_rows=state_rows)
    switch_init = initial_vector(generator, gate_vector)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "image.txt").write_text("\n".join(generator.image_lines(switch_init)) + "\n")
    (out / "meta.json").write_text(json.dumps(generator.meta(switch_init), indent=1) + "\n")
    return generator


def sparse_dump(case, states_max, sparse_terms=SPARSE_TERMS):
    """Text dump of the revised lane's rows of one case name, folder or network file."""
    path = Path(case)
    if not path.exists():
        path = Path(__file__).resolve().parent.parent / "tests" / "cases" / case
    if path.is_dir():
        path = path / "network.yaml"
    if not path.exists():
        print(f"coefgen: no case or network {case}", file=sys.stderr)
        return 1
    try:
        generator = Generator(netlist.load(path, states_max), states_max, sparse_terms=sparse_terms)
        lines = generator.sparse_dump_lines()
    except NetlistError as error:
        print(f"coefgen: {path}: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


def lean_report(case, states_max):
    """Report lines of the lean lane's image for a case name, folder or network file."""
    path = Path(case)
    if not path.exists():
        path = Path(__file__).resolve().parent.parent / "tests" / "cases" / case
    if path.is_dir():
        path = path / "network.yaml"
    if not path.exists():
        print(f"coefgen: no case or network {case}", file=sys.stderr)
        return 1
    try:
        image = LeanImage(Generator(netlist.load(path, states_max), states_max))
    except NetlistError as error:
        print(f"coefgen: {path}: {error}", file=sys.stderr)
        return 1
    print("\n".join(image.report_lines()))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Coefficient image generator")
    parser.add_argument("network", nargs="?", help="network description (YAML)")
    parser.add_argument("--out", help="output folder for image.txt and meta.json")
    parser.add_argument("--initial-gates", default="00", help="gate vector at t = 0, hex")
    parser.add_argument("--states-max", type=int, default=netlist.MAX_STATES, choices=(12, 13))
    parser.add_argument("--state-rows", choices=STATE_ROWS, default="plain",
                        help="state rows of 18-bit coefficients (plain), or in the three-product form of the "
                             "fresh monitor rows with a second pair of words in columns 16 on (extended), which "
                             "the lane RTL does not implement")
    parser.add_argument("--sparse-dump", metavar="CASE",
                        help="print the rows of the revised lane for a case name, case folder or network file")
    parser.add_argument("--sparse-terms", type=int, default=SPARSE_TERMS,
                        help="terms a sparse row may hold, n + m on the broadcast unless given (8 for an operand "
                             "file)")
    parser.add_argument("--lean", action="store_true",
                        help="also write the lean lane's image (lean_image.txt, lean.json) and print its report")
    parser.add_argument("--lean-report", metavar="CASE",
                        help="print the lean lane's choice of optional rows for a case name, folder or network file")
    args = parser.parse_args(argv)
    if args.lean_report:
        return lean_report(args.lean_report, args.states_max)
    if args.sparse_dump:
        return sparse_dump(args.sparse_dump, args.states_max, args.sparse_terms)
    if args.network is None or args.out is None:
        parser.error("a network and --out are needed unless --sparse-dump is given")
    try:
        generator = write_case(args.network, args.out, int(args.initial_gates, 16), args.states_max,
                               args.state_rows)
        lean = LeanImage(generator) if args.lean else None
    except NetlistError as error:
        print(f"coefgen: {args.network}: {error}", file=sys.stderr)
        return 1
    if lean is not None:
        out = Path(args.out)
        (out / "lean_image.txt").write_text("\n".join(lean.image_lines()) + "\n")
        (out / "lean.json").write_text(json.dumps(lean.meta(), indent=1) + "\n")
        print("\n".join(lean.report_lines()))
    report = generator.report()
    print(f"{generator.network.name}: " + " ".join(f"{key} {value}" for key, value in report.items()))
    for data in generator.sets:
        print(f"  set {data.index:2d} positions {data.mask:#06x} live {data.live} quads {len(data.quads)}")
    names = [s.name for s in generator.network.switches]
    for d in generator.network.diodes():
        hint = generator.hints[d]
        on = " ".join(names[k] for k in range(len(names)) if hint["on"] >> k & 1) or "-"
        off = " ".join(names[k] for k in range(len(names)) if hint["off"] >> k & 1) or "-"
        print(f"  diode {names[d]}: on mask {on}, off mask {off}")
    for vector, gate_vector, result in generator.hint_invalid:
        print(f"  warning: vector {vector:03x} with gates {gate_vector:02x} hints to {result:03x}, which is not listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
