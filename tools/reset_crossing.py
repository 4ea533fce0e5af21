#!/usr/bin/env python3
# ============================================================================
# reset_crossing.py  Other domains' reset assertions into running registers
# ============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import traceback
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOMAIN_FIELDS = ["domain", "clock", "reset", "synchronizer"]
LIST_FIELDS = ["source", "destination", "signals", "block", "instance", "count", "per_lane", "bound_ns"]
BOUNDED_BLOCK = "reset_assert"
SYNCHRONIZER_FILES = ("sync_bit.sv",)
BLOCK_FILES = ("sync_bit.sv", "reset_sync.sv")


class CheckError(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def is_constant(bit):
    return isinstance(bit, str)

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def elaborate(build, top, root, sources, parameters):
    build.mkdir(parents=True, exist_ok=True)
    output = build / "elaborated.json"
    log = build / "elaborate.log"
    for stale in (output, log):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, RESET_TOP=top, RESET_JSON=str(output.resolve()),
                       RESET_SOURCES=" ".join(str(source) for source in sources),
                       RESET_PARAMETERS=" ".join(f"-G {parameter}" for parameter in parameters))
    result = subprocess.run(["yosys", "-q", "-l", str(log.resolve()), "-c",
                             str(ROOT / "flow" / "reset_crossing.tcl")],
                            cwd=root, env=environment, capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not output.exists():
        raise CheckError(f"yosys front end failed ({result.returncode}):\n"
                         f"{(result.stdout + result.stderr)[-3000:]}")
    return output


def load_module(path, top):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the netlist {path}: {error}") from error
    if top not in design.get("modules", {}):
        raise CheckError(f"{path} holds no module {top}")
    return design["modules"][top]

# ----------------------------------------------------------------------------
# Domains and bounded assertion paths
# ----------------------------------------------------------------------------

def read_csv(path, fields):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != fields:
                raise CheckError(f"{path}: header is {reader.fieldnames}, not {fields}")
            return list(reader)
    except OSError as error:
        raise CheckError(f"{path}: {error}") from error


def read_domains(path):
    rows = read_csv(path, DOMAIN_FIELDS)
    if not rows:
        raise CheckError(f"{path}: no domain listed")
    clocks, resets = {}, {}
    for line, row in enumerate(rows, start=2):
        if not all(row[field] for field in DOMAIN_FIELDS):
            raise CheckError(f"{path}:{line}: empty field")
        if clocks.setdefault(row["domain"], row["clock"]) != row["clock"]:
            raise CheckError(f"{path}:{line}: domain {row['domain']} has two clocks")
        if row["reset"] in resets:
            raise CheckError(f"{path}:{line}: reset {row['reset']} listed twice")
        resets[row["reset"]] = {"domain": row["domain"], "synchronizer": row["synchronizer"]}
    return clocks, resets


def read_bounds(path, domains):
    bounds = []
    if path is None:
        return bounds
    for line, row in enumerate(read_csv(path, LIST_FIELDS), start=2):
        if row["block"] != BOUNDED_BLOCK:
            continue
        where = f"{path}:{line}"
        if row["source"] not in domains or row["destination"] not in domains:
            raise CheckError(f"{where}: a {BOUNDED_BLOCK} line must run from one listed domain to another")
        try:
            bound = float(row["bound_ns"])
            pattern = re.compile(rf"(?:{row['instance']})(?:$|[.\[])")
        except (ValueError, re.error) as error:
            raise CheckError(f"{where}: {error}") from error
        bounds.append({"source": row["source"], "destination": row["destination"], "pattern": pattern,
                       "bound": bound, "line": line})
    return bounds

# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
# Every net bit is a node. A cell whose outputs all depend on all its inputs
# gets one inner node, and an adder one per bit, so the graph stays linear in
# the cell sizes. Registers and memories break the graph.

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
PREFIX = {"$add", "$sub", "$neg", "$mul", "$shl"}
WHOLE = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
         "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$shr", "$sshl", "$sshr",
         "$shift", "$shiftx", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop", "$concat",
         "$slice", "$demux", "$bmux", "$lcu", "$alu", "$macc", "$fa"}
