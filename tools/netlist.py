# ============================================================================
# netlist.py  Network description and per-connection state space
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np
import yaml

STEP = 1.0e-6
MAX_STATES = 12
MAX_SOURCES = 4
MAX_SWITCHES = 12
MAX_GATES = 8
MAX_OUTPUTS = 4
MAX_LEGS = 4

RANK_TOLERANCE = 1e-9
ZERO_CURRENT = 1e-9


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
@dataclass
class Source:
    name: str
    kind: str
    nodes: tuple
    offset: float
    amplitude: float
    frequency: float
    phase: float
    range: tuple
    full_scale: float


@dataclass
class Element:
    name: str
    kind: str
    nodes: tuple
    value: float


@dataclass
class State:
    name: str
    kind: str
    element: str
    nodes: tuple
    value: float
    full_scale: float
    initial: float
    terminals: tuple = ()


@dataclass
class Switch:
    name: str
    kind: str
    nodes: tuple
    position: int = -1
    voltage_full_scale: float = 0.0
    current_full_scale: float = 0.0


@dataclass
class Output:
    name: str
    kind: str
    target: object
    full_scale: float


@dataclass
class Network:
    name: str
    ground: str
    sources: list
    storage: list
    resistors: list
    switches: list
    positions: list
    gates: list
    legs: list
    outputs: list
    nodes: list
    lane: dict = field(default_factory=dict)
    states: list = field(default_factory=list)
    expand_x: np.ndarray = None
    expand_u: np.ndarray = None
    constraints: list = field(default_factory=list)

    @property
    def n(self):
        return len(self.states)

    @property
    def m(self):
        return len(self.sources)

    @property
    def width(self):
        return self.n + 2 * self.m

    def diodes(self):
        return [k for k, s in enumerate(self.switches) if s.kind == "diode"]

    def transistors(self):
        return [k for k, s in enumerate(self.switches) if s.kind == "transistor"]


def _number(entry, key, where, default=None):
    if key not in entry:
        if default is None:
            raise NetlistError(f"{where}: missing '{key}'")
        return float(default)
    try:
        return float(entry[key])
    except (TypeError, ValueError):
        raise NetlistError(f"{where}: '{key}' is not a number") from None


def _nodes(entry, where):
    nodes = entry.get("nodes")
    if not isinstance(nodes, list) or len(nodes) != 2:
        raise NetlistError(f"{where}: 'nodes' must list two nodes")
    a, b = (str(node) for node in nodes)
    if a == b:
        raise NetlistError(f"{where}: both terminals on node {a}")
    return a, b


def load(path, states_max=MAX_STATES):
    with open(path) as handle:
        text = yaml.safe_load(handle)
    if not isinstance(text, dict):
        raise NetlistError(f"{path}: not a network description")
    return parse(text, states_max)


