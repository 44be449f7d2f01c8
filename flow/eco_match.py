#!/usr/bin/env python3
"""Functional ECO: match a patched netlist against a routed one and write the change."""
import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

import numpy as np

WORDS = 1024
MIN_ONES = 16
SEED = 20261226


# cell library

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def term():
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = term()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, term())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() == "+":
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + text)
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_library(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\n\s*(ff|latch)\s*\(", body) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction is None:
                    continue
                name = pin.group(2)
                if direction.group(1) == "output":
                    function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", rest)
                    tree = None
                    if function and not cell.sequential and not cell.clock_gate:
                        tree = parse_function(function.group(1))
                    cell.outputs[name] = tree
                elif direction.group(1) == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
            cells.setdefault(cell.name, cell)
    return cells


# netlists

def net_name(text):
    """Name as the layout database keeps it: brackets of an escaped identifier stay escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:].strip())
    return text


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        text = read_text(path)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        widths[name] = bits
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_match: {path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_match: {path}: unparsed statement: {statement[:120]}")
            instance = Instance(net_name(match.group(2)), match.group(1))
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
                value = pin.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [net_name(part) for part in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        instance.pins[f"{pin.group(1)}[{bit}]"] = net
                elif value in widths:
                    for bit, net in enumerate(widths[value]):
                        instance.pins[f"{pin.group(1)}[{bit}]"] = net
                else:
                    instance.pins[pin.group(1)] = net_name(value)
            if "'b" in match.group(3):
                raise SystemExit(f"eco_match: {path}: constant connection on {instance.name}")
            self.instances[instance.name] = instance
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None and not instance.pins:
                cell = cells[instance.master] = Cell(instance.master)
            if cell is None:
                raise SystemExit(f"eco_match: {path}: no library cell {instance.master}")
            for pin, net in instance.pins.items():
                if pin_base(pin) in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco_match: {path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


    def is_output(self, instance, pin):
        return pin_base(pin) in self.cells[instance.master].outputs

    def connect(self, name, pin, net):
        instance = self.instances[name]
        old = instance.pins.get(pin)
        if old is not None:
            if self.is_output(instance, pin):
                del self.driver[old]
            else:
                self.loads[old].remove((name, pin))
        instance.pins[pin] = net
        if self.is_output(instance, pin):
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def add(self, name, master, pins):
        if name in self.instances:
            raise SystemExit(f"eco_match: instance {name} exists")
        self.instances[name] = Instance(name, master)
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def remove(self, name):
        instance = self.instances[name]
        for pin in list(instance.pins):
            net = instance.pins[pin]
            if self.is_output(instance, pin):
                del self.driver[net]
            else:
                self.loads[net].remove((name, pin))
        del self.instances[name]


def pin_base(pin):
    return pin.split("[")[0]


def is_register(cell):
    return cell.sequential


def is_macro(cell):
    return (not cell.sequential and not cell.clock_gate and bool(cell.outputs)
            and all(tree is None for tree in cell.outputs.values()))


def is_physical(cell):
    return not cell.inputs and not cell.outputs


# simulation
# Every boundary value (input port, register state, macro output) is drawn
# from its own name, so both netlists see the same values.

def boundary_value(boundary, name):
    """A quarter of the words are uniform. In each other eighth, every value leans to 0 or 1 by its
    own random degree, so that conjunctions of many conditions and wide compares are met too."""
    if name not in boundary:
        digest = hashlib.sha256(f"{SEED}:{name}".encode()).digest()
        generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest[:8], "little")))
        segment = WORDS // 8
        parts = [generator.integers(0, 2**64, size=2 * segment, dtype=np.uint64)]
        for _ in range(6):
            depth = int(generator.integers(1, 7))
            words = generator.integers(0, 2**64, size=(depth, segment), dtype=np.uint64)
            lean = np.bitwise_and if generator.integers(0, 2) else np.bitwise_or
            parts.append(lean.reduce(words, axis=0))
        boundary[name] = np.concatenate(parts)
    return boundary[name]


VARIABLES = {}


def variable_bit(name):
    """Support bit of a boundary value, for the structural support of a net."""
    return 1 << VARIABLES.setdefault(name, len(VARIABLES))


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)


class Simulation:
    def __init__(self, netlist, cells, boundary, clocks):
        self.netlist = netlist
        self.cells = cells
        self.boundary = boundary
        self.clocks = clocks
        self.run()

    def input_nets(self, instance):
        cell = self.cells[instance.master]
        return [net for pin, net in instance.pins.items() if pin_base(pin) not in cell.outputs]

    def run(self):
        netlist, cells = self.netlist, self.cells
        self.values = {}
        self.support = {}
        self.clock_nets = set(self.clocks)
        for port in netlist.inputs:
            self.values[port] = boundary_value(self.boundary, "port:" + port)
            self.support[port] = variable_bit("port:" + port)
        pending = {}
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            if is_physical(cell):
                continue
            outputs = [(pin, net) for pin, net in instance.pins.items() if pin_base(pin) in cell.outputs]
            if is_register(cell):
                state = boundary_value(self.boundary, "reg:" + instance.name)
                for pin, net in outputs:
                    self.values[net] = ~state if pin_base(pin) == "QN" else state
                    self.support[net] = variable_bit("reg:" + instance.name)
            elif is_macro(cell):
                for pin, net in outputs:
                    self.values[net] = boundary_value(self.boundary, f"macro:{instance.name}/{pin}")
                    self.support[net] = variable_bit(f"macro:{instance.name}/{pin}")
            elif cell.clock_gate:
                for pin, net in outputs:
                    self.clock_nets.add(net)
                    self.values[net] = np.zeros(WORDS, dtype=np.uint64)
                    self.support[net] = 0
            else:
                pending[instance.name] = len(self.input_nets(instance))
        waiting = collections.defaultdict(list)
        ready = collections.deque(name for name, count in pending.items() if count == 0)
        for name in pending:
            for net in self.input_nets(netlist.instances[name]):
                waiting[net].append(name)

        def release(net):
            for name in waiting.get(net, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)

        for net in list(self.values):
            release(net)
        self.order = {}
        while ready:
            name = ready.popleft()
            self.order[name] = len(self.order)
            instance = netlist.instances[name]
            if any(net in self.clock_nets for net in self.input_nets(instance)):
                for pin, net in instance.pins.items():
                    if pin_base(pin) in cells[instance.master].outputs:
                        self.clock_nets.add(net)
            support = 0
            for net in self.input_nets(instance):
                support |= self.support[net]
            for net in self.evaluate(instance, self.values):
                self.support[net] = support
                release(net)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            raise SystemExit(f"eco_match: {netlist.path}: {len(left)} cells are not reached from the boundary "
                             f"(a loop or an undriven net), such as {left[:5]}")

    def evaluate(self, instance, values, override=None):
        cell = self.cells[instance.master]
        inputs = {}
        for pin, net in instance.pins.items():
            if pin_base(pin) in cell.outputs:
                continue
            if override is not None and (instance.name, pin) in override:
                inputs[pin] = override[(instance.name, pin)]
            else:
                inputs[pin] = values[net]
        written = []
        for pin, net in instance.pins.items():
            if pin_base(pin) in cell.outputs:
                values[net] = evaluate(cell.outputs[pin], inputs, ONES)
                written.append(net)
        return written

    def combinational(self, name):
        return name in self.order

    def propagate(self, pins, override):
        """Values of the nets downstream of the given load pins once they read the override."""
        netlist = self.netlist
        local = {}
        heap = []
        queued = set()
        for name, pin in pins:
            if self.combinational(name) and name not in queued:
                queued.add(name)
                heap.append((self.order[name], name))
        import heapq
        heapq.heapify(heap)

        class View(dict):
            def __missing__(view, net):
                return self.values[net]
        view = View(local)
        while heap:
            _, name = heapq.heappop(heap)
            instance = netlist.instances[name]
            for net in self.evaluate(instance, view, override):
                local[net] = view[net]
                for load, pin in netlist.loads.get(net, ()):
                    if self.combinational(load) and load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (self.order[load], load))
        return dict(view)


def key(values):
    return hashlib.blake2b(values.tobytes(), digest_size=16).digest()


def ones_count(values):
    return int(np.bitwise_count(values).sum())


def informative(values):
    count = ones_count(values)
    return MIN_ONES <= count <= WORDS * 64 - MIN_ONES


def read_positions(path):
    positions = {}
    text = read_text(path)
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        positions[match.group(1)] = (int(match.group(4)), int(match.group(5)))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    return positions, int(units.group(1))


class Aig:
    """And-inverter graph of both netlists over shared boundary inputs, for a proof by the SAT solver."""

    def __init__(self):
        self.inputs = []
        self.input_literal = {}
        self.gates = []
        self.hashed = {}

    def input(self, name):
        if name not in self.input_literal:
            if self.gates:
                raise SystemExit("eco_match: an input was added after the first gate")
            self.inputs.append(name)
            self.input_literal[name] = 2 * len(self.inputs)
        return self.input_literal[name]

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        found = self.hashed.get((left, right))
        if found is None:
            found = 2 * (len(self.inputs) + len(self.gates) + 1)
            self.gates.append((found, right, left))
            self.hashed[(left, right)] = found
        return found

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def select(self, choose, when_one, when_zero):
        return self.disjunction(self.conjunction(choose, when_one), self.conjunction(choose ^ 1, when_zero))

    def function(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.function(tree[1], pins) ^ 1
        left = self.function(tree[1], pins)
        right = self.function(tree[2], pins)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)

    def write(self, path, outputs):
        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data
        count = len(self.inputs) + len(self.gates)
        with open(path, "wb") as handle:
            handle.write(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(self.gates)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for result, first, second in self.gates:
                handle.write(number(result - first) + number(first - second))


class Endpoint:
    __slots__ = ("instance", "pin", "target", "mask", "kind")

    def __init__(self, instance, pin, target, mask, kind):
        self.instance = instance
        self.pin = pin
        self.target = target
        self.mask = mask
        self.kind = kind


class Eco:
    def __init__(self, arguments, counterexamples=(), restart=False):
        self.arguments = arguments
        self.restart = restart
        self.cells = read_library(arguments.libs)
        self.patched = Netlist(arguments.patched, self.cells)
        self.routed = Netlist(arguments.routed, self.cells)
        self.boundary = {}
        self.psim = Simulation(self.patched, self.cells, self.boundary, arguments.clocks)
        self.rsim = Simulation(self.routed, self.cells, self.boundary, arguments.clocks)
        self.report = collections.OrderedDict()
        self.roots = {}
        self.counter = 0
        self.added = collections.OrderedDict()
        self.new_nets = []
        self.new_net_names = set()
        self.moved_pins = []
        self.counterexamples = list(counterexamples)
        if self.counterexamples:
            self.redraw(self.counterexamples)

    def fresh(self):
        self.counter += 1
        return f"{self.arguments.prefix}_{self.counter}"

    # clock structure

    def gates_of(self, netlist, name):
        """Clock gates between a register's clock pin and the clock root, root first."""
        instance = netlist.instances[name]
        gates = []
        net = instance.pins.get("CLK")
        for _ in range(100):
            if net in self.arguments.clocks:
                self.roots[(netlist.path, name)] = net
                return list(reversed(gates))
            if net not in netlist.driver or netlist.driver[net][0] == "":
                break
            driver = netlist.instances[netlist.driver[net][0]]
            cell = self.cells[driver.master]
            if cell.clock_gate:
                gates.append(driver.name)
                net = driver.pins.get("CLK")
                continue
            inputs = [value for pin, value in driver.pins.items() if pin_base(pin) in cell.inputs]
            if len(inputs) != 1:
                break
            net = inputs[0]
        raise SystemExit(f"eco_match: the clock of {name} reaches no clock port through buffers and gates")

    def enable(self, netlist, values, gates):
        value = ONES.copy()
        for gate in gates:
            value = value & values[netlist.instances[gate].pins["ENA"]]
        return value

    # endpoints

    def endpoints(self):
        cells, patched, routed = self.cells, self.patched, self.routed
        pvalues = self.psim.values
        rvalues = self.rsim.values
        patched_registers = {name for name, inst in patched.instances.items() if is_register(cells[inst.master])}
        routed_registers = {name for name, inst in routed.instances.items() if is_register(cells[inst.master])}
        removed = sorted(routed_registers - patched_registers)
        if removed:
            raise SystemExit(f"eco_match: the patch removes {len(removed)} registers, such as {removed[:3]}; "
                             "a removed scan flop would cut its chain, which this flow does not mend")
        self.new_registers = sorted(patched_registers - routed_registers)
        patched_gates = {name: self.gates_of(patched, name) for name in patched_registers}
        routed_gates = {name: self.gates_of(routed, name) for name in routed_registers}
        self.patched_gates = patched_gates
        self.routed_gates = routed_gates

        endpoints = []
        gate_enable = {}
        changed = 0
        for name in sorted(patched_registers & routed_registers):
            p_instance = patched.instances[name]
            p_enable = self.enable(patched, pvalues, patched_gates[name])
            r_enable = self.enable(routed, rvalues, routed_gates[name])
            p_d = pvalues[p_instance.pins["D"]]
            r_d = rvalues[routed.instances[name].pins["D"]]
            state = boundary_value(self.boundary, "reg:" + name)
            if not np.array_equal((p_enable & p_d) | (~p_enable & state), (r_enable & r_d) | (~r_enable & state)):
                changed += 1
            if not np.array_equal(p_enable, r_enable):
                if len(patched_gates[name]) != 1 or len(routed_gates[name]) != 1:
                    raise SystemExit(f"eco_match: the patch changes the clock gating of {name}, which has "
                                     f"{len(routed_gates[name])} gates in the layout and {len(patched_gates[name])} "
                                     "in the patch; only a change of one gate's enable is supported")
                gate = routed_gates[name][0]
                enable_net = patched.instances[patched_gates[name][0]].pins["ENA"]
                if gate in gate_enable and not np.array_equal(pvalues[gate_enable[gate]], pvalues[enable_net]):
                    raise SystemExit(f"eco_match: registers behind {gate} take different enables in the patch")
                gate_enable[gate] = enable_net
            endpoints.append(Endpoint(name, "D", p_instance.pins["D"], p_enable, "register"))
        for gate, enable_net in sorted(gate_enable.items()):
            endpoints.append(Endpoint(gate, "ENA", enable_net, ONES, "clock gate"))
        for name, instance in patched.instances.items():
            cell = cells[instance.master]
            if not is_macro(cell):
                continue
            for pin, net in instance.pins.items():
                if pin_base(pin) not in cell.outputs:
                    endpoints.append(Endpoint(name, pin, net, ONES, "macro"))
        for port in patched.outputs:
            if re.match(self.arguments.scan_out + r"(\[|$)", port):
                continue
            endpoints.append(Endpoint("", port, port, ONES, "port"))
        self.changed = changed
        self.gates_changed = len(gate_enable)
        return endpoints

    def net_at(self, endpoint):
        if endpoint.instance == "":
            return endpoint.pin
        return self.routed.instances[endpoint.instance].pins.get(endpoint.pin)

    def miss(self, endpoint, value):
        return int(np.bitwise_count((value ^ self.psim.values[endpoint.target]) & endpoint.mask).sum())

    # signatures of the routed nets

    def index_routed(self):
        self.routed_by_key = collections.defaultdict(list)
        names = []
        for net, values in self.rsim.values.items():
            if net in self.rsim.clock_nets or not informative(values):
                continue
            self.routed_by_key[(key(values), self.rsim.support[net])].append(net)
            names.append(net)
        self.candidate_names = names
        self.candidate_matrix = np.stack([self.rsim.values[net] for net in names])

    def matched(self, p_net, old_only=False):
        """Whether the layout has the patched net's function, or its complement; with old_only,
        only nets of the base count, so that a function that the ECO added can serve more loads."""
        values, support = self.psim.values[p_net], self.psim.support[p_net]
        for lookup in (key(values), key(~values)):
            nets = self.routed_by_key.get((lookup, support), ())
            if any(not old_only or net not in self.new_net_names for net in nets):
                return True
        return False

    def fanout(self, pins):
        """Nets downstream of the given load pins through combinational cells."""
        nets = set()
        stack = [name for name, pin in pins]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or name == "" or not self.rsim.combinational(name):
                continue
            seen.add(name)
            instance = self.routed.instances[name]
            for pin, net in instance.pins.items():
                if self.routed.is_output(instance, pin):
                    nets.add(net)
                    stack.extend(load for load, _ in self.routed.loads.get(net, ()))
        return nets

    def best(self, nets, banned):
        routed = self.routed

        def rank(net):
            name, pin = routed.driver.get(net, ("", ""))
            if name == "":
                return (2, 0, net)
            return (1 if routed.instances[name].master.startswith("HB") else 0, len(routed.loads[net]), net)
        nets = [net for net in nets if net not in banned]
        return min(nets, key=rank) if nets else None

    def implement(self, p_net, banned, memo):
        """Routed net that carries the function of a patched net, built from new cells where needed."""
        if p_net in memo:
            return memo[p_net]
        patched = self.patched
        values, support = self.psim.values[p_net], self.psim.support[p_net]
        if informative(values):
            net = self.best(self.routed_by_key.get((key(values), support), ()), banned)
            if net is not None:
                memo[p_net] = net
                return net
            source = self.best(self.routed_by_key.get((key(~values), support), ()), banned)
            if source is not None:
                net = self.new_net(values, support)
                self.add_cell(self.arguments.inverter, {"A": source, "Y": net})
                memo[p_net] = net
                return net
        name, pin = patched.driver[p_net]
        if name == "":
            memo[p_net] = p_net
            return p_net
        instance = patched.instances[name]
        cell = self.cells[instance.master]
        if is_register(cell) or is_macro(cell):
            if name in self.new_register_nets:
                return self.new_register_nets[name]
            memo[p_net] = self.routed.instances[name].pins[pin]
            return memo[p_net]
        pins = {}
        for key_pin, net in instance.pins.items():
            if pin_base(key_pin) not in cell.outputs:
                pins[key_pin] = self.implement(net, banned, memo)
        for key_pin, net in instance.pins.items():
            if pin_base(key_pin) in cell.outputs:
                pins[key_pin] = memo[net] = self.new_net(self.psim.values[net], self.psim.support[net])
        self.add_cell(instance.master, pins)
        return memo[p_net]

    def new_net(self, values, support):
        name = self.fresh()
        self.new_nets.append(name)
        self.new_net_names.add(name)
        self.rsim.values[name] = values
        self.rsim.support[name] = support
        return name

    def add_cell(self, master, pins):
        name = self.fresh()
        self.routed.add(name, master, pins)
        self.added[name] = master
        return name

    # rectification

    def rectify(self, endpoints):
        """Moves load pins of routed nets onto new functions, where that mends endpoints."""
        substitutions = []
        self.score(endpoints)
        for round_index in range(self.arguments.rounds):
            bad = [endpoint for endpoint in endpoints if self.misses[id(endpoint)]]
            print(f"eco_match: round {round_index}: {len(bad)} endpoints differ, {len(self.added)} cells added")
            if not bad:
                break
            self.index_routed()
            cone = self.patched_cone([endpoint.target for endpoint in bad])
            best = None
            tried = set()
            for p_net in self.ordered(cone)[:self.arguments.candidates]:
                for r_net, operation in self.candidates(p_net):
                    if (p_net, r_net, operation) in tried:
                        continue
                    tried.add((p_net, r_net, operation))
                    values = self.function(p_net, r_net, operation)
                    found = self.trial(r_net, values)
                    if found is not None and (best is None or found[0] > best[0]):
                        best = found + (p_net, r_net, operation)
            if best is None:
                break
            gain, pins, p_net, r_net, operation = best
            banned = self.fanout(pins)
            net = self.implement(p_net, banned, {})
            if operation != "same":
                source = net
                support = self.psim.support[p_net]
                if operation in ("and", "or"):
                    support |= self.rsim.support[r_net]
                net = self.new_net(self.function(p_net, r_net, operation), support)
                if operation == "invert":
                    self.add_cell(self.arguments.inverter, {"A": source, "Y": net})
                else:
                    self.add_cell(self.arguments.gates[operation], {"A": r_net, "B": source, "Y": net})
            for name, pin in pins:
                self.routed.connect(name, pin, net)
                self.moved_pins.append((name, pin, net))
            substitutions.append((r_net, p_net, net, len(pins), gain))
            print(f"eco_match: {len(pins)} loads of {r_net} take {operation} {p_net} as {net}, "
                  f"{gain} bits mended")
            self.rsim.run()
            self.score(endpoints)
        self.substitutions.extend(substitutions)

    def score(self, endpoints):
        self.by_net = collections.defaultdict(list)
        self.by_pin = {}
        for endpoint in endpoints:
            self.by_net[self.net_at(endpoint)].append(endpoint)
            self.by_pin[(endpoint.instance, endpoint.pin)] = endpoint
        self.misses = {id(endpoint): self.miss(endpoint, self.rsim.values[self.net_at(endpoint)])
                       for endpoint in endpoints}

    def ordered(self, cone):
        """Unmatched patched nets, those next to new registers first, then those whose inputs all match."""
        unmatched = [net for net in cone if not self.matched(net, old_only=True)]
        near = {}
        frontier = [self.patched.instances[name].pins["QN"] for name in self.added_registers]
        for depth in (1, 2):
            following = []
            for net in frontier:
                for name, pin in self.patched.loads.get(net, ()):
                    instance = self.patched.instances[name]
                    for key_pin, value in instance.pins.items():
                        if self.patched.is_output(instance, key_pin) and value in cone and value not in near:
                            near[value] = depth
                            following.append(value)
            frontier = following
        unmatched_set = set(unmatched)

        def inputs_match(net):
            name, pin = self.patched.driver[net]
            instance = self.patched.instances[name]
            return all(value not in unmatched_set for key_pin, value in instance.pins.items()
                       if not self.patched.is_output(instance, key_pin))
        return sorted(unmatched, key=lambda net: (near.get(net, 3), 0 if inputs_match(net) else 1,
                                                  self.psim.order.get(self.patched.driver[net][0], -1)))

    def function(self, p_net, r_net, operation):
        values = self.psim.values[p_net]
        if operation == "invert":
            return ~values
        if operation == "and":
            return self.rsim.values[r_net] & values
        if operation == "or":
            return self.rsim.values[r_net] | values
        return values

    def candidates(self, p_net):
        """Routed nets that a patched net may replace or gate: nets near its driver's matched inputs, and the nearest nets."""
        nets = []
        name, pin = self.patched.driver[p_net]
        instance = self.patched.instances[name]
        for key_pin, net in instance.pins.items():
            if self.patched.is_output(instance, key_pin):
                continue
            values = self.psim.values[net]
            for lookup in (values, ~values):
                for r_net in self.routed_by_key.get((key(lookup), self.psim.support[net]), ())[:1]:
                    r_net = self.root(r_net)
                    nets.append(r_net)
                    level = [r_net]
                    for depth in range(self.arguments.depth):
                        following = []
                        for level_net in level:
                            for load, load_pin in self.leaf_loads(level_net):
                                if not self.rsim.combinational(load):
                                    continue
                                load_instance = self.routed.instances[load]
                                for out_pin, out in load_instance.pins.items():
                                    if self.routed.is_output(load_instance, out_pin):
                                        following.append(out)
                        nets.extend(following)
                        level = following
        values = self.psim.values[p_net]
        for lookup in (values, ~values):
            differ = np.bitwise_count(self.candidate_matrix ^ lookup).sum(axis=1)
            either = np.bitwise_count(self.candidate_matrix | lookup).sum(axis=1)
            distance = differ / np.maximum(either, 1)
            for index in np.argsort(distance, kind="stable")[:self.arguments.nearest]:
                if differ[index]:
                    nets.append(self.root(self.candidate_names[index]))
        found = []
        for net in dict.fromkeys(nets[:self.arguments.max_nets]):
            if net in self.rsim.clock_nets:
                continue
            for operation in ("same", "invert", "and", "or"):
                found.append((net, operation))
        return found

    def root(self, net):
        """The net at the head of a chain of buffers that ends in the given net."""
        for _ in range(50):
            name, pin = self.routed.driver.get(net, ("", ""))
            if name == "":
                return net
            instance = self.routed.instances[name]
            if not re.match(r"(BUF|HB)", instance.master) or instance.pins["A"] in self.rsim.clock_nets:
                return net
            net = instance.pins["A"]
        return net

    def leaf_loads(self, net):
        """Load pins of a net and of the buffers that it drives."""
        pins = []
        stack = [net]
        while stack and len(pins) <= self.arguments.max_loads:
            net = stack.pop()
            for name, pin in self.routed.loads.get(net, ()):
                instance = self.routed.instances[name]
                if re.match(r"(BUF|HB)", instance.master) and self.rsim.combinational(name):
                    stack.append(instance.pins["Y"])
                else:
                    pins.append((name, pin))
        return pins[:self.arguments.max_loads]

    def trial(self, r_net, values):
        """Gain of moving load pins of a routed net onto the given function: each pin alone, then the useful ones together."""
        pins = self.leaf_loads(r_net)
        if not pins or self.gain(pins, values)[2] == 0:
            return None
        useful = []
        for pin in pins:
            gain, broken, mended = self.gain([pin], values)
            if gain > 0 and not broken:
                useful.append((gain, pin))
        if not useful:
            return None
        chosen = [pin for gain, pin in useful]
        gain, broken, mended = self.gain(chosen, values)
        if broken or gain <= 0 or mended == 0:
            return None
        return (gain, chosen)

    def gain(self, pins, values):
        """Bits of endpoints mended, whether a matching endpoint breaks, and endpoints mended in full."""
        override = {pin: values for pin in pins}
        changed = self.rsim.propagate(pins, override)
        gain = 0
        broken = False
        mended = 0
        checked = []
        for pin in pins:
            if pin in self.by_pin:
                checked.append((self.by_pin[pin], values))
        for net, new_values in changed.items():
            for endpoint in self.by_net.get(net, ()):
                if (endpoint.instance, endpoint.pin) not in override:
                    checked.append((endpoint, new_values))
        for endpoint, new_values in checked:
            after = self.miss(endpoint, new_values)
            before = self.misses[id(endpoint)]
            gain += before - after
            broken |= before == 0 and after > 0
            mended += before > 0 and after == 0
        return gain, broken, mended

    def patched_cone(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            name, pin = self.patched.driver.get(net, ("", ""))
            if name == "" or not self.psim.combinational(name):
                continue
            cone.add(net)
            instance = self.patched.instances[name]
            stack.extend(value for key_pin, value in instance.pins.items() if not self.patched.is_output(instance, key_pin))
        return cone

    def run(self):
        endpoints = self.endpoints()
        self.report["registers"] = len(self.patched_gates)
        self.report["registers with a new next state"] = self.changed
        self.report["registers added"] = len(self.new_registers)
        self.report["clock gates with a new enable"] = self.gates_changed
        self.added_registers = list(self.new_registers)
        self.new_register_nets = {}
        for name in self.added_registers:
            instance = self.patched.instances[name]
            match = re.match(r"DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$", instance.master)
            if not match or self.patched_gates[name]:
                raise SystemExit(f"eco_match: new register {name} ({instance.master}, "
                                 f"{len(self.patched_gates[name])} clock gates) has no ungated scan twin")
            net = self.new_net(self.psim.values[instance.pins["QN"]], self.psim.support[instance.pins["QN"]])
            self.new_register_nets[name] = net
            self.routed.add(name, f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}",
                            {"QN": net, "CLK": self.roots[(self.patched.path, name)]})
            self.added[name] = self.routed.instances[name].master
        self.substitutions = []
        self.rewired = 0

        # Each draw of boundary values mends what it finds, until a later,
        # independent draw finds nothing. The SAT solver then compares every
        # endpoint, and its counterexamples make the next draw.
        self.mend(endpoints, first=True)
        for draw in range(1, self.arguments.draws + 1):
            self.redraw()
            endpoints = self.endpoints()
            self.score(endpoints)
            left = [endpoint for endpoint in endpoints if self.misses[id(endpoint)]]
            print(f"eco_match: draw {draw}: {len(left)} endpoints differ")
            if not left:
                break
            self.mend(endpoints)
        else:
            raise SystemExit(f"eco_match: no draw of {self.arguments.draws} came out clean")
        for proof in range(1, self.arguments.proofs + 1):
            counterexamples, log = self.prove(endpoints, os.path.join(self.arguments.work, f"proof_{proof}"))
            print(f"eco_match: proof {proof}: {len(counterexamples)} endpoints differ, such as "
                  f"{[endpoint.instance + '/' + endpoint.pin for endpoint, bits in counterexamples[:4]]}")
            if not counterexamples:
                self.report["proof"] = f"{len(endpoints)} endpoints equal by the SAT solver, proof {proof}"
                break
            self.counterexamples.extend(bits for endpoint, bits in counterexamples)
            if self.restart:
                # the match starts again from the base, with these patterns in its first draw
                return self.counterexamples
            self.redraw(self.counterexamples)
            endpoints = self.endpoints()
            self.mend(endpoints, rectify=self.arguments.rectify_counterexamples)
        else:
            raise SystemExit(f"eco_match: {self.arguments.proofs} proofs still found endpoints that differ")
        self.report["load pins moved to new functions"] = sum(item[3] for item in self.substitutions)
        self.report["endpoints rewired"] = self.rewired

        removed = self.remove_dead()
        self.place()
        self.stitch()
        self.report["cells added"] = len(self.added)
        self.report["cells removed"] = len(removed)
        self.report["added by cell"] = dict(sorted(collections.Counter(self.added.values()).items()))
        self.report["removed by cell"] = dict(sorted(collections.Counter(removed.values()).items()))
        self.report["nets added"] = len(self.new_nets)
        self.report["patterns"] = WORDS * 64
        self.removed = removed
        self.write_tcl()
        with open(self.arguments.report, "w") as handle:
            json.dump(self.report, handle, indent=2)
            handle.write("\n")
        for item, value in self.report.items():
            print(f"eco_match: {item}: {value}")

    def mend(self, endpoints, first=False, rectify=True):
        """Rectification on the current draw, then cones of their own for the endpoints left."""
        if rectify:
            self.rectify(endpoints)
        self.index_routed()
        memo = {}
        for endpoint in endpoints:
            net = self.net_at(endpoint)
            if self.miss(endpoint, self.rsim.values[net]) == 0:
                continue
            if endpoint.kind == "port":
                raise SystemExit(f"eco_match: output port {endpoint.pin} differs, which needs a port path rebuilt")
            new = self.implement(endpoint.target, set(), memo)
            print(f"eco_match: {endpoint.instance}/{endpoint.pin} takes its own cone as {new}")
            self.routed.connect(endpoint.instance, endpoint.pin, new)
            self.moved_pins.append((endpoint.instance, endpoint.pin, new))
            self.rewired += 1
        if first:
            for name in self.added_registers:
                new = self.implement(self.patched.instances[name].pins["D"], set(), memo)
                self.routed.connect(name, "D", new)
        self.rsim.run()
        self.score(endpoints)
        left = [endpoint for endpoint in endpoints if self.misses[id(endpoint)]]
        if left:
            raise SystemExit(f"eco_match: {len(left)} endpoints still differ after the change")

    def literals(self, netlist, simulation, aig):
        cells = self.cells
        literal = {}
        for port in netlist.inputs:
            literal[port] = aig.input("port:" + port)
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if pin_base(pin) not in cell.outputs:
                    continue
                if is_register(cell):
                    state = aig.input("reg:" + instance.name)
                    literal[net] = state ^ 1 if pin_base(pin) == "QN" else state
                elif is_macro(cell):
                    literal[net] = aig.input(f"macro:{instance.name}/{pin}")
                elif cell.clock_gate:
                    literal[net] = 0
        for name in sorted(simulation.order, key=simulation.order.get):
            instance = netlist.instances[name]
            cell = cells[instance.master]
            pins = {pin: literal[net] for pin, net in instance.pins.items() if pin_base(pin) not in cell.outputs}
            for pin, net in instance.pins.items():
                if pin_base(pin) in cell.outputs:
                    literal[net] = aig.function(cell.outputs[pin], pins)
        return literal

    def prove(self, endpoints, folder):
        """Each endpoint's next state in both netlists, compared by the SAT solver; returns the counterexamples."""
        aig = Aig()
        names = set()
        for netlist in (self.patched, self.routed):
            names.update("port:" + port for port in netlist.inputs)
            for instance in netlist.instances.values():
                cell = self.cells[instance.master]
                if is_register(cell):
                    names.add("reg:" + instance.name)
                elif is_macro(cell):
                    names.update(f"macro:{instance.name}/{pin}" for pin in instance.pins if pin_base(pin) in cell.outputs)
        for name in sorted(names):
            aig.input(name)
        patched = self.literals(self.patched, self.psim, aig)
        routed = self.literals(self.routed, self.rsim, aig)
        outputs = []
        for endpoint in endpoints:
            if endpoint.kind == "register":
                state = aig.input("reg:" + endpoint.instance)
                sides = []
                for netlist, literal, gates in ((self.patched, patched, self.patched_gates),
                                                (self.routed, routed, self.routed_gates)):
                    enable = 1
                    for gate in gates[endpoint.instance]:
                        enable = aig.conjunction(enable, literal[netlist.instances[gate].pins["ENA"]])
                    data = literal[netlist.instances[endpoint.instance].pins["D"]]
                    sides.append(aig.select(enable, data, state))
                outputs.append(aig.exclusive(*sides))
            else:
                outputs.append(aig.exclusive(patched[endpoint.target], routed[self.net_at(endpoint)]))
        os.makedirs(folder, exist_ok=True)
        aig.write(os.path.join(folder, "miter.aig"), outputs)
        script = (f"&r miter.aig; &st; &fraig -x -C {self.arguments.conflicts}; &sat -a -z -C {self.arguments.conflicts}; "
                  "&w rest.aig; &put; write_cex miter.cex")
        for stale in ("miter.cex", "long.cex", "rest.aig", "rest_long.aig"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        result = subprocess.run([self.arguments.solver, "-c", script], cwd=folder, capture_output=True, text=True)
        with open(os.path.join(folder, "solver.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise SystemExit(f"eco_match: the SAT solver failed, see {folder}/solver.log")
        counterexamples = self.read_counterexamples(os.path.join(folder, "miter.cex"), endpoints, aig.inputs)
        undecided = self.open_outputs(os.path.join(folder, "rest.aig")) - len(counterexamples)
        if undecided:
            # outputs left open at the conflict limit get a second, far longer try
            script = (f"&r rest.aig; &fraig -x -C {100 * self.arguments.conflicts}; "
                      f"&sat -a -z -C {100 * self.arguments.conflicts}; &w rest_long.aig; &put; write_cex long.cex")
            result = subprocess.run([self.arguments.solver, "-c", script], cwd=folder, capture_output=True, text=True)
            if result.returncode != 0:
                raise SystemExit(f"eco_match: the SAT solver failed on the open outputs in {folder}")
            found = self.read_counterexamples(os.path.join(folder, "long.cex"), endpoints, aig.inputs)
            left = self.open_outputs(os.path.join(folder, "rest_long.aig")) - len(found)
            print(f"eco_match: {undecided} endpoints open at the conflict limit, {len(found)} then differ, {left} stay open")
            if left:
                raise SystemExit(f"eco_match: {left} endpoints undecided by the SAT solver, see {folder}")
            counterexamples += found
        return counterexamples, result.stdout

    def read_counterexamples(self, path, endpoints, inputs):
        counterexamples = []
        text = open(path).read() if os.path.exists(path) else ""
        current = None
        for line in text.splitlines():
            found = re.match(r"# CEX for output (\d+)", line)
            if found:
                current = int(found.group(1))
            elif current is not None and re.match(r"[01]+", line.strip()):
                # the last line ends with the solver's closing mark
                bits = re.match(r"[01]+", line.strip()).group(0)
                if len(bits) != len(inputs):
                    raise SystemExit(f"eco_match: a counterexample of {len(bits)} bits for {len(inputs)} inputs")
                counterexamples.append((endpoints[current], dict(zip(inputs, bits))))
                current = None
        return counterexamples

    def open_outputs(self, path):
        """Outputs of an AIGER file that are not constant 0, as the solver leaves the unproved ones."""
        data = open(path, "rb").read()
        end = data.index(b"\n")
        count = int(data[:end].split()[4])
        outputs = data[end + 1:].split(b"\n", count)[:count]
        return sum(1 for literal in outputs if int(literal) != 0)

    def redraw(self, counterexamples=()):
        """A new, independent draw of boundary values for both netlists. Counterexamples of the
        SAT solver fill the first quarter of the patterns, each repeated."""
        global SEED
        SEED += 1
        self.boundary = {}
        if counterexamples:
            names = list(counterexamples[0])
            for name in names:
                boundary_value(self.boundary, name)
            examples = np.array([[example[name] == "1" for name in names] for example in counterexamples],
                                dtype=np.uint8)
            bits = np.ascontiguousarray(examples[np.arange(WORDS * 16) % len(counterexamples)].T)
            packed = np.packbits(bits, axis=1, bitorder="little").view(np.uint64)
            for index, name in enumerate(names):
                self.boundary[name][:WORDS // 4] = packed[index]
        self.psim = Simulation(self.patched, self.cells, self.boundary, self.arguments.clocks)
        self.rsim = Simulation(self.routed, self.cells, self.boundary, self.arguments.clocks)

    def remove_dead(self):
        """Combinational cells of the layout whose outputs no longer reach an endpoint."""
        routed = self.routed
        live = set()
        stack = []
        for name, instance in routed.instances.items():
            if not self.rsim.combinational(name):
                stack.extend(net for pin, net in instance.pins.items() if not routed.is_output(instance, pin))
        stack.extend(routed.outputs)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name, pin = routed.driver.get(net, ("", ""))
            if name == "" or name in live or not self.rsim.combinational(name):
                continue
            live.add(name)
            instance = routed.instances[name]
            stack.extend(value for key_pin, value in instance.pins.items() if not routed.is_output(instance, key_pin))
        removed = collections.OrderedDict()
        for name in list(routed.instances):
            if self.rsim.combinational(name) and name not in live:
                instance = routed.instances[name]
                outputs = [net for pin, net in instance.pins.items() if routed.is_output(instance, pin)]
                if any(net in self.rsim.clock_nets for net in outputs):
                    raise SystemExit(f"eco_match: clock cell {name} would be removed")
                if name in self.added:
                    # a cone that a later draw replaced
                    del self.added[name]
                else:
                    removed[name] = instance.master
                routed.remove(name)
        return removed

    def place(self):
        """New cells at the mean of the cells that they connect to, new ones found in turns."""
        positions, self.dbu = read_positions(self.arguments.def_file)
        self.positions = positions
        self.estimate = {}
        if not self.added:
            return
        routed = self.routed
        estimate = {}
        touched = []
        for name in self.added:
            for pin, net in routed.instances[name].pins.items():
                pins = [routed.driver[net]] if net in routed.driver else []
                pins += routed.loads.get(net, [])
                touched.extend(other for other, _ in pins if other in positions)
        if not touched:
            raise SystemExit("eco_match: the new cells connect to no placed cell")
        centre = (sum(positions[name][0] for name in touched) / len(touched),
                  sum(positions[name][1] for name in touched) / len(touched))
        for name in self.added:
            estimate[name] = centre
        for _ in range(30):
            for name in self.added:
                points = []
                for pin, net in routed.instances[name].pins.items():
                    others = [routed.driver[net]] if net in routed.driver else []
                    others += routed.loads.get(net, [])
                    if len(others) > 16:
                        continue
                    for other, _ in others:
                        if other == name or other == "":
                            continue
                        points.append(positions.get(other) or estimate.get(other))
                points = [point for point in points if point is not None]
                if points:
                    estimate[name] = (sum(point[0] for point in points) / len(points),
                                      sum(point[1] for point in points) / len(points))
        self.positions = positions
        self.estimate = {name: (int(x), int(y)) for name, (x, y) in estimate.items()}

    def chain_of(self, name):
        """Scan input port that reaches a flop, through flops and buffers, and the flop's place in the chain."""
        routed = self.routed
        count = 0
        net = routed.instances[name].pins["SI"]
        for _ in range(100000):
            driver, pin = routed.driver.get(net, ("", ""))
            if driver == "":
                return net, count
            instance = routed.instances[driver]
            if self.cells[instance.master].sequential:
                count += 1
                net = instance.pins["SI"]
            else:
                net = instance.pins["A"]
        raise SystemExit(f"eco_match: the scan chain of {name} has no start")

    def chain_lengths(self):
        lengths = collections.Counter()
        for name, instance in self.routed.instances.items():
            if instance.master.startswith("SDF") and "SI" in instance.pins:
                lengths[self.chain_of(name)[0]] += 1
        return dict(sorted(lengths.items()))

    def stitch(self):
        """Each new flop takes the nearest leaf of its clock and enters the chain before a flop of that leaf."""
        routed = self.routed
        before = self.chain_lengths()
        self.new_flops = collections.OrderedDict()
        for name in self.added_registers:
            x, y = self.estimate[name]
            root = self.roots[(self.patched.path, name)]
            flops = [other for other, gates in self.routed_gates.items()
                     if not gates and other not in self.added and self.roots[(self.routed.path, other)] == root]

            def distance(other):
                ox, oy = self.positions[other]
                return abs(ox - x) + abs(oy - y)

            for neighbour in sorted(flops, key=distance):
                previous = routed.driver.get(routed.instances[neighbour].pins["SI"], ("", ""))[0]
                source = previous
                while source and not self.cells[routed.instances[source].master].sequential:
                    source = routed.driver.get(routed.instances[source].pins["A"], ("", ""))[0]
                if source and source in self.routed_gates and \
                        routed.instances[source].pins["CLK"] == routed.instances[neighbour].pins["CLK"]:
                    break
            else:
                raise SystemExit(f"eco_match: no ungated flop in a chain for {name}")
            leaf = routed.instances[neighbour].pins["CLK"]
            routed.connect(name, "CLK", leaf)
            routed.connect(name, "SE", routed.instances[neighbour].pins["SE"])
            routed.connect(name, "SI", routed.instances[neighbour].pins["SI"])
            routed.connect(neighbour, "SI", routed.instances[name].pins["QN"])
            self.moved_pins.append((neighbour, "SI", routed.instances[name].pins["QN"]))
            self.new_flops[name] = (leaf, neighbour)
        after = self.chain_lengths()
        self.report["flops added to chains"] = {name: f"leaf {leaf}, before {neighbour}"
                                                for name, (leaf, neighbour) in self.new_flops.items()}
        self.report["chain lengths before"] = before
        self.report["chain lengths after"] = after
        if len(after) != len(before):
            raise SystemExit("eco_match: the number of scan chains changed")

    def write_tcl(self):
        routed = self.routed
        lines = []
        for net in self.new_nets:
            if net in routed.driver or net in routed.loads:
                lines.append(f"eco_net {{{net}}}")
        for name, master in self.added.items():
            x, y = self.estimate[name]
            lines.append(f"eco_cell {{{name}}} {master} {x} {y}")
        for name in self.added:
            for pin, net in sorted(routed.instances[name].pins.items()):
                lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        for name, pin, net in self.moved_pins:
            if name in self.added or name not in routed.instances:
                continue
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        for name in self.removed:
            lines.append(f"eco_remove {{{name}}}")
        with open(self.arguments.tcl, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--scan-out", default="scan_out", help="scan output ports, which the layout adds its chains to")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_r11")
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--draws", type=int, default=4)
    parser.add_argument("--solver", default="yosys-abc")
    parser.add_argument("--proofs", type=int, default=10)
    parser.add_argument("--attempts", type=int, default=3)
    parser.add_argument("--rectify-counterexamples", action="store_true",
                        help="also move load pins where the SAT solver's counterexamples show a difference")
    parser.add_argument("--work", default=".", help="folder for the SAT solver's files")
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--candidates", type=int, default=60)
    parser.add_argument("--nearest", type=int, default=2)
    parser.add_argument("--max-loads", type=int, default=48)
    parser.add_argument("--max-nets", type=int, default=24)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.gates = {"and": arguments.and_gate, "or": arguments.or_gate}
    # A match whose proof fails starts again with the counterexamples in its
    # draws, so that the load pins it moves are chosen on them too; the last
    # attempt mends what is left with cones of their own.
    counterexamples = []
    for attempt in range(1, arguments.attempts + 1):
        print(f"eco_match: attempt {attempt} with {len(counterexamples)} counterexamples")
        found = Eco(arguments, counterexamples, restart=attempt < arguments.attempts).run()
        if found is None:
            break
        counterexamples = found


if __name__ == "__main__":
    main()
