"""Bit-parallel random simulation of a flat gate-level netlist, for finding nets by their function."""

import random
import re
from pathlib import Path


def read_liberty(path):
    """Cell name to (inputs, {output: function}) for combinational cells; sequential cells map to None."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M) is not None
        inputs = []
        outputs = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = None if sequential else (inputs, outputs)
    return cells


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and assigns as (left, right), from a flat Verilog netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = []
    assigns = []
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        head = re.match(r"(\w+)\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            continue
        master, name, pins = head.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + token + r"?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\"), connections))
    return instances, assigns


def clean(net):
    return net.lstrip("\\").strip()


class Simulation:
    """Every net that no combinational cell drives (register and macro outputs, ports) takes random bits."""

    def __init__(self, instances, assigns, cells, width=512, seed=1):
        self.width = width
        self.mask = (1 << width) - 1
        self.rng = random.Random(seed)
        self.drivers = {}
        self.loads = {}
        self.instances = {name: (master, pins) for master, name, pins in instances}
        for master, name, pins in instances:
            cell = cells.get(master)
            for pin, net in pins.items():
                net = clean(net)
                if cell is not None and pin in cell[1]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.drivers[clean(left)] = ("assign", clean(right))
        self.cells = cells
        self.values = {}
        self.compiled = {}

    def value(self, net):
        net = clean(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.rng.getrandbits(self.width)
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            name, pin = driver
            master, pins = self.instances[name]
            inputs, outputs = self.cells[master]
            missing = [clean(pins[i]) for i in inputs if i in pins and clean(pins[i]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = outputs[pin]
            if function is None:
                self.values[current] = self.rng.getrandbits(self.width)
            elif function in ("0", "1"):
                self.values[current] = self.mask if function == "1" else 0
            else:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(to_python(function), master, "eval")
                v = {i: self.values[clean(pins[i])] for i in inputs if i in pins}
                self.values[current] = eval(self.compiled[key], {}, {"v": v}) & self.mask
            stack.pop()
        return self.values[net]

    def all_nets(self):
        return [net for net in self.drivers if self.drivers[net][0] != "assign"]