IGNORED = {"$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover", "$scopeinfo", "USRMCLK"}

# Flop types with their data-side and asynchronous inputs
FLOPS = {
    "$dff":    (["D"], []),
    "$dffe":   (["D", "EN"], []),
    "$sdff":   (["D", "SRST"], []),
    "$sdffe":  (["D", "EN", "SRST"], []),
    "$sdffce": (["D", "EN", "SRST"], []),
    "$adff":   (["D"], ["ARST"]),
    "$adffe":  (["D", "EN"], ["ARST"]),
    "$aldff":  (["D"], ["ALOAD", "AD"]),
    "$aldffe": (["D", "EN"], ["ALOAD", "AD"]),
    "$dffsr":  (["D"], ["SET", "CLR"]),
    "$dffsre": (["D", "EN"], ["SET", "CLR"]),
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB")


class Netlist:

    def __init__(self, module):
        self.module = module
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        self.sinks = defaultdict(list)
        self.driver = {}
        self.roots = {}
        self.cell_of = {}
        self.buffers = {}
        self.registers = []
        self.names = {}
        self.next_node = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"]
                                  if not is_constant(bit)), default=0)
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    if not is_constant(bit):
                        self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not is_constant(bit):
                        self.roots[bit] = f"pin {name}"
        self.memories = {}
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)

    def node(self):
        self.next_node += 1
        return self.next_node

    def edge(self, source, target):
        if not is_constant(source):
            self.forward[source].append(target)
            self.backward[target].append(source)

    def whole(self, inputs, outputs):
        inner = self.node()
        for bit in inputs:
            self.edge(bit, inner)
        for bit in outputs:
            self.edge(inner, bit)

    def memory(self, memid):
        if memid not in self.memories:
            self.memories[memid] = self.node()
            self.roots[self.memories[memid]] = f"memory {memid}"
        return self.memories[memid]

    def register(self, name, cell, clock, data, asynchronous, outputs, controls=(), value=None):
        index = len(self.registers)
        src = cell.get("attributes", {}).get("src", "")
        record = {"name": name, "type": cell["type"], "clock": clock,
                  "data": [bit for bit in data if not is_constant(bit)],
                  "async": [bit for bit in asynchronous if not is_constant(bit)],
                  "controls": [(bit, active) for bit, active in controls if not is_constant(bit)],
                  "value": value, "outputs": list(outputs),
                  "file": Path(src.split(":")[0]).name if src else ""}
        self.registers.append(record)
        for bit in record["data"]:
            self.sinks[bit].append(index)
        for bit in outputs:
            if not is_constant(bit):
                self.driver[bit] = index

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        label = name.removeprefix("$driver$")

        def bits(*ports):
            return [bit for port in ports for bit in connections.get(port, [])]

        if kind in IGNORED:
            return
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(connections.get(port, [])):
                    self.cell_of[bit] = (cell, port, index)
        if kind in FLOPS:
            data, asynchronous = FLOPS[kind]
            controls, value = self.flop_controls(cell)
            if kind in ("$aldff", "$aldffe") and value is not None:
                asynchronous = ["ALOAD"]
            if label.startswith("$"):
                label = self.public_name(connections["Q"]) or f"{label} ({cell['attributes'].get('src', '')})"
            self.register(label, cell, connections["CLK"][0], bits(*data), bits(*asynchronous), connections["Q"],
                          controls, value)
        elif kind == "$memwr_v2":
            if not number(parameters["CLK_ENABLE"]):
                raise CheckError(f"memory write port {name} of {parameters['MEMID']} has no clock")
            memid = parameters["MEMID"].lstrip("\\")
            self.memory(memid)
            self.register(f"{memid} write port {number(parameters['PORTID'])}", cell, connections["CLK"][0],
                          bits("ADDR", "DATA", "EN"), [], [])
        elif kind == "$memrd_v2":
            memid = parameters["MEMID"].lstrip("\\")
            content = self.memory(memid)
            if number(parameters["CLK_ENABLE"]):
                self.register(f"{memid} read port", cell, connections["CLK"][0], bits("ADDR", "EN", "SRST"),
                              bits("ARST"), connections["DATA"], [(bit, 1) for bit in bits("ARST")])
            else:
                self.whole(bits("ADDR", "EN") + [content], connections["DATA"])
        elif kind == "$mem_v2":
            raise CheckError(f"memory {name} is a collected $mem_v2, which the check does not model")
        elif kind in BITWISE:
            self.bitwise(cell)
        elif kind in PREFIX:
            self.prefix(cell)
        elif kind == "$mux":
            select = connections["S"]
            for a, b, y in zip(connections["A"], connections["B"], connections["Y"]):
                self.whole([a, b] + select, [y])
        elif kind == "$pmux":
            width = len(connections["Y"])
            for index, y in enumerate(connections["Y"]):
                choices = connections["B"][index::width]
                self.whole([connections["A"][index]] + choices + connections["S"], [y])
        elif kind == "$tribuf":
            for a, y in zip(connections["A"], connections["Y"]):
                self.whole([a] + connections["EN"], [y])
        elif kind in WHOLE:
            directions = cell["port_directions"]
            self.whole([bit for port, bit_list in connections.items() if directions[port] == "input"
                        for bit in bit_list],
                       [bit for port, bit_list in connections.items() if directions[port] == "output"
                        for bit in bit_list])
        elif kind == "EHXPLLL":
            for port in PLL_OUTPUTS:
                for bit in connections.get(port, []):
                    if not is_constant(bit):
                        self.roots[bit] = f"{name} {port}"
        elif kind == "DCCA":
            self.buffers[connections["CLKO"][0]] = connections["CLKI"][0]
            self.whole(bits("CLKI", "CE"), connections["CLKO"])
        elif kind == "DELAYG":
            self.whole(bits("A"), connections["Z"])
        elif kind == "ODDRX1F":
            self.register(name, cell, connections["SCLK"][0], bits("D0", "D1"), bits("RST"), connections["Q"],
                          [(bit, 1) for bit in bits("RST")])
        elif kind == "MULT18X18D":
            self.multiplier(name, cell)
        else:
            raise CheckError(f"cell {name} of type {kind} cannot be classified")

    @staticmethod
    def flop_controls(cell):
        """Asynchronous control bits with their active level, and the value they load when constant."""
        connections = cell["connections"]
        parameters = cell["parameters"]

        def constant(bits):
            if not all(bit in ("0", "1") for bit in bits):
                return None
            return [int(bit) for bit in bits]

        kind = cell["type"]
        if kind in ("$aldff", "$aldffe"):
            return [(connections["ALOAD"][0], number(parameters["ALOAD_POLARITY"]))], constant(connections["AD"])
        if kind in ("$adff", "$adffe"):
            value = parameters["ARST_VALUE"]
            return [(connections["ARST"][0], number(parameters["ARST_POLARITY"]))], constant(list(reversed(value)))
        if kind in ("$dffsr", "$dffsre"):
            controls = [(bit, number(parameters["SET_POLARITY"])) for bit in connections["SET"]]
            controls += [(bit, number(parameters["CLR_POLARITY"])) for bit in connections["CLR"]]
            return controls, None
        return [], None

    def evaluate(self, bit, fixed, memo):
        """Value of a bit from fixed register outputs through simple gates, None where unknown."""
        if is_constant(bit):
            return {"0": 0, "1": 1}.get(bit)
        if bit in fixed:
            return fixed[bit]
        if bit in memo or bit in self.driver or bit not in self.cell_of:
            return memo.get(bit)
        memo[bit] = None
        cell, _, index = self.cell_of[bit]
        memo[bit] = self.gate_value(cell, index, fixed, memo)
        return memo[bit]

    def gate_value(self, cell, index, fixed, memo):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        def operand(port):
            bits = connections[port]
            if index < len(bits):
                return self.evaluate(bits[index], fixed, memo)
            if number(parameters.get(f"{port}_SIGNED", 0)) and bits:
                return self.evaluate(bits[-1], fixed, memo)
            return 0

        def any_one(port):
            values = [self.evaluate(bit, fixed, memo) for bit in connections[port]]
            return 1 if 1 in values else (0 if all(value == 0 for value in values) else None)

        def all_one(port):
            values = [self.evaluate(bit, fixed, memo) for bit in connections[port]]
            return 0 if 0 in values else (1 if all(value == 1 for value in values) else None)

        def both(a, b):
            return 0 if 0 in (a, b) else (1 if a == b == 1 else None)

        def either(a, b):
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)

        def invert(a):
            return None if a is None else 1 - a

        if kind in ("$pos", "$buf"):
            return operand("A")
        if kind == "$not":
            return invert(operand("A"))
        if kind == "$and":
            return both(operand("A"), operand("B"))
        if kind == "$or":
            return either(operand("A"), operand("B"))
        if kind == "$mux":
            select = self.evaluate(connections["S"][0], fixed, memo)
            a, b = operand("A"), operand("B")
            return b if select == 1 else a if select == 0 else (a if a == b else None)
        if index > 0 and kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not", "$logic_and",
                                  "$logic_or"):
            return 0
        if kind == "$reduce_and":
            return all_one("A")
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_one("A")
        if kind == "$logic_not":
            return invert(any_one("A"))
        if kind == "$logic_and":
            return both(any_one("A"), any_one("B"))
        if kind == "$logic_or":
            return either(any_one("A"), any_one("B"))
        return None

    def public_name(self, outputs):
        for bit in outputs:
            if not is_constant(bit) and bit in self.names:
                return self.names[bit].split("[")[0]
        return None

    def bitwise(self, cell):
        connections = cell["connections"]
        parameters = cell["parameters"]
        operands = []
        for port in ("A", "B", "S"):
            if port in connections:
                signed = number(parameters.get(f"{port}_SIGNED", 0))
                operands.append((connections[port], signed))
        for index, y in enumerate(connections["Y"]):
            inputs = []
            for operand, signed in operands:
                if index < len(operand):
                    inputs.append(operand[index])
                elif signed and operand:
                    inputs.append(operand[-1])
            self.whole(inputs, [y])

    def prefix(self, cell):
        connections = cell["connections"]
        previous = None
        for index, y in enumerate(connections["Y"]):
            inner = self.node()
            if previous is not None:
                self.edge(previous, inner)
            for port in ("A", "B"):
                operand = connections.get(port, [])
                if cell["type"] == "$shl" and port == "B":
                    for bit in operand:
                        self.edge(bit, inner)
                elif index < len(operand):
                    self.edge(operand[index], inner)
                elif operand:
                    self.edge(operand[-1], inner)
            self.edge(inner, y)
            previous = inner

    def multiplier(self, name, cell):
        connections = cell["connections"]
        parameters = cell["parameters"]
        outputs = [bit for port, bit_list in connections.items()
                   if cell["port_directions"][port] == "output" for bit in bit_list]
        inputs = [bit for port, bit_list in connections.items()
                  if cell["port_directions"][port] == "input" and not re.match(r"(CLK|RST)\d$", port)
                  for bit in bit_list]
        clocks = {value for key, value in parameters.items() if key.startswith("REG_") and key.endswith("_CLK")
                  and value != "NONE"}
        resets = [bit for port in ("RST0", "RST1", "RST2", "RST3") for bit in connections.get(port, [])]
        if parameters.get("GSR", "DISABLED") != "DISABLED":
            raise CheckError(f"multiplier {name} uses the global set and reset")
        if not clocks:
            self.whole(inputs + resets, outputs)
            return
        if len(clocks) != 1:
            raise CheckError(f"multiplier {name} has registers on {sorted(clocks)}")
        clock = connections[clocks.pop()][0]
        if parameters.get("RESETMODE", "SYNC") == "ASYNC":
            self.register(name, cell, clock, inputs, resets, outputs, [(bit, 1) for bit in resets])
        else:
            self.register(name, cell, clock, inputs + resets, [], outputs)

    def net_bits(self, name):
        net = self.module["netnames"].get(name)
        if net is None:
            raise CheckError(f"clock net {name} is not in the netlist")
        if len(net["bits"]) != 1 or is_constant(net["bits"][0]):
            raise CheckError(f"clock net {name} is not a single driven bit")
        return net["bits"][0]

    def sources(self, bit):
        """Roots of the combinational cone that drives a bit."""
        seen, queue, found = {bit}, deque([bit]), []
        while queue:
            node = queue.popleft()
            before = self.backward.get(node)
            if not before:
                found.append(node)
                continue
            for source in before:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return found

    def readers(self, outputs):
        """Registers whose data-side inputs the outputs reach within one cycle."""
        seen, queue, found = set(outputs), deque(outputs), set()
        while queue:
            node = queue.popleft()
            found.update(self.sinks.get(node, ()))
            for target in self.forward.get(node, ()):
                if target not in seen:
                    seen.add(target)
                    queue.append(target)
        return found

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