def parse(text, states_max=MAX_STATES):
    name = str(text.get("name", "network"))
    ground = str(text.get("ground", "0"))
    names = set()

    def claim(item_name, where):
        if item_name in names:
            raise NetlistError(f"{where}: name {item_name} used twice")
        names.add(item_name)

    # sources
    sources = []
    for entry in text.get("sources") or []:
        where = f"source {entry.get('name', '?')}"
        claim(str(entry.get("name")), where)
        kind = entry.get("kind")
        if kind not in ("voltage", "current"):
            raise NetlistError(f"{where}: kind must be voltage or current")
        offset = _number(entry, "offset", where, 0.0)
        amplitude = _number(entry, "amplitude", where, 0.0)
        frequency = _number(entry, "frequency", where, 0.0)
        phase = _number(entry, "phase", where, 0.0)
        span = entry.get("range")
        if not isinstance(span, list) or len(span) != 2:
            raise NetlistError(f"{where}: 'range' must be [low, high]")
        low, high = float(span[0]), float(span[1])
        if low > high:
            raise NetlistError(f"{where}: range low above high")
        if offset - abs(amplitude) < low - 1e-9 or offset + abs(amplitude) > high + 1e-9:
            raise NetlistError(f"{where}: waveform leaves its declared range")
        full_scale = _number(entry, "full_scale", where)
        if max(abs(low), abs(high)) >= full_scale:
            raise NetlistError(f"{where}: range reaches the full scale")
        if frequency < 0 or frequency >= 0.5 / STEP:
            raise NetlistError(f"{where}: frequency out of range")
        sources.append(Source(str(entry["name"]), kind, _nodes(entry, where), offset, amplitude,
                              frequency, phase, (low, high), full_scale))
    if len(sources) > MAX_SOURCES:
        raise NetlistError(f"{len(sources)} sources, the lane takes at most {MAX_SOURCES}")

    # passive elements, states in the order listed
    states, resistors = [], []
    for entry in text.get("elements") or []:
        where = f"element {entry.get('name', '?')}"
        element_name = str(entry.get("name"))
        claim(element_name, where)
        kind = entry.get("kind")
        a, b = _nodes(entry, where)
        value = _number(entry, "value", where)
        if value <= 0:
            raise NetlistError(f"{where}: value must be positive")
        if kind == "resistor":
            resistors.append(Element(element_name, kind, (a, b), value))
            continue
        if kind not in ("inductor", "capacitor"):
            raise NetlistError(f"{where}: kind must be resistor, inductor or capacitor")
        terminals = (a, b)
        series = _number(entry, "esr" if kind == "capacitor" else "resistance", where, 0.0)
        if series < 0:
            raise NetlistError(f"{where}: negative series resistance")
        if series > 0:
            inner = f"{element_name}.inner"
            resistors.append(Element(f"{element_name}.series", "resistor", (a, inner), series))
            a = inner
        full_scale = _number(entry, "full_scale", where)
        initial = _number(entry, "initial", where, 0.0)
        if abs(initial) >= full_scale:
            raise NetlistError(f"{where}: initial value reaches the full scale")
        states.append(State(element_name, kind, element_name, (a, b), value, full_scale, initial, terminals))

    # switches and positions
    switches, positions = [], []
    for entry in text.get("switches") or []:
        where = f"switch {entry.get('name', '?')}"
        claim(str(entry.get("name")), where)
        kind = entry.get("kind")
        if kind not in ("transistor", "diode"):
            raise NetlistError(f"{where}: kind must be transistor or diode")
        a, b = _nodes(entry, where)
        switch = Switch(str(entry["name"]), kind, (a, b))
        if kind == "diode":
            switch.voltage_full_scale = _number(entry, "voltage_full_scale", where)
            switch.current_full_scale = _number(entry, "current_full_scale", where)
        for index, position in enumerate(positions):
            if set(position) == {a, b}:
                switch.position = index
        if switch.position < 0:
            switch.position = len(positions)
            positions.append((a, b))
        switches.append(switch)
    if len(switches) > MAX_SWITCHES:
        raise NetlistError(f"{len(switches)} switches, the lane takes at most {MAX_SWITCHES}")

    # gates and legs
    gates = [None] * MAX_GATES
    for entry in text.get("gates") or []:
        gate = int(entry.get("input", -1))
        if not 0 <= gate < MAX_GATES:
            raise NetlistError(f"gate input {gate}: the lane has {MAX_GATES} gate inputs")
        if gates[gate] is not None:
            raise NetlistError(f"gate input {gate} mapped twice")
        target = str(entry.get("transistor"))
        matches = [k for k, s in enumerate(switches) if s.name == target]
        if not matches or switches[matches[0]].kind != "transistor":
            raise NetlistError(f"gate input {gate}: {target} is not a transistor")
        gates[gate] = matches[0]
    if len(text.get("gates") or []) > MAX_GATES:
        raise NetlistError(f"more than {MAX_GATES} gate inputs")
    for k, switch in enumerate(switches):
        driven = [g for g in range(MAX_GATES) if gates[g] == k]
        if switch.kind == "transistor" and len(driven) != 1:
            raise NetlistError(f"transistor {switch.name} needs exactly one gate input")
    legs = []
    for entry in text.get("legs") or []:
        if not isinstance(entry, list) or len(entry) != 2:
            raise NetlistError("every leg must be a pair of gate inputs")
        first, second = int(entry[0]), int(entry[1])
        if not (0 <= first < MAX_GATES and 0 <= second < MAX_GATES) or first == second:
            raise NetlistError(f"leg {entry}: needs two different gate inputs")
        legs.append((first, second))
    if len(legs) > MAX_LEGS:
        raise NetlistError(f"{len(legs)} legs, the sampler takes at most {MAX_LEGS}")

    # nodes
    nodes = [ground]
    for item in sources + states + resistors + switches:
        for node in item.nodes:
            if node not in nodes:
                nodes.append(node)

    # outputs
    outputs = []
    for entry in text.get("outputs") or []:
        where = f"output {entry.get('name', '?')}"
        claim(str(entry.get("name")), where)
        full_scale = _number(entry, "full_scale", where)
        if "voltage" in entry:
            pair = entry["voltage"]
            if not isinstance(pair, list) or len(pair) != 2 or any(str(p) not in nodes for p in pair):
                raise NetlistError(f"{where}: 'voltage' must name two nodes of the network")
            outputs.append(Output(str(entry["name"]), "voltage", (str(pair[0]), str(pair[1])), full_scale))
        elif "current" in entry:
            target = str(entry["current"])
            known = [e.name for e in states + resistors + sources]
            if target not in known:
                raise NetlistError(f"{where}: no element {target} to take a current from")
            outputs.append(Output(str(entry["name"]), "current", target, full_scale))
        elif "state" in entry:
            target = str(entry["state"])
            if target not in [s.name for s in states]:
                raise NetlistError(f"{where}: no state {target}")
            outputs.append(Output(str(entry["name"]), "state", target, full_scale))
        else:
            raise NetlistError(f"{where}: needs 'voltage', 'current' or 'state'")
    if len(outputs) > MAX_OUTPUTS:
        raise NetlistError(f"{len(outputs)} outputs, the lane has {MAX_OUTPUTS}")

    network = Network(name, ground, sources, states, resistors, switches, positions, gates, legs,
                      outputs, nodes, dict(text.get("lane") or {}))
    check_connectivity(network)
    reduce_states(network)
    if network.n > states_max:
        raise NetlistError(f"{network.n} states, the lane takes at most {states_max}")
    return network


