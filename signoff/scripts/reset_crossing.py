#!/usr/bin/env python3
"""Registers cleared asynchronously by a reset port that feed registers of the same clock which that port leaves alone."""

import argparse
import re
import sys
import traceback
from pathlib import Path


class CheckError(Exception):
    pass


def expression_pins(expression, pins):
    return {name for name in re.findall(r"[A-Za-z_]\w*", expression or "") if name in pins}


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s+|/\*.*?\*/|\\[ \t]*\r?\n'
    r'|("(?:[^"\\]|\\.)*")'
    r'|([(){}:;,])'
    r'|((?:[^\s(){}:;,"\\\[]|\[[^\]\n]*\])+)'
    r'|(.)', re.S)


class Group:
    __slots__ = ("kind", "name", "attributes", "children")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[-1] if values else None

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def parse_liberty(path):
    text = path.read_text()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastindex is None:
            continue
        if match.lastindex == 4:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read {match.group(4)!r}")
        kind = ("string", "symbol", "word")[match.lastindex - 1]
        value = match.group(match.lastindex)
        if kind == "string":
            value = value[1:-1]
        tokens.append((kind, value, match.start()))

    def where(index):
        position = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def symbol(index, value):
        return index < len(tokens) and tokens[index][0] == "symbol" and tokens[index][1] == value

    root = Group("root", None)
    stack = [root]
    index = 0
    while index < len(tokens):
        if symbol(index, "}"):
            if len(stack) == 1:
                raise CheckError(f"{where(index)}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        if symbol(index, ";"):
            index += 1
            continue
        kind, name, _ = tokens[index]
        if kind == "symbol":
            raise CheckError(f"{where(index)}: unexpected {name!r}")
        index += 1
        if symbol(index, ":"):
            if index + 1 >= len(tokens) or tokens[index + 1][0] == "symbol":
                raise CheckError(f"{where(index)}: attribute {name} has no value")
            stack[-1].attributes.setdefault(name, []).append(tokens[index + 1][1])
            index += 2
        elif symbol(index, "("):
            arguments = []
            index += 1
            while not symbol(index, ")"):
                if index >= len(tokens):
                    raise CheckError(f"{where(index)}: unclosed parenthesis after {name}")
                if tokens[index][0] != "symbol":
                    arguments.append(tokens[index][1])
                elif tokens[index][1] != ",":
                    raise CheckError(f"{where(index)}: unexpected {tokens[index][1]!r} in {name}(...)")
                index += 1
            index += 1
            if symbol(index, "{"):
                group = Group(name, arguments[0] if arguments else "")
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
        else:
            raise CheckError(f"{where(index)}: {name} is neither an attribute nor a group")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.kind = None
        self.problem = None
        self.directions = {}
        self.buses = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.enable_pins = set()
        self.out_pin = None
        self.function = {}
        self.timed_to = {}


def timing_relations(group, kinds):
    related = set()
    for timing in group.walk("timing"):
        timing_type = timing.attribute("timing_type") or "combinational"
        if timing_type in kinds:
            related.update((timing.attribute("related_pin") or "").split())
    return related


CONSTRAINT_TIMING = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
LAUNCH_TIMING = {"rising_edge", "falling_edge"}


def read_cell(group, types, source):
    cell = Cell(group.name, source)
    groups = {}
    for pin in group.groups("pin"):
        cell.directions[pin.name] = pin.attribute("direction")
        groups[pin.name] = pin
    local_types = {child.name: child for child in group.groups("type")}
    for bus in group.groups("bus"):
        bus_type = local_types.get(bus.attribute("bus_type")) or types.get(bus.attribute("bus_type"))
        if bus_type is None:
            raise CheckError(f"{source}: bus {bus.name} of {cell.name} has no type {bus.attribute('bus_type')}")
        first, last = int(bus_type.attribute("bit_from")), int(bus_type.attribute("bit_to"))
        step = -1 if first > last else 1
        bits = [f"{bus.name}[{bit}]" for bit in range(first, last + step, step)]
        cell.buses[bus.name] = bits
        for bit in bits:
            cell.directions[bit] = bus.attribute("direction")
            groups[bit] = bus
    for pin, direction in list(cell.directions.items()):
        if direction == "internal":
            del cell.directions[pin]
        elif direction not in ("input", "output", "inout"):
            raise CheckError(f"{source}: pin {pin} of {cell.name} has direction {direction}")
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    storage = group.groups("ff") + group.groups("latch")

    if group.attribute("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
        for pin, pin_group in groups.items():
            if pin_group.attribute("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin)
            if "true" in (pin_group.attribute("clock_gate_enable_pin"), pin_group.attribute("clock_gate_test_pin")):
                cell.enable_pins.add(pin)
            if pin_group.attribute("clock_gate_out_pin") == "true":
                cell.out_pin = pin
        if len(cell.clock_pins) != 1 or not cell.enable_pins or cell.out_pin is None:
            cell.problem = "clock gate without one clock pin, an enable and an output"
    elif storage:
        cell.kind = "register"
        for element in storage:
            cell.clock_pins |= expression_pins(element.attribute("clocked_on"), cell.directions)
            cell.clock_pins |= expression_pins(element.attribute("enable"), cell.directions)
            cell.async_pins |= expression_pins(element.attribute("clear"), cell.directions)
            cell.async_pins |= expression_pins(element.attribute("preset"), cell.directions)
        if not cell.clock_pins:
            cell.problem = "register without a clock pin"
    elif group.groups("statetable"):
        cell.kind = "unsupported"
        cell.problem = "state table outside a clock gate"
    elif any(pin_group.attribute("clock") == "true" for pin_group in groups.values()):
        cell.kind = "macro"
        cell.clock_pins = {pin for pin, pin_group in groups.items()
                           if pin_group.attribute("clock") == "true" and cell.directions[pin] == "input"}
        for pin, direction in cell.directions.items():
            if pin in cell.clock_pins or direction == "inout":
                continue
            kinds = CONSTRAINT_TIMING if direction == "input" else LAUNCH_TIMING
            cell.timed_to[pin] = timing_relations(groups[pin], kinds) & cell.clock_pins
            if direction == "output" and not cell.timed_to[pin]:
                cell.problem = f"output {pin} launched by no clock pin"
    elif not outputs:
        cell.kind = "physical"
    else:
        cell.kind = "combinational"
        for pin in outputs:
            function = groups[pin].attribute("function")
            if function is None and groups[pin].attribute("three_state") is None:
                cell.problem = f"output {pin} has no function"
            cell.function[pin] = function
    return cell


def read_liberties(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"no Liberty file {path}")
        root = parse_liberty(path)
        libraries = root.groups("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            types = {child.name: child for child in library.groups("type")}
            for group in library.groups("cell"):
                if group.name in cells:
                    raise CheckError(f"cell {group.name} in both {cells[group.name].source} and {path}")
                cells[group.name] = read_cell(group, types, path)
    return cells


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|([()\[\]{},;.:=])"
    r"|(.)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    size, body = literal.split("'")
    body = body.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[body[0].lower()]
    digits = body[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {literal} holds unknown bits")
    value = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def parse_verilog(path):
    text = path.read_text()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.lastindex is None:
            continue
        if match.lastindex == 5:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read {match.group(5)!r}")
        kind = ("escaped", "number", "name", "symbol")[match.lastindex - 1]
        value = match.group(match.lastindex)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    tokens.append(("end", "", len(text)))
    netlist = Netlist()
    position = 0

    def error(message):
        line = text.count("\n", 0, tokens[min(position, len(tokens) - 1)][2]) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def peek(value=None):
        kind, token, _ = tokens[position]
        return token == value and kind == "symbol" if value is not None else tokens[position]

    def take(value=None):
        nonlocal position
        kind, token, _ = tokens[position]
        if kind == "end":
            error("unexpected end of the file")
        if value is not None and (kind != "symbol" or token != value):
            error(f"expected {value!r}, found {token!r}")
        position += 1
        return kind, token

    def identifier():
        kind, token = take()
        if kind not in ("name", "escaped"):
            error(f"expected a name, found {token!r}")
        return token

    def number():
        kind, token = take()
        if kind != "number" or "'" in token:
            error(f"expected a number, found {token!r}")
        return int(token)

    def bit_range():
        if not peek("["):
            return None
        take("[")
        left = number()
        take(":")
        right = number()
        take("]")
        return left, right

    def expand(name, selection=None):
        width = netlist.widths.get(name)
        if selection is None:
            if width is None:
                return [name]
            left, right = width
        else:
            left, right = selection
            if width is None:
                error(f"{name} is selected by bits but declared without a range")
        step = -1 if left > right else 1
        return [f"{name}[{bit}]" for bit in range(left, right + step, step)]

    def expression():
        if peek("{"):
            take("{")
            bits = expression()
            while peek(","):
                take(",")
                bits += expression()
            take("}")
            return bits
        kind, token, _ = peek()
        if kind == "number":
            take()
            return constant_bits(token)
        name = identifier()
        if peek("["):
            take("[")
            left = number()
            right = left
            if peek(":"):
                take(":")
                right = number()
            take("]")
            if left == right:
                if name not in netlist.widths:
                    error(f"{name} is selected by a bit but declared without a range")
                return [f"{name}[{left}]"]
            return expand(name, (left, right))
        return expand(name)

    kind, token = take()
    if token != "module":
        error("expected a module")
    netlist.module = identifier()
    take("(")
    while not peek(")"):
        identifier()
        if peek(","):
            take(",")
    take(")")
    take(";")
    while True:
        kind, token, _ = peek()
        if kind == "end":
            error("no endmodule")
        if kind == "name" and token == "endmodule":
            take()
            break
        if kind == "name" and token in ("input", "output", "inout", "wire"):
            take()
            selection = bit_range()
            while True:
                name = identifier()
                if selection is not None:
                    netlist.widths[name] = selection
                if token != "wire":
                    netlist.ports[name] = token
                if not peek(","):
                    break
                take(",")
            take(";")
            continue
        if kind == "name" and token == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                error(f"assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
            continue
        master = identifier()
        name = identifier()
        take("(")
        connections = {}
        while not peek(")"):
            take(".")
            pin = identifier()
            take("(")
            connections[pin] = [] if peek(")") else expression()
            take(")")
            if peek(","):
                take(",")
            elif not peek(")"):
                error(f"expected ',' or ')' after pin {pin} of {name}")
        take(")")
        take(";")
        netlist.instances.append((master, name, connections))
    if peek()[0] != "end":
        error("text after endmodule")
    return netlist


# Connectivity

class Register:
    def __init__(self, name, instance, cell):
        self.name = name
        self.instance = instance
        self.cell = cell
        self.clock_net = None
        self.async_nets = []
        self.data = []
        self.clock = None
        self.gates = []


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        self.input_ports = set()
        for name, direction in netlist.ports.items():
            bits = [name] if name not in netlist.widths else \
                [f"{name}[{bit}]" for bit in self.span(netlist.widths[name])]
            if direction == "input":
                self.input_ports.update(bits)
        for left, right in netlist.assigns:
            left, right = find(left), find(right)
            if left == right:
                continue
            if left in self.input_ports or left.startswith("1'b"):
                parent[right] = left
            else:
                parent[left] = right
        self.find = find

        self.driver = {}
        self.registers = []
        self.register_of_output = {}
        self.undriven = set()
        self.instances = {}
        self.counts = {}
        missing = set()
        for master, name, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            if cell.problem:
                raise CheckError(f"{name}: cell {master} cannot be checked ({cell.problem})")
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    if bits and len(bits) != len(cell.buses[pin]):
                        raise CheckError(f"{name}: {len(bits)} nets on bus {pin} of {len(cell.buses[pin])} bits")
                    pins.update(zip(cell.buses[pin], (find(bit) for bit in bits)))
                elif pin in cell.directions:
                    if len(bits) > 1:
                        raise CheckError(f"{name}: {len(bits)} nets on pin {pin} of {master}")
                    if bits:
                        pins[pin] = find(bits[0])
                else:
                    raise CheckError(f"{name}: {master} has no pin {pin} in the Liberty")
            if name in self.instances:
                raise CheckError(f"two instances named {name}")
            self.instances[name] = (cell, pins)
            self.counts[cell.kind] = self.counts.get(cell.kind, 0) + 1
            for pin, net in pins.items():
                if cell.directions[pin] != "output":
                    continue
                if net.startswith("1'b") or net in self.input_ports:
                    raise CheckError(f"{name}: output {pin} drives {net}")
                if net in self.driver:
                    raise CheckError(f"net {net} driven by {self.driver[net][0]} and {name}")
                self.driver[net] = (name, pin)
            self.add_registers(name, cell, pins)
        if missing:
            raise CheckError(f"cells missing from the Liberty: {' '.join(sorted(missing))}")
        for cell, pins in self.instances.values():
            for pin, net in pins.items():
                if cell.directions[pin] == "input" and net not in self.driver and net not in self.input_ports \
                        and not net.startswith("1'b"):
                    self.undriven.add(net)

    @staticmethod
    def span(selection):
        left, right = selection
        step = -1 if left > right else 1
        return range(left, right + step, step)

    def add_registers(self, name, cell, pins):
        inputs = [pin for pin in pins if cell.directions[pin] == "input"]
        if cell.kind == "register":
            register = Register(name, name, cell)
            register.clock_net = [pins[pin] for pin in cell.clock_pins if pin in pins]
            register.async_nets = [pins[pin] for pin in sorted(cell.async_pins) if pin in pins]
            register.data = [(pin, pins[pin]) for pin in inputs
                             if pin not in cell.clock_pins and pin not in cell.async_pins]
            outputs = [pins[pin] for pin in pins if cell.directions[pin] == "output"]
            self.add(register, outputs)
        elif cell.kind == "macro":
            # An SRAM macro is one register on each clock pin, with the pins that the Liberty times on that clock
            # and no asynchronous clear, so it is never a source and as a target falls under the rule for
            # registers that no reset port clears.
            for clock in sorted(cell.clock_pins):
                register = Register(f"{name}/{clock}", name, cell)
                register.clock_net = [pins[clock]] if clock in pins else []
                register.data = [(pin, pins[pin]) for pin in inputs if clock in cell.timed_to.get(pin, ())]
                outputs = [pins[pin] for pin in pins
                           if cell.directions[pin] == "output" and clock in cell.timed_to[pin]]
                self.add(register, outputs)

    def add(self, register, outputs):
        if len(register.clock_net) != 1:
            raise CheckError(f"{register.name}: clock pin not connected")
        register.clock_net = register.clock_net[0]
        index = len(self.registers)
        self.registers.append(register)
        for net in outputs:
            self.register_of_output.setdefault(net, []).append(index)

    def fan_in(self, net):
        """Input nets of the combinational cell or clock gate driving net, or None at a register, port or constant."""
        driver = self.driver.get(net)
        if driver is None:
            return None
        cell, pins = self.instances[driver[0]]
        if cell.kind not in ("combinational", "clock_gate"):
            return None
        return [pins[pin] for pin in pins if cell.directions[pin] == "input"]


def evaluate(net, memo, fan_in, leaf):
    """Union of leaf values over the combinational fan-in cone of net, memoized."""
    stack = [net]
    expanding = set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        children = fan_in(current)
        if children is None:
            memo[current] = leaf(current)
            stack.pop()
            continue
        if current in expanding:
            value = 0
            for child in children:
                value |= memo[child]
            memo[current] = value
            expanding.discard(current)
            stack.pop()
            continue
        expanding.add(current)
        for child in children:
            if child in expanding:
                raise CheckError(f"combinational loop through {child}")
            if child not in memo:
                stack.append(child)
    return memo[net]


# Clock tracing

def trace_clock(design, register):
    """Port at the root of the register's clock, and the clock gates passed on the way."""
    net = register.clock_net
    gates = []
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"{register.name}: clock path loops at {net}")
        seen.add(net)
        if net in design.input_ports:
            return net, gates
        if net.startswith("1'b"):
            return f"tied {net[-1]}", gates
        driver = design.driver.get(net)
        if driver is None:
            raise CheckError(f"{register.name}: clock net {net} has no driver")
        name, pin = driver
        cell, pins = design.instances[name]
        if cell.kind == "clock_gate":
            gates.append(name)
            net = pins.get(next(iter(cell.clock_pins)))
            if net is None:
                raise CheckError(f"{register.name}: clock gate {name} has no clock connected")
            continue
        if cell.kind == "combinational":
            inputs = [p for p in pins if cell.directions[p] == "input"]
            function = re.sub(r"[\s()]", "", cell.function.get(pin) or "")
            if not inputs and function in ("0", "1"):
                return f"tied {function}", gates
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                net = pins[inputs[0]]
                continue
        raise CheckError(f"{register.name}: clock passes {cell.name} {name}, "
                         "neither a buffer, an inverter nor a clock gate")


# Check

def bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


def check(design):
    registers = design.registers
    ports = sorted(design.input_ports)
    port_bit = {port: 1 << index for index, port in enumerate(ports)}

    def port_names(mask):
        return [ports[index] for index in bits(mask)]

    # Reset ports reaching each register's asynchronous pins
    clears = [None] * len(registers)
    reach_memo = {}
    in_progress = set()

    def clear_of(index):
        if clears[index] is None:
            if index in in_progress:
                raise CheckError(f"{registers[index].name} clears itself through its own output")
            in_progress.add(index)
            value = 0
            for net in registers[index].async_nets:
                value |= evaluate(net, reach_memo, design.fan_in, reach_leaf)
            clears[index] = value
            in_progress.discard(index)
        return clears[index]

    def reach_leaf(net):
        if net in port_bit:
            return port_bit[net]
        if net in design.undriven:
            raise CheckError(f"net {net} on the way to an asynchronous clear has no driver")
        value = 0
        for index in design.register_of_output.get(net, ()):
            value |= clear_of(index)
        return value

    for index in range(len(registers)):
        clear_of(index)
    reset_ports = 0
    for value in clears:
        reset_ports |= value

    # Clocks, with the enables of clock gates on the way as data inputs, since a gate's enable changing
    # close to the clock edge reaches every register behind it
    for register in registers:
        register.clock, register.gates = trace_clock(design, register)
        for gate in register.gates:
            cell, pins = design.instances[gate]
            register.data += [(f"{gate}/{pin}", pins[pin]) for pin in sorted(cell.enable_pins) if pin in pins]

    # Registers that a reset port clears, as sources of the data cones
    source_bit = {}
    for index, value in enumerate(clears):
        if value:
            source_bit[index] = 1 << len(source_bit)
    source_register = {bit.bit_length() - 1: index for index, bit in source_bit.items()}

    def source_leaf(net):
        value = 0
        for index in design.register_of_output.get(net, ()):
            value |= source_bit.get(index, 0)
        return value

    source_memo = {}
    violations = []
    crossings = []
    unreset = []
    examined = 0
    for target_index, target in enumerate(registers):
        reached = {}
        for pin, net in target.data:
            for bit in bits(evaluate(net, source_memo, design.fan_in, source_leaf)):
                reached.setdefault(source_register[bit], []).append(pin)
        for source_index, pins in reached.items():
            source = registers[source_index]
            for port in port_names(clears[source_index]):
                examined += 1
                entry = (source, port, target, port_names(clears[target_index]), pins)
                if target.clock != source.clock:
                    crossings.append(entry)
                elif not clears[target_index]:
                    unreset.append(entry)
                elif not clears[target_index] & port_bit[port]:
                    violations.append(entry)
    return {
        "clears": clears,
        "reset_ports": port_names(reset_ports),
        "violations": violations,
        "crossings": crossings,
        "unreset": unreset,
        "examined": examined,
    }


# Report

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def pair_rows(entries):
    rows = []
    for source, port, target, target_resets, pins in sorted(entries, key=lambda e: (e[0].name, e[1], e[2].name)):
        rows.append((source.name, source.clock, port, "->", target.name, target.clock,
                     " ".join(target_resets) or "none", " ".join(sorted(set(pins)))))
    return rows


PAIR_HEADER = ("register A", "clock", "port P", "", "register B", "clock", "B cleared by", "B inputs reached")


def report(design, result, netlist_path):
    registers = design.registers
    clears = result["clears"]
    reset_ports = result["reset_ports"]
    lines = [f"Reset crossing check of {netlist_path}", ""]

    clocks = sorted({register.clock for register in registers})
    rows = []
    for clock in clocks:
        members = [index for index, register in enumerate(registers) if register.clock == clock]
        row = [clock, len(members)]
        for mask_ports in [[port] for port in reset_ports] + [reset_ports]:
            wanted = sum(1 << sorted(design.input_ports).index(port) for port in mask_ports)
            row.append(sum(1 for index in members if clears[index] == wanted))
        row.append(sum(1 for index in members if not clears[index]))
        rows.append(row)
    header = ["clock", "registers"] + [f"cleared by {port} only" for port in reset_ports] + \
        ["by " + " and ".join(reset_ports), "by no port"]
    lines += ["Registers by clock and by the reset ports that clear them", ""] + table(rows, header) + [""]
    kinds = {"combinational": "combinational", "register": "flip-flops and latches", "clock_gate": "clock gates",
             "macro": "SRAM macros", "physical": "with no outputs (fill, tap, decap, antenna)"}
    lines += ["Instances: " + ", ".join(f"{design.counts.get(kind, 0)} {label}" for kind, label in kinds.items()), ""]
    lines += [f"Nets read by a cell but driven by nothing: {len(design.undriven)} "
              f"{' '.join(sorted(design.undriven)[:20])}".rstrip(), ""]

    macros = sorted({register.instance for register in registers if register.cell.kind == "macro"})
    untimed = sorted({f"{pin}" for name in macros for pin, clocks_of in design.instances[name][0].timed_to.items()
                      if not clocks_of and design.instances[name][0].directions[pin] == "input"})
    lines += [f"SRAM macros ({len(macros)}) count as one register on each clock pin, with the inputs the Liberty "
              "times against that pin as its data inputs and no asynchronous clear. Inputs timed against no clock "
              f"are boundaries: {' '.join(untimed) or 'none'}.", ""]
    gates = sorted({gate for register in registers for gate in register.gates})
    lines += [f"Clock gates ({len(gates)}): their enables count as data inputs of every register they clock.", ""]

    violations = result["violations"]
    lines += [f"Violations: {len(violations)}", ""]
    if violations:
        lines += table(pair_rows(violations), PAIR_HEADER) + [""]
    crossings = result["crossings"]
    lines += [f"Pairs with B on another clock, left to the crossing check: {len(crossings)}", ""]
    if crossings:
        lines += table(pair_rows(crossings), PAIR_HEADER) + [""]
    unreset = result["unreset"]
    lines += [f"Pairs with B cleared by no reset port: {len(unreset)}", ""]
    if unreset:
        by_source = {}
        for source, port, target, _, _ in unreset:
            key = (source.name, port)
            kind = "macro" if target.cell.kind == "macro" else "register"
            by_source.setdefault(key, {"register": [], "macro": []})[kind].append(target.name)
        rows = [(source, port, len(targets["register"]), " ".join(sorted(targets["macro"])) or "-")
                for (source, port), targets in sorted(by_source.items())]
        lines += table(rows, ("register A", "port P", "B registers", "B SRAM ports")) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        raise CheckError(f"no netlist {args.netlist}")
    cells = read_liberties(args.liberty)
    netlist = parse_verilog(args.netlist)
    design = Design(netlist, cells)
    if not design.registers:
        raise CheckError(f"{args.netlist}: no registers")
    result = check(design)
    if not result["reset_ports"]:
        raise CheckError(f"{args.netlist}: no input port reaches an asynchronous clear")

    lines = report(design, result, args.netlist)
    violations = result["violations"]
    clocks = sorted({register.clock for register in design.registers})
    per_clock = ", ".join(f"{clock} {sum(1 for r in design.registers if r.clock == clock)}" for clock in clocks)
    figures = (f"{len(design.registers)} registers ({per_clock}), reset ports "
               f"{' '.join(result['reset_ports'])}, {result['examined']} pairs examined")
    if violations:
        summary = f"FAIL  {len(violations)} pairs of a register cleared by a port feeding one it does not clear, " + figures
    else:
        summary = "PASS  " + figures
    lines.append(summary)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    if violations:
        print("\n".join(table(pair_rows(violations), PAIR_HEADER)))
    print(summary)
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as problem:
        print(f"reset-crossing ERROR: {problem}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("reset-crossing ERROR: the check crashed", file=sys.stderr)
        sys.exit(2)