class Check:

    def __init__(self, netlist, clocks, resets, bounds):
        self.netlist = netlist
        self.registers = netlist.registers
        self.resets = resets
        self.bounds = bounds
        self.own = defaultdict(set)
        for reset, entry in resets.items():
            self.own[entry["domain"]].add(reset)
        self.clock_domain = {netlist.net_bits(clock): domain for domain, clock in clocks.items()}
        self.clock_driver = {domain: self.describe(netlist.net_bits(clock)) for domain, clock in clocks.items()}
        self.domains = clocks
        self.assign_domains()
        self.assign_synchronizers()
        self.memo = {}
        self.reset_sources = {}
        for reset, entry in resets.items():
            self.reset_sources[reset], also = self.synchronizer_sources(reset)
            self.own[entry["domain"]] |= also

    def describe(self, bit):
        if bit in self.netlist.driver:
            register = self.registers[self.netlist.driver[bit]]
            return f"register {register['name']} ({register.get('domain', '?')})"
        if bit in self.netlist.roots:
            return self.netlist.roots[bit]
        return f"undriven net {self.netlist.names.get(bit, bit)}"

    def assign_domains(self):
        for register in self.registers:
            clock = register["clock"]
            while clock not in self.clock_domain and clock in self.netlist.buffers:
                clock = self.netlist.buffers[clock]
            if is_constant(clock) or clock not in self.clock_domain:
                where = clock if is_constant(clock) else self.describe(clock)
                raise CheckError(f"register {register['name']} is clocked by {where}, which is no domain's clock")
            register["domain"] = self.clock_domain[clock]
        for domain in self.domains:
            if not any(register["domain"] == domain for register in self.registers):
                raise CheckError(f"domain {domain} has no register in the netlist")

    def assign_synchronizers(self):
        for reset, entry in self.resets.items():
            instance = entry["synchronizer"]
            members = [register for register in self.registers
                       if register["name"] == instance or register["name"].startswith(instance + ".")]
            if not members:
                raise CheckError(f"synchronizer {instance} of {reset} has no register in the netlist")
            for register in members:
                if register.get("reset"):
                    raise CheckError(f"register {register['name']} belongs to two reset synchronizers")
                if register["domain"] != entry["domain"]:
                    raise CheckError(f"synchronizer {instance} of {reset} is clocked by {register['domain']}, "
                                     f"not {entry['domain']}")
                register["reset"] = reset
            entry["registers"] = members

    def synchronizer_sources(self, reset):
        """Sources of a domain reset, and the origins that assert it. A register of another domain that
        feeds the reset, and every origin that clears that register to a value asserting the reset, are
        the domain's own reset as well."""
        entry = self.resets[reset]
        members = {id(register) for register in entry["registers"]}
        found, own = set(), set()
        for register in entry["registers"]:
            for bit in register["async"]:
                for root in self.netlist.sources(bit):
                    source_index = self.netlist.driver.get(root)
                    source = None if source_index is None else self.registers[source_index]
                    if source is not None and id(source) in members:
                        continue
                    found.add(self.describe(root))
                    if source is None:
                        continue
                    if source.get("reset"):
                        own.add(source["reset"])
                    elif source["domain"] != entry["domain"]:
                        own.add(f"register {source['name']} ({source['domain']})")
                    if self.asserts(source, register):
                        own |= set(self.origins(source_index))
        return sorted(found), own

    def asserts(self, source, register):
        if source["value"] is None:
            return False
        fixed = {bit: value for bit, value in zip(source["outputs"], source["value"]) if not is_constant(bit)}
        return any(self.netlist.evaluate(bit, fixed, {}) == active for bit, active in register["controls"])

    def origins(self, index):
        """Resets and registers that can change a register without an edge of its clock, each with the
        register on its asynchronous input that carries it."""
        if index in self.memo:
            if self.memo[index] is None:
                raise CheckError(f"asynchronous loop through {self.registers[index]['name']}")
            return self.memo[index]
        register = self.registers[index]
        if register.get("reset"):
            self.memo[index] = {register["reset"]: {register["name"]}}
            return self.memo[index]
        self.memo[index] = None
        found = defaultdict(set)
        for bit in register["async"]:
            for root in self.netlist.sources(bit):
                if root not in self.netlist.driver:
                    raise CheckError(f"register {register['name']} ({register['domain']}) takes an asynchronous "
                                     f"input from {self.describe(root)}, which is no register and no listed "
                                     f"domain reset")
                source_index = self.netlist.driver[root]
                source = self.registers[source_index]
                for origin in self.origins(source_index):
                    found[origin].add(source["name"])
                if source["domain"] != register["domain"] and not source.get("reset"):
                    found[f"register {source['name']} ({source['domain']})"].add(source["name"])
        self.memo[index] = dict(found)
        return self.memo[index]

    def origin_domain(self, origin):
        if origin in self.resets:
            return self.resets[origin]["domain"]
        return re.search(r"\((\w+)\)$", origin).group(1)

    def bounded(self, register, origin):
        for bound in self.bounds:
            if (bound["source"] == self.origin_domain(origin) and bound["destination"] == register["domain"]
                    and bound["pattern"].match(register["name"])):
                return bound
        return None

    def run(self):
        cleared, readers, listed = [], [], []
        reached = {}
        for index, register in enumerate(self.registers):
            if register.get("reset"):
                continue
            for origin, carriers in sorted(self.origins(index).items()):
                if origin in self.own[register["domain"]]:
                    continue
                bound = self.bounded(register, origin)
                entry = {"register": register, "origin": origin, "via": sorted(carriers), "bound": bound}
                (listed if bound else cleared).append(entry)
                if index not in reached:
                    reached[index] = self.netlist.readers(register["outputs"])
                for reader_index in sorted(reached[index]):
                    reader = self.registers[reader_index]
                    if (reader["domain"] != register["domain"] or reader.get("reset")
                            or origin in self.origins(reader_index) or reader["file"] in SYNCHRONIZER_FILES):
                        continue
                    bound = self.bounded(reader, origin)
                    entry = {"register": reader, "origin": origin, "via": [register["name"]], "bound": bound}
                    (listed if bound else readers).append(entry)
        return cleared, merge(readers), merge(listed)