def check_connectivity(network):
    terminals = {node: 0 for node in network.nodes}
    parent = {node: node for node in network.nodes}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    branches = [item.nodes for item in network.sources + network.storage + network.resistors]
    branches += list(network.positions)
    for a, b in branches:
        terminals[a] += 1
        terminals[b] += 1
        parent[find(a)] = find(b)
    for node, count in terminals.items():
        if node == network.ground and count == 0:
            raise NetlistError(f"ground node {node} is not connected")
        if count < 2:
            raise NetlistError(f"floating node {node}: only {count} terminal")
    for node in network.nodes:
        if find(node) != find(network.ground):
            raise NetlistError(f"floating node {node}: no path to ground {network.ground}")


# ----------------------------------------------------------------------------
# Dependent states
# ----------------------------------------------------------------------------
def _groups(nodes, joined):
    parent = {node: node for node in nodes}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in joined:
        parent[find(a)] = find(b)
    return find


def structural_constraints(network):
    """Rows [K, J] with K x + J u = 0 in every connection the switches can form."""
    storage, sources = network.storage, network.sources
    count, m = len(storage), len(sources)
    rows = []

    # inductor cutsets: stay cutsets with every position closed
    joined = [r.nodes for r in network.resistors] + list(network.positions)
    joined += [s.nodes for s in storage if s.kind == "capacitor"]
    joined += [s.nodes for s in sources if s.kind == "voltage"]
    find = _groups(network.nodes, joined)
    groups = sorted({find(node) for node in network.nodes})
    for group in groups:
        row = np.zeros(count + m)
        for i, state in enumerate(storage):
            if state.kind == "inductor":
                a, b = state.nodes
                row[i] += (find(a) == group) - (find(b) == group)
        for j, source in enumerate(sources):
            if source.kind == "current":
                a, b = source.nodes
                row[count + j] += (find(a) == group) - (find(b) == group)
        if np.any(row):
            rows.append(row)

    # capacitor loops: stay loops with every position open
    branches = [(i, s.nodes) for i, s in enumerate(storage) if s.kind == "capacitor"]
    branches += [(count + j, s.nodes) for j, s in enumerate(sources) if s.kind == "voltage"]
    parent, potential = {}, {}
    tree = {node: [] for node in network.nodes}
    for column, (a, b) in branches:
        tree[a].append((b, column, 1.0))
        tree[b].append((a, column, -1.0))
    for root in network.nodes:
        if root in potential:
            continue
        potential[root] = np.zeros(count + m)
        stack = [root]
        while stack:
            node = stack.pop()
            for other, column, sign in tree[node]:
                if other in potential:
                    continue
                # v(other) = v(node) - sign * branch voltage, with the branch voltage v(a) - v(b)
                potential[other] = potential[node].copy()
                potential[other][column] -= sign
                parent[other] = column
                stack.append(other)
    for column, (a, b) in branches:
        if parent.get(a) == column or parent.get(b) == column:
            continue
        row = potential[a] - potential[b]
        row[column] -= 1.0
        if np.any(np.abs(row) > 1e-12):
            rows.append(row)

    if not rows:
        return np.zeros((0, count + m))
    matrix = np.array(rows)
    # independent rows only
    singular = np.linalg.svd(matrix, compute_uv=False)
    rank = int(np.sum(singular > RANK_TOLERANCE * max(singular[0], 1.0)))
    basis = []
    for row in matrix:
        trial = np.array(basis + [row])
        if np.linalg.matrix_rank(trial, tol=RANK_TOLERANCE) > len(basis):
            basis.append(row)
        if len(basis) == rank:
            break
    return np.array(basis)


def reduce_states(network):
    """Drops one state per structural constraint, the last listed one that it holds."""
    storage = network.storage
    count, m = len(storage), len(network.sources)
    constraints = structural_constraints(network)
    removed = []
    K, J = constraints[:, :count].copy(), constraints[:, count:].copy()
    if K.shape[0]:
        if np.any(np.all(np.abs(K) < RANK_TOLERANCE, axis=1)):
            raise NetlistError("a source loop or source cutset in every connection")
        # row-reduce from the last state back, so earlier states are kept
        work = np.hstack([K, J])
        for r in range(work.shape[0]):
            for column in range(count - 1, -1, -1):
                if column in removed:
                    continue
                pivot = max(range(r, work.shape[0]), key=lambda q: abs(work[q, column]))
                if abs(work[pivot, column]) > RANK_TOLERANCE:
                    work[[r, pivot]] = work[[pivot, r]]
                    work[r] /= work[r, column]
                    for q in range(work.shape[0]):
                        if q != r:
                            work[q] -= work[q, column] * work[r]
                    removed.append(column)
                    break
            else:
                raise NetlistError("a source loop or source cutset in every connection")
        K, J = work[:, :count], work[:, count:]
    kept = [i for i in range(count) if i not in removed]
    expand_x = np.zeros((count, len(kept)))
    expand_u = np.zeros((count, m))
    for column, i in enumerate(kept):
        expand_x[i, column] = 1.0
    for r, i in enumerate(removed):
        expand_x[i] = -K[r, kept]
        expand_u[i] = -J[r]
    network.states = [storage[i] for i in kept]
    network.expand_x, network.expand_u = expand_x, expand_u
    network.constraints = [(storage[i].name, K[r], J[r]) for r, i in enumerate(removed)]

    # initial values must meet the constraints at t = 0
    x0 = np.array([s.initial for s in storage])
    u0 = np.array([s.offset + s.amplitude * math.sin(math.radians(s.phase)) for s in network.sources])
    for r, i in enumerate(removed):
        residue = K[r] @ x0 + J[r] @ u0
        if abs(residue) > 1e-9 * storage[i].full_scale:
            raise NetlistError(f"initial values break the constraint that removes {storage[i].name}")