def merge(entries):
    merged = {}
    for entry in entries:
        key = (entry["register"]["name"], entry["origin"])
        if key in merged:
            merged[key]["via"] = sorted(set(merged[key]["via"]) | set(entry["via"]))
        else:
            merged[key] = dict(entry)
    return list(merged.values())

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def group_name(register):
    """Instance that holds a register, counting a synchronizer inside a crossing block as the block."""
    parts = register["name"].split(".")
    depth = 2 if register["file"] in BLOCK_FILES and len(parts) > 2 else 1
    return ".".join(parts[:-depth]) or "(top)", ".".join(parts[-depth:])


def grouped(entries):
    groups = defaultdict(lambda: {"registers": set(), "via": set()})
    for entry in entries:
        instance, local = group_name(entry["register"])
        group = groups[(entry["register"]["domain"], entry["origin"], instance)]
        group["registers"].add(local)
        group["via"].update(entry["via"])
    return sorted(groups.items())


def shorten(names, instance):
    prefix = instance + "."
    return ", ".join(sorted(name.removeprefix(prefix) for name in names))


def report(check, cleared, readers, listed):
    print("Domains")
    for domain, clock in check.domains.items():
        count = sum(1 for register in check.registers if register["domain"] == domain)
        print(f"  {domain:8} {clock:12} {check.clock_driver[domain]:28} {count:6} register cells")
    print("Resets")
    for reset, entry in check.resets.items():
        print(f"  {reset:16} {entry['domain']:8} {entry['synchronizer']:28} from "
              f"{', '.join(check.reset_sources[reset])}")
    print("Own resets of each domain")
    for domain in check.domains:
        print(f"  {domain:8} {', '.join(sorted(check.own[domain]))}")

    for title, entries in (("Cleared by another domain's reset", cleared),
                           ("Reading a cleared register in the same cycle", readers),
                           ("Listed with a routed bound", listed)):
        print(title)
        for (domain, origin, instance), group in grouped(entries):
            print(f"  {domain:8} {origin:24} {instance}: {shorten(group['registers'], instance)}")
            print(f"  {'':8} {'':24} {'through' if entries is cleared else 'from'} "
                  f"{', '.join(sorted(group['via']))}")
        if not entries:
            print("  none")

    print("Register cells by domain and origin")
    counts = defaultdict(lambda: [0, 0, 0])
    for column, entries in enumerate((cleared, readers, listed)):
        for entry in entries:
            counts[(entry["register"]["domain"], entry["origin"])][column] += 1
    print(f"  {'Domain':8} {'Origin':40} {'Cleared':>8} {'Reading':>8} {'Listed':>8}")
    for (domain, origin), (cleared_count, reading_count, listed_count) in sorted(counts.items()):
        print(f"  {domain:8} {origin:40} {cleared_count:8} {reading_count:8} {listed_count:8}")
    print(f"{len(cleared)} cleared, {len(readers)} reading and {len(listed)} listed register cells by origin")
    if cleared or readers:
        print("FAIL registers of a running domain change on another domain's reset without a synchronizer "
              "or a routed bound")
        return 1
    print(f"PASS no register of a running domain changes on another domain's reset "
          f"({len(check.registers)} register cells)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Find registers that another domain's reset changes "
                                                 "asynchronously, and the registers that read them")
    parser.add_argument("--netlist", type=Path, help="elaborated JSON netlist, instead of elaborating")
    parser.add_argument("--build", type=Path, help="folder for the elaborated netlist")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--top", default="grassbird_top")
    parser.add_argument("--source", action="append", type=Path,
                        help="source file, relative to --root (default every rtl/*/*.sv)")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top level")
    parser.add_argument("--domains", type=Path, required=True)
    parser.add_argument("--list", type=Path, help="crossing list whose reset_assert lines bound a path")
    args = parser.parse_args()

    try:
        clocks, resets = read_domains(args.domains)
        bounds = read_bounds(args.list, clocks)
        if args.netlist:
            netlist = args.netlist
        elif args.build:
            sources = args.source or sorted(path.relative_to(args.root) for path in args.root.glob("rtl/*/*.sv"))
            if not sources:
                raise CheckError(f"no sources under {args.root / 'rtl'}")
            netlist = elaborate(args.build, args.top, args.root, sources, args.parameter)
        else:
            raise CheckError("give --netlist or --build")
        check = Check(Netlist(load_module(netlist, args.top)), clocks, resets, bounds)
        cleared, readers, listed = check.run()
    except CheckError as error:
        print(f"reset_crossing: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        # A netlist of an unexpected form must not pass, nor read as a finding.
        traceback.print_exc()
        print(f"reset_crossing: netlist of unexpected form: {error!r}", file=sys.stderr)
        return 2
    return report(check, cleared, readers, listed)


if __name__ == "__main__":
    sys.exit(main())