# ----------------------------------------------------------------------------
# Connection analysis
# ----------------------------------------------------------------------------
def _null_space(matrix, tolerance=RANK_TOLERANCE):
    rows, cols = matrix.shape
    if cols == 0:
        return np.zeros((0, 0))
    if rows == 0:
        return np.eye(cols)
    _, singular, vt = np.linalg.svd(matrix)
    scale = max(singular[0] if singular.size else 0.0, 1.0)
    rank = int(np.sum(singular > tolerance * scale))
    return vt[rank:].T.copy()


@dataclass
class Connection:
    mask: int
    valid: bool
    reason: str = ""
    A: np.ndarray = None
    B: np.ndarray = None
    Bd: np.ndarray = None
    P: np.ndarray = None
    Pu: np.ndarray = None
    # quantity maps after projection: q = Cx x + Cu u + Cd udot
    monitor: dict = field(default_factory=dict)
    impulse: dict = field(default_factory=dict)
    position_current: dict = field(default_factory=dict)
    output: list = field(default_factory=list)


class Analyzer:
    """MNA of one network with capacitors as voltage branches and inductors as currents."""

    def __init__(self, network):
        self.network = network
        self.node_index = {node: i - 1 for i, node in enumerate(network.nodes)}
        self.nodes = len(network.nodes) - 1
        self.voltage_sources = [j for j, s in enumerate(network.sources) if s.kind == "voltage"]
        self.capacitors = [i for i, s in enumerate(network.storage) if s.kind == "capacitor"]
        self.inductors = [i for i, s in enumerate(network.storage) if s.kind == "inductor"]
        self.cache = {}
        self.effective = {}

    def _stamp(self, matrix, row, node, value):
        index = self.node_index[node]
        if index >= 0:
            matrix[row, index] += value

    def effective_mask(self, vector):
        """Closed positions, without diode-only positions that can never carry current."""
        if vector in self.effective:
            return self.effective[vector]
        net = self.network
        mask = position_mask(net, vector)
        held = position_mask(net, vector & sum(1 << k for k in net.transistors()))
        scale_x = np.array([s.full_scale for s in net.states])
        scale_u = np.array([s.full_scale for s in net.sources])
        while True:
            connection = self.analyze(mask)
            if not connection.valid:
                break
            idle = 0
            for p, (cx, cu, cd) in connection.position_current.items():
                if held >> p & 1:
                    continue
                scale = max(s.current_full_scale for s in net.switches if s.position == p)
                size = max(np.max(np.abs(cx * scale_x), initial=0.0), np.max(np.abs(cu * scale_u), initial=0.0),
                           np.max(np.abs(cd * scale_u), initial=0.0))
                if size <= ZERO_CURRENT * scale:
                    idle |= 1 << p
            if not idle:
                break
            mask &= ~idle
        self.effective[vector] = mask
        return mask

    def analyze(self, mask):
        if mask in self.cache:
            return self.cache[mask]
        connection = self._analyze(mask)
        self.cache[mask] = connection
        return connection

    def _analyze(self, mask):
        net = self.network
        n, m = len(net.storage), net.m
        closed = [p for p in range(len(net.positions)) if mask >> p & 1]
        opened = [p for p in range(len(net.positions)) if not mask >> p & 1]

        # unknowns: node voltages, voltage-source currents, closed-position currents, capacitor currents
        columns = {}
        q = self.nodes
        for j in self.voltage_sources:
            columns[("vsrc", j)] = q
            q += 1
        for p in closed:
            columns[("pos", p)] = q
            q += 1
        for i in self.capacitors:
            columns[("cap", i)] = q
            q += 1
        rows = q
        M = np.zeros((rows, q))
        N = np.zeros((rows, n))
        Q = np.zeros((rows, m))

        # KCL, currents leaving each node
        for r in net.resistors:
            g = 1.0 / r.value
            a, b = r.nodes
            for node, sign in ((a, 1.0), (b, -1.0)):
                row = self.node_index[node]
                if row >= 0:
                    self._stamp(M, row, a, sign * g)
                    self._stamp(M, row, b, -sign * g)

        def leave(column_matrix, column, a, b):
            for node, sign in ((a, 1.0), (b, -1.0)):
                row = self.node_index[node]
                if row >= 0:
                    column_matrix[row, column] += sign

        for j in self.voltage_sources:
            leave(M, columns[("vsrc", j)], *net.sources[j].nodes)
        for p in closed:
            leave(M, columns[("pos", p)], *net.positions[p])
        for i in self.capacitors:
            leave(M, columns[("cap", i)], *net.storage[i].nodes)
        for i in self.inductors:
            leave(N, i, *net.storage[i].nodes)
            N[:self.nodes, i] *= -1.0
        for j, source in enumerate(net.sources):
            if source.kind == "current":
                leave(Q, j, *source.nodes)
                Q[:self.nodes, j] *= -1.0

        # branch equations
        for j in self.voltage_sources:
            row = columns[("vsrc", j)]
            a, b = net.sources[j].nodes
            self._stamp(M, row, a, 1.0)
            self._stamp(M, row, b, -1.0)
            Q[row, j] = 1.0
        for p in closed:
            row = columns[("pos", p)]
            a, b = net.positions[p]
            self._stamp(M, row, a, 1.0)
            self._stamp(M, row, b, -1.0)
        for i in self.capacitors:
            row = columns[("cap", i)]
            a, b = net.storage[i].nodes
            self._stamp(M, row, a, 1.0)
            self._stamp(M, row, b, -1.0)
            N[row, i] = 1.0

        # state derivatives: D xdot = S w
        S = np.zeros((n, q))
        D = np.array([s.value for s in net.storage])
        for i in self.inductors:
            a, b = net.storage[i].nodes
            self._stamp(S, i, a, 1.0)
            self._stamp(S, i, b, -1.0)
        for i in self.capacitors:
            S[i, columns[("cap", i)]] = 1.0
        Dinv_S = S / D[:, None] if n else S

        # leakage selector resolves floating potentials and loops of shorts
        leak_rows = []
        for p in opened:
            row = np.zeros(q)
            a, b = net.positions[p]
            self._stamp(row[None, :], 0, a, 1.0)
            self._stamp(row[None, :], 0, b, -1.0)
            leak_rows.append(row)
        for p in closed:
            row = np.zeros(q)
            row[columns[("pos", p)]] = 1.0
            leak_rows.append(row)
        Lk = np.array(leak_rows) if leak_rows else np.zeros((0, q))

        connection = Connection(mask, True)

        # closed positions that short a capacitor, with its series resistance, are a shoot-through
        parent = {node: node for node in net.nodes}

        def find(node):
            while parent[node] != node:
                node = parent[node]
            return node

        for p in closed:
            a, b = net.positions[p]
            parent[find(a)] = find(b)
        for i in self.capacitors:
            a, b = net.storage[i].terminals
            if find(a) == find(b):
                connection.valid = False
                connection.reason = f"closed switches short capacitor {net.storage[i].name}"
                return connection
        Mp = np.linalg.pinv(M, rcond=RANK_TOLERANCE)
        R = _null_space(M)
        L = _null_space(M.T)

        # constraints K x + J u = 0 on the states
        K = L.T @ N
        J = L.T @ Q
        if L.shape[1]:
            scale_x = np.array([s.full_scale for s in net.storage])
            scale_u = np.array([s.full_scale for s in net.sources])
            trivial = _null_space((K * scale_x[None, :]).T) if n else np.eye(L.shape[1])
            if trivial.shape[1]:
                residue = trivial.T @ (J * scale_u[None, :]) if m else np.zeros((trivial.shape[1], 0))
                if residue.size and np.max(np.abs(residue)) > 1e-9 * max(1.0, np.max(np.abs(J * scale_u[None, :]))):
                    connection.valid = False
                    connection.reason = "source loop or source cutset"
                    return connection
            keep = _null_space(trivial.T) if trivial.shape[1] else np.eye(L.shape[1])
            L = L @ keep
            K = L.T @ N
            J = L.T @ Q

        ell = L.shape[1]
        if ell:
            W = K @ Dinv_S @ R
            _, singular, _ = np.linalg.svd(W)
            if singular.size < ell or singular[-1] < RANK_TOLERANCE * max(singular[0], 1e-300):
                connection.valid = False
                connection.reason = "state constraint without a solution"
                return connection
            Wp = np.linalg.pinv(W)
            Z = _null_space(W)
        else:
            W = np.zeros((0, R.shape[1]))
            Wp = np.zeros((R.shape[1], 0))
            Z = np.eye(R.shape[1])

        # w = Wx x + Wu u + Wd udot
        Wx = Mp @ N
        Wu = Mp @ Q
        Wd = np.zeros((q, m))
        if ell:
            Wx = Wx - R @ Wp @ (K @ Dinv_S @ Mp @ N)
            Wu = Wu - R @ Wp @ (K @ Dinv_S @ Mp @ Q)
            Wd = -R @ Wp @ J
        free = R @ Z
        if free.shape[1]:
            if n and np.max(np.abs(Dinv_S @ free)) > 1e-9 * max(1.0, np.max(np.abs(Dinv_S))):
                connection.valid = False
                connection.reason = "state derivative not determined"
                return connection
            resolve = np.eye(q) - free @ np.linalg.pinv(Lk @ free, rcond=RANK_TOLERANCE) @ Lk
            Wx, Wu, Wd = resolve @ Wx, resolve @ Wu, resolve @ Wd
        else:
            resolve = np.eye(q)

        A = Dinv_S @ Wx
        B = Dinv_S @ Wu
        Bd = Dinv_S @ Wd
        if ell:
            jump = Dinv_S @ R @ Wp
            P = np.eye(n) - jump @ K
            Pu = -jump @ J
            impulse_w = resolve @ R @ Wp
        else:
            P = np.eye(n)
            Pu = np.zeros((n, m))
            impulse_w = np.zeros((q, 0))

        connection.A, connection.B, connection.Bd, connection.P, connection.Pu = A, B, Bd, P, Pu

        def quantity(wrow, xrow, urow):
            cx = (wrow @ Wx + xrow) @ P
            cu = (wrow @ Wx + xrow) @ Pu + wrow @ Wu + urow
            cd = wrow @ Wd
            return cx, cu, cd

        def voltage_row(a, b):
            row = np.zeros(q)
            self._stamp(row[None, :], 0, a, 1.0)
            self._stamp(row[None, :], 0, b, -1.0)
            return row

        zero_x, zero_u = np.zeros(n), np.zeros(m)
        for p in closed:
            wrow = np.zeros(q)
            wrow[columns[("pos", p)]] = 1.0
            connection.position_current[p] = quantity(wrow, zero_x, zero_u)
        for k, switch in enumerate(net.switches):
            if switch.kind != "diode":
                continue
            p = switch.position
            forward = 1.0 if net.positions[p] == switch.nodes else -1.0
            if p in closed:
                wrow = np.zeros(q)
                wrow[columns[("pos", p)]] = forward
            else:
                wrow = voltage_row(*switch.nodes)
            connection.monitor[k] = quantity(wrow, zero_x, zero_u)
            if ell:
                impulse = wrow @ impulse_w
                connection.impulse[k] = (impulse @ K, impulse @ J)
            else:
                connection.impulse[k] = (np.zeros(n), np.zeros(m))

        for output in net.outputs:
            wrow, xrow, urow = np.zeros(q), np.zeros(n), np.zeros(m)
            if output.kind == "voltage":
                wrow = voltage_row(*output.target)
            elif output.kind == "state":
                xrow[[s.name for s in net.storage].index(output.target)] = 1.0
            else:
                target = output.target
                state_names = [s.name for s in net.storage]
                resistor_names = [r.name for r in net.resistors]
                source_names = [s.name for s in net.sources]
                if target in state_names:
                    i = state_names.index(target)
                    if net.storage[i].kind == "inductor":
                        xrow[i] = 1.0
                    else:
                        wrow[columns[("cap", i)]] = 1.0
                elif target in resistor_names:
                    r = net.resistors[resistor_names.index(target)]
                    wrow = voltage_row(*r.nodes) / r.value
                else:
                    j = source_names.index(target)
                    if net.sources[j].kind == "voltage":
                        wrow[columns[("vsrc", j)]] = 1.0
                    else:
                        urow[j] = 1.0
            connection.output.append(quantity(wrow, xrow, urow))
        return reduced(net, connection)



def reduced(network, connection):
    """Connection in the kept states, with x = expand_x x_kept + expand_u u."""
    T, Tu = network.expand_x, network.expand_u
    kept = [i for i, s in enumerate(network.storage) if s in network.states]
    select = np.eye(len(network.storage))[kept]
    A, B, Bd, P, Pu = connection.A, connection.B, connection.Bd, connection.P, connection.Pu
    connection.A = select @ A @ T
    connection.B = select @ (A @ Tu + B)
    connection.Bd = select @ Bd
    connection.P = select @ P @ T
    connection.Pu = select @ (P @ Tu + Pu)

    def quantity(values):
        cx, cu, cd = values
        return cx @ T, cx @ Tu + cu, cd

    connection.monitor = {k: quantity(q) for k, q in connection.monitor.items()}
    connection.position_current = {p: quantity(q) for p, q in connection.position_current.items()}
    connection.output = [quantity(q) for q in connection.output]
    connection.impulse = {k: (K @ T, K @ Tu + J) for k, (K, J) in connection.impulse.items()}
    return connection


# ----------------------------------------------------------------------------
# Switch vectors
# ----------------------------------------------------------------------------
def position_mask(network, vector):
    mask = 0
    for k, switch in enumerate(network.switches):
        if vector >> k & 1:
            mask |= 1 << switch.position
    return mask


def transistor_vectors(network):
    """Transistor patterns reachable from gate vectors that respect the legs."""
    result = set()
    for gates in range(1 << MAX_GATES):
        if any(gates >> a & 1 and gates >> b & 1 for a, b in network.legs):
            continue
        vector = 0
        for g in range(MAX_GATES):
            if network.gates[g] is not None and gates >> g & 1:
                vector |= 1 << network.gates[g]
        result.add(vector)
    return sorted(result)


def diode_vectors(network):
    diodes = network.diodes()
    for bits in range(1 << len(diodes)):
        vector = 0
        for i, k in enumerate(diodes):
            if bits >> i & 1:
                vector |= 1 << k
        yield vector


def source_bounds(network, row):
    low = high = 0.0
    for j, source in enumerate(network.sources):
        a, b = row[j] * source.range[0], row[j] * source.range[1]
        low += min(a, b)
        high += max(a, b)
    return low, high


def source_waveform(network, registers=None):
    """Offsets, amplitudes, angular frequencies and phases as the sources run."""
    result = []
    for j, source in enumerate(network.sources):
        if registers is None:
            result.append((source.offset, source.amplitude, 2 * math.pi * source.frequency,
                           math.radians(source.phase)))
        else:
            reg = registers[j]
            scale = source.full_scale / 2.0 ** 35
            result.append((reg["offset"] * scale, reg["amplitude"] * scale if reg["mode"] == 2 else 0.0,
                           2 * math.pi * reg["frequency"] / 2.0 ** 32 / STEP,
                           2 * math.pi * reg["phase"] / 2.0 ** 32))
    return result
