#!/usr/bin/env python3
"""Power of a signed-off layout by group, top-level unit and clock gate."""

import argparse
import fnmatch
import json
import re
import statistics
import sys
from collections import defaultdict

INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The loop at the end of the activity file that hands each value to the timer
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')

FILLER = re.compile(r"sg13g2_(fill|decap)_\d+$")
ANTENNA = re.compile(r"sg13g2_antennanp$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_(s?dfr\w+|dl[hl]\w+)$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
TREE_KINDS = [
    ("clock_balance_", "root balance buffers"),
    ("sram_clock_delay_", "SRAM clock delay buffers"),
    ("gate_tree_", "trees below the gates"),
    ("clkbuf_", "clock tree synthesis"),
]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"[AB]_DOUT\[\d+\]$")
MACRO_CLOCK = re.compile(r"[AB]_CLK$")
TOP_CELL = re.compile(r"_\d+_")
NUMBER = re.compile(r"[-+]?[\d.]+(e[-+]?\d+)?%?|-")

GROUPS = [
    ("tree", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("register", "Registers"),
    ("combinational", "Combinational and repair buffers"),
    ("macro", "SRAM macros"),
    ("port", "Ports and pads"),
    ("filler", "Fillers"),
    ("antenna", "Antenna diodes"),
]

# Groups of the sign-off command's own split, from the report's figures
COMMAND_GROUPS = [
    ("clock_power_mw", "clock", ("tree", "gate")),
    ("sequential_power_mw", "sequential", ("register",)),
    ("combinational_power_mw", "combinational", ("combinational", "filler", "antenna")),
    ("macro_power_mw", "macro", ("macro",)),
    ("pad_power_mw", "pad", ("port",)),
]


class Failure(Exception):
    pass


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCES_HEADER:
            raise Failure(f"{path}:1: header {header} is not {INSTANCES_HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            # The timer sums in single precision
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: {name} total {total} is not the sum of its parts")
            if name in rows:
                raise Failure(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            match = ACTIVITY_LINE.fullmatch(text)
            if match and line.endswith("\n"):
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {text!r}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
            elif text not in ACTIVITY_LOOP:
                raise Failure(f"{path}:{number}: cannot parse {text!r}")
    if not activity:
        raise Failure(f"{path}: no activities")
    return activity


MACRO_STATE = re.compile(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE+]+)\)\s*;\s*\}'
                         r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE+]+)\)\s*;\s*\}')


def read_macro_clocks(paths):
    """Energy per clock transition (pJ, rise and fall averaged) of each state of each macro clock pin."""
    energies = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            raise Failure(f"{path}: no cell")
        blocks = re.split(r"\b(?=(?:pin|bus)\s*\()", text[cell.end():])
        for block in blocks:
            pin = re.match(r"pin\s*\(\s*([AB]_CLK)\s*\)", block)
            if not pin:
                continue
            states = {}
            for match in MACRO_STATE.finditer(block):
                literals = tuple(literal.strip() for literal in match.group(1).split("&"))
                states[literals] = (float(match.group(2)) + float(match.group(3))) / 2
            if not states:
                raise Failure(f"{path}: no state energies on {pin.group(1)}")
            energies[(cell.group(1), pin.group(1))] = states
    return energies


# Structural Verilog as the router writes it: one module, declarations, assigns and cell instances
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;.:=]))")


def tokenize(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: cannot parse {rest[:40]!r}")
            return tokens
        position = match.end()
        escaped, word, constant, number, punct = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", int(number)))
        else:
            tokens.append(("punct", punct))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.at = 0
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.parse()
        self.connect()

    def fail(self, message):
        raise Failure(f"{self.path}: {message} at token {self.at} ({self.tokens[self.at:self.at + 6]})")

    def take(self, kind, value=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.at]
        if token[0] != kind or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.at += 1
        return token[1]

    def peek(self, value):
        return self.at < len(self.tokens) and self.tokens[self.at] == ("punct", value)

    def parse(self):
        self.take("name", "module")
        self.take("name")
        self.take("punct", "(")
        while not self.peek(")"):
            self.take("name")
            if self.peek(","):
                self.take("punct", ",")
        self.take("punct", ")")
        self.take("punct", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.optional_range()
                names = [self.take("name")]
                while self.peek(","):
                    self.take("punct", ",")
                    names.append(self.take("name"))
                self.take("punct", ";")
                for name in names:
                    if bits:
                        self.ranges[name] = bits
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left = self.expression()
                self.take("punct", "=")
                right = self.expression()
                self.take("punct", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for one, other in zip(left, right):
                    self.aliases[one] = other
            else:
                name = self.take("name")
                if name in self.cells:
                    self.fail(f"instance {name} twice")
                self.cells[name] = keyword
                pins = {}
                self.take("punct", "(")
                while not self.peek(")"):
                    self.take("punct", ".")
                    pin = self.take("name")
                    self.take("punct", "(")
                    bits = [] if self.peek(")") else self.expression()
                    self.take("punct", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek(","):
                        self.take("punct", ",")
                self.take("punct", ")")
                self.take("punct", ";")
                self.pins[name] = pins
        if self.at != len(self.tokens):
            self.fail("text after endmodule")

    def optional_range(self):
        if not self.peek("["):
            return None
        self.take("punct", "[")
        high = self.take("number")
        self.take("punct", ":")
        low = self.take("number")
        self.take("punct", "]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self):
        if self.peek("{"):
            self.take("punct", "{")
            bits = self.expression()
            while self.peek(","):
                self.take("punct", ",")
                bits += self.expression()
            self.take("punct", "}")
            return bits
        if self.tokens[self.at][0] == "const":
            constant = self.take("const")
            width = int(constant.split("'")[0])
            return [f"'const'{constant}"] * width
        name = self.take("name")
        if self.peek("["):
            self.take("punct", "[")
            high = self.take("number")
            if self.peek(":"):
                self.take("punct", ":")
                low = self.take("number")
                self.take("punct", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("punct", "]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]

    def connect(self):
        def root(net):
            while net in self.aliases:
                net = self.aliases[net]
            return net

        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for bit in ([f"{name}[{index}]" for index in self.ranges[name]] if name in self.ranges else [name]):
                net = root(bit)
                if direction == "input":
                    self.drivers[net] = ("", bit)
                else:
                    self.loads[net].append(("", bit))
        for name, pins in self.pins.items():
            for pin, net in list(pins.items()):
                if net.startswith("'const'"):
                    continue
                net = root(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                    if net in self.drivers:
                        raise Failure(f"{self.path}: net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        return [net for pin, net in self.pins[name].items()
                if (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin)) and not net.startswith("'const'")]


SYNTHESIS_SUFFIX = re.compile(r"\$_\w+_$")


def read_flops(path):
    """Branch and power with tree share of each flop, by name without the synthesis suffix, from a --flops table."""
    flops = {}
    with open(path) as source:
        lines = source.readlines()
    if len(lines) < 3 or lines[1] != "flop\tunit\tbranch\tregister_w\ttree_share_w\n":
        raise Failure(f"{path}: not a flop table")
    for number, line in enumerate(lines[2:], 3):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 5 or not line.endswith("\n"):
                raise ValueError
            flops[SYNTHESIS_SUFFIX.sub("", fields[0])] = (fields[2], float(fields[3]) + float(fields[4]))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
    return flops


REGISTER_BIT = re.compile(r"(\[\d+\])*(\$_\w+_)?$")


def read_plan_groups(path):
    """Groups of the power plan: name, register patterns and the clock they had before, and the solver unit."""
    with open(path) as source:
        try:
            config = json.load(source)
            groups = [(spec["name"], list(spec["select"]), spec.get("clock")) for spec in config["groups"]]
            solver = config["solver"]["unit"]
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{path}: not a plan group file ({error})")
    return groups, solver


def plan_group(flop, unit, branch, reference, groups, solver):
    register = REGISTER_BIT.sub("", flop)
    before = reference.get(SYNTHESIS_SUFFIX.sub("", flop))
    for name, patterns, clock in groups:
        if clock is not None and not (before and before[0] == f"{clock}, not gated"):
            continue
        for pattern in patterns:
            if fnmatch.fnmatchcase(register, pattern):
                return name, pattern
    # The plan splits the solver by phase in simulation; here a solver flop that kept its gate is shared
    if unit == solver:
        return ("solver_shared" if before and before[0] == branch else "solver_phases"), None
    return f"{unit}, in no group", None


def base_unit(name):
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    if name.startswith("spare_"):
        return "spare cells"
    if TOP_CELL.fullmatch(name):
        return "top level"
    return None


class ClockTree:
    """Buffers, inverters and gates from each clock port down to the clock pins of registers and macros."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clock_of = {}
        self.below = {}
        self.sinks = {}
        # Nearest gate above each tree cell, gate and clock pin, or the clock port where there is none
        self.gate_above = {}
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise Failure(f"{netlist.path}: no input port {clock}")
            self.sinks[clock] = self.walk(clock, clock, clock)

    def walk(self, net, clock, gate):
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            cell = self.netlist.cells.get(name, "port")
            if (BUFFER.match(cell) and pin == "A") or (CLOCK_GATE.match(cell) and pin == "CLK"):
                if name in self.clock_of:
                    raise Failure(f"{name} is on the trees of {self.clock_of[name]} and {clock}")
                self.clock_of[name] = clock
                self.gate_above[name] = gate
                below = []
                for output in self.netlist.output_nets(name):
                    below += self.walk(output, clock, name if CLOCK_GATE.match(cell) else gate)
                self.below[name] = below
                found += below
            elif (REGISTER.match(cell) and pin == "CLK") or (MACRO.match(cell) and MACRO_CLOCK.match(pin)):
                self.gate_above[(name, pin)] = gate
                found.append((name, pin))
            else:
                raise Failure(f"clock {clock} reaches {name or 'port'}/{pin} ({cell}), which is neither a buffer, "
                              f"a clock gate nor a clock pin")
        return found

    def cells_behind(self, gate):
        """Buffers and inverters that the gate drives, down to the next gate."""
        return [name for name, above in self.gate_above.items()
                if above == gate and isinstance(name, str) and not CLOCK_GATE.match(self.netlist.cells[name])]


def pin_activity(activity, netlist, name, pin):
    """Activity of a pin, or of the pin or port that drives its net."""
    if f"{name}.{pin}" in activity:
        return activity[f"{name}.{pin}"]
    driver = netlist.drivers.get(netlist.pins[name].get(pin))
    if driver:
        key = f"{driver[0]}.{driver[1]}" if driver[0] else driver[1]
        if key in activity:
            return activity[key]
    raise Failure(f"no activity for {name}/{pin} nor for the pin that drives it")


class Attribution:
    """Top-level unit of each cell; cells outside the units go to the unit that they drive."""

    def __init__(self, netlist, tree):
        self.netlist = netlist
        self.tree = tree
        self.reached = {}

    def reach(self, name, path=()):
        unit = base_unit(name)
        if unit:
            return {unit}
        if name in self.reached:
            return self.reached[name]
        if name in path:
            raise Failure(f"loop through {name} while looking for the unit it drives")
        units = set()
        for output in self.netlist.output_nets(name):
            for load, pin in self.netlist.loads.get(output, []):
                units |= self.reach(load, path + (name,)) if load else {"output ports"}
        if not units:
            units = {"unloaded"}
        self.reached[name] = units
        return units

    def shares(self, name):
        """Units of a cell with the share of its power that each takes."""
        unit = base_unit(name)
        if unit:
            return {unit: 1.0}
        if name in self.tree.below:
            # A tree cell's power is shared by the clock pins beneath it
            sinks = self.tree.below[name]
            counts = defaultdict(int)
            for sink, pin in sinks:
                counts[base_unit(sink) or "spare cells"] += 1
            return {unit: count / len(sinks) for unit, count in counts.items()}
        units = self.reach(name)
        return {next(iter(units)) if len(units) == 1 else "shared buffers": 1.0}


def group_of(name, cell, tree):
    if FILLER.match(cell):
        return "filler"
    if ANTENNA.match(cell):
        return "antenna"
    if MACRO.match(cell):
        return "macro"
    if CLOCK_GATE.match(cell):
        return "gate"
    if name in tree.below:
        return "tree"
    if REGISTER.match(cell):
        return "register"
    return "combinational"


def table(header, body, total=None):
    rows = [header] + body + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]

    text_columns = {column for column in range(len(header))
                    if column == 0 or not all(NUMBER.fullmatch(str(row[column])) for row in body)}

    def line(row):
        return "  " + "  ".join(str(value).ljust(widths[column]) if column in text_columns
                                else str(value).rjust(widths[column])
                                for column, value in enumerate(row)).rstrip() + "\n"

    text = line(header) + "  " + "  ".join("-" * width for width in widths) + "\n"
    text += "".join(line(row) for row in body)
    if total:
        text += line(total)
    return text


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def breakdown(args):
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    netlist = Netlist(args.netlist)
    with open(args.report) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise Failure(f"{args.report}: no {key} figure")
    power_check = report.get("checks", {}).get("power", {})
    total_item = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), None)
    if total_item is None:
        raise Failure(f"{args.report}: no total item in the power check")

    # Same instances in the netlist and in the power table
    placed = {name for name, row in rows.items() if not (FILLER.match(row[0]) or ANTENNA.match(row[0]))}
    missing = sorted(set(netlist.cells) - placed)
    extra = sorted(placed - set(netlist.cells))
    if missing or extra:
        raise Failure(f"{len(missing)} instances of the netlist are not in the power table (first {missing[:3]}), "
                      f"{len(extra)} of the table not in the netlist (first {extra[:3]})")
    for name, cell in netlist.cells.items():
        if rows[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")

    tree = ClockTree(netlist, args.clocks)
    attribution = Attribution(netlist, tree)
    registers = [name for name, cell in netlist.cells.items() if REGISTER.match(cell)]
    clocked = {sink for sinks in tree.sinks.values() for sink, pin in sinks}
    unclocked = [name for name in registers if name not in clocked]

    # Groups and units
    groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    units = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(float)
    unit_registers = defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = group_of(name, cell, tree)
        sums = groups[group]
        sums[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            sums[index] += value
        if group in ("filler", "antenna"):
            continue
        for unit, part in attribution.shares(name).items():
            units[unit][group] += part * total
            unit_cells[unit] += part
        if group == "register":
            unit_registers[base_unit(name) or "spare cells"] += 1

    total = sum(row[4] for row in rows.values())
    grouped = sum(sums[4] for sums in groups.values())
    united = sum(sum(parts.values()) for parts in units.values())
    lines = []
    lines.append(f"Power of {report.get('name', '?')} by group, unit and clock gate\n\n")
    lines.append(table(["Source", "File"], [
        ["power table", f"{args.instances} ({len(rows)} instances)"],
        ["activity", f"{args.activity} ({len(activity)} pins)"],
        ["netlist", f"{args.netlist} ({len(netlist.cells)} cells)"],
        ["sign-off report", args.report],
    ]))
    lines.append(f"\nThe command's figure: {total_item}.\n")
    for note in power_check.get("notes", []):
        lines.append(f"The command's note: {note}.\n")

    # Group table
    body = []
    for key, title in GROUPS:
        count, internal, switching, leakage, watts = groups[key]
        body.append([title, count, mw(internal), mw(switching), mw(leakage), mw(watts), share(watts, total)])
    lines.append("\nGroups (mW)\n\n")
    lines.append(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], body,
                       ["Total", len(rows), mw(sum(g[1] for g in groups.values())),
                        mw(sum(g[2] for g in groups.values())), mw(sum(g[3] for g in groups.values())),
                        mw(grouped), share(grouped, total)]))

    # Registers whose data pins never toggle, the clock's cost of an idle register
    quiet = defaultdict(list)
    for name in registers:
        clock_rate = pin_activity(activity, netlist, name, "CLK")[0]
        data = [activity.get(f"{name}.{pin}", (None,))[0] for pin in netlist.pins[name] if pin != "CLK"]
        if clock_rate and all(density == 0 for density in data):
            quiet[netlist.cells[name]].append(rows[name][1] / clock_rate)
    body = []
    below = 0
    shortfall_sum = 0.0
    for cell in sorted({netlist.cells[name] for name in registers}):
        members = [name for name in registers if netlist.cells[name] == cell]
        if not quiet[cell]:
            body.append([cell, len(members), 0, "-", "-", "-"])
            continue
        energy = statistics.median(quiet[cell])
        shortfalls = [energy * pin_activity(activity, netlist, name, "CLK")[0] - rows[name][4] for name in members]
        under = [value for value in shortfalls if value > 0]
        below += len(under)
        shortfall_sum += sum(under)
        body.append([cell, len(members), len(quiet[cell]), f"{energy * 1e15:.2f}", len(under), mw(sum(under))])
    lines.append("\nRegisters with quiet data pins\n\n")
    lines.append(table(["Cell", "Registers", "Quiet", "fJ per clock toggle", "Below the quiet figure",
                        "Shortfall mW"], body))
    lines.append(
        "\nA quiet register is one whose pins other than the clock never toggle in the workload, so its internal\n"
        "power is the clock's alone. The power table gives one figure for each instance, and the timer weighs the\n"
        "clock pin's energy by the states of D and Q, so a busy register can take less for its clock than a quiet\n"
        f"one. {below} registers take less in all than the quiet figure at their clock rate, {mw(shortfall_sum)} mW\n"
        "short of it together, so the clock pin's part cannot be split off from these inputs, and registers are\n"
        "given whole.\n")
    if unclocked:
        lines.append(f"{len(unclocked)} registers are not reached from {', '.join(args.clocks)} "
                     f"(first {unclocked[:3]}).\n")
    lines.append("Ports and pads: the layout has no pad cells, and a net that a port drives is charged to no cell.\n")

    # The command's own split
    body = []
    for key, title, parts in COMMAND_GROUPS:
        mine = sum(groups[part][4] for part in parts)
        command = figures.get(key)
        body.append([title, f"{command:.3f}" if command is not None else "-", mw(mine),
                     f"{mine * 1e3 - command:+.3f}" if command is not None else "-"])
    lines.append("\nAgainst the command's own split (mW)\n\n")
    lines.append(table(["Command group", "Command", "These groups", "Difference"], body))

    # Registers by clock branch
    gates = sorted(name for name in tree.below if CLOCK_GATE.match(netlist.cells[name]))

    def branch(key):
        above = tree.gate_above[key]
        return above if above in gates else f"{above}, not gated"

    branches = defaultdict(lambda: [0, 0.0, 0.0])
    for clock, sinks in tree.sinks.items():
        for sink, pin in sinks:
            if REGISTER.match(netlist.cells[sink]):
                sums = branches[branch((sink, pin))]
                sums[0] += 1
                sums[1] += rows[sink][4]
                sums[2] += pin_activity(activity, netlist, sink, "CLK")[0]
    tree_cells = defaultdict(list)
    for name in tree.below:
        if not CLOCK_GATE.match(netlist.cells[name]):
            tree_cells[branch(name)].append(name)
    body = []
    for name, (count, watts, density) in sorted(branches.items()):
        body.append([name, count, mw(watts), f"{watts / count * 1e6:.2f}", f"{density / count:.4g}",
                     len(tree_cells[name]), mw(sum(rows[cell][4] for cell in tree_cells[name]))])
    lines.append("\nRegisters by clock branch\n\n")
    lines.append(table(["Branch", "Flops", "Power mW", "Per flop uW", "Clock pin toggles/s", "Tree cells", "Tree mW"],
                       body,
                       ["Total", sum(b[0] for b in branches.values()), mw(sum(b[1] for b in branches.values())),
                        "", "", sum(len(cells) for cells in tree_cells.values()),
                        mw(sum(rows[cell][4] for cells in tree_cells.values() for cell in cells))]))
    lines.append("\nA branch's tree cells are those below its gate and above the next; those of a clock that is not\n"
                 "gated are the tree above the gates, which also feeds the gates themselves.\n")

    # Clock tree cells by kind, from the names that the layout flow gives them
    kinds = defaultdict(lambda: [0, 0.0])
    for name in tree.below:
        if CLOCK_GATE.match(netlist.cells[name]):
            continue
        kind = next((title for prefix, title in TREE_KINDS if name.startswith(prefix)), "other")
        position = "above the gates" if tree.gate_above[name] in tree.sinks else "below a gate"
        sums = kinds[(tree.clock_of[name], position, kind)]
        sums[0] += 1
        sums[1] += rows[name][4]
    body = [[clock, position, kind, count, mw(watts)]
            for (clock, position, kind), (count, watts) in sorted(kinds.items())]
    lines.append("\nClock tree by position and kind\n\n")
    lines.append(table(["Clock", "Position", "Kind", "Cells", "Power mW"], body,
                       ["Total", "", "", sum(k[0] for k in kinds.values()), mw(sum(k[1] for k in kinds.values()))]))

    # Clock power of each flop: its own power and its share of the tree cells above it, by clock pins beneath
    tree_share = defaultdict(float)
    for name, sinks in tree.below.items():
        if not CLOCK_GATE.match(netlist.cells[name]):
            for sink in sinks:
                tree_share[sink] += rows[name][4] / len(sinks)
    flop_rows = []
    unit_branches = defaultdict(lambda: [0, 0.0, 0.0])
    for clock, sinks in tree.sinks.items():
        for sink, pin in sinks:
            if REGISTER.match(netlist.cells[sink]):
                unit = base_unit(sink) or "spare cells"
                flop_rows.append([sink, unit, branch((sink, pin)), rows[sink][4], tree_share[(sink, pin)]])
                sums = unit_branches[(unit, branch((sink, pin)))]
                sums[0] += 1
                sums[1] += rows[sink][4]
                sums[2] += tree_share[(sink, pin)]
    body = [[unit, name, count, mw(watts), mw(shared), mw(watts + shared)]
            for (unit, name), (count, watts, shared) in sorted(unit_branches.items())]
    flop_tree = sum(b[2] for b in unit_branches.values())
    lines.append("\nFlops by unit and clock branch (mW)\n\n")
    lines.append(table(["Unit", "Branch", "Flops", "Registers", "Tree share", "Together"], body,
                       ["Total", "", sum(b[0] for b in unit_branches.values()),
                        mw(sum(b[1] for b in unit_branches.values())), mw(flop_tree),
                        mw(sum(b[1] + b[2] for b in unit_branches.values()))]))
    macro_tree = sum(watts for sink, watts in tree_share.items() if MACRO.match(netlist.cells[sink[0]]))
    lines.append(f"\nA flop's tree share is its part of every tree cell above it, each cell shared by the clock pins\n"
                 f"beneath it. The SRAM clock pins take the remaining {mw(macro_tree)} mW of the tree. Gates are not in\n"
                 f"these figures.\n")
    if args.reference:
        reference = read_flops(args.reference)
        compared = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for flop, unit, name, watts, shared in flop_rows:
            sums = compared[name]
            sums[0] += 1
            sums[3] += watts + shared
            key = SYNTHESIS_SUFFIX.sub("", flop)
            if key in reference:
                sums[1] += 1
                sums[2] += reference[key][1]
        absent = len(set(reference) - {SYNTHESIS_SUFFIX.sub("", row[0]) for row in flop_rows})
        for gate in gates:
            compared[gate][3] += rows[gate][4]
        body = [[name, count, count - matched, mw(before), mw(now), f"{(now - before) * 1e3:+.3f}"]
                for name, (count, matched, before, now) in sorted(compared.items())]
        lines.append(f"\nFlops against {args.reference} by clock branch (mW)\n\n")
        lines.append(table(["Branch", "Flops", "New", "Before", "Now", "Change"], body,
                           ["Total", sum(c[0] for c in compared.values()),
                            sum(c[0] - c[1] for c in compared.values()), mw(sum(c[2] for c in compared.values())),
                            mw(sum(c[3] for c in compared.values())),
                            f"{sum(c[3] - c[2] for c in compared.values()) * 1e3:+.3f}"]))
        lines.append(
            "\nBefore is the same flops' power and tree share in the reference, matched by name without the\n"
            "synthesis suffix ($_DFF_P_ and the like). Now adds the branch's own gate. New flops are not in the\n"
            f"reference. {absent} flops of the reference are not here.\n")

    # Flops and gates by the power plan's groups
    if args.plan_groups:
        if not args.reference:
            raise Failure("--plan-groups needs --reference")
        plan, solver = read_plan_groups(args.plan_groups)
        grouped_flops = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
        matched = set()
        group_of_flop = {}
        for flop, unit, name, watts, shared in flop_rows:
            group, pattern = plan_group(flop, unit, name, reference, plan, solver)
            group_of_flop[flop] = group
            matched.add(pattern)
            sums = grouped_flops[group]
            sums[0] += 1
            sums[4] += watts + shared
            before = reference.get(SYNTHESIS_SUFFIX.sub("", flop))
            if before:
                sums[3] += before[1]
            else:
                sums[1] += 1
        unmatched = [pattern for name, patterns, clock in plan for pattern in patterns if pattern not in matched]
        if unmatched:
            raise Failure(f"{args.plan_groups}: no flop matches {', '.join(unmatched)}")
        # A gate goes to the group that holds most of the flops directly behind it
        for gate in gates:
            behind = defaultdict(int)
            for sink, pin in tree.below[gate]:
                if tree.gate_above[(sink, pin)] == gate and REGISTER.match(netlist.cells[sink]):
                    behind[group_of_flop[sink]] += 1
            group = max(behind, key=behind.get) if behind else "gates without flops"
            grouped_flops[group][2] += 1
            grouped_flops[group][4] += rows[gate][4]
        order = [name for name, _, _ in plan] + ["solver_phases", "solver_shared"]
        names = [name for name in order if name in grouped_flops]
        names += sorted(name for name in grouped_flops if name not in order)
        body = [[name, *grouped_flops[name][:3], mw(grouped_flops[name][3]), mw(grouped_flops[name][4]),
                 mw(grouped_flops[name][3] - grouped_flops[name][4])] for name in names]
        lines.append(f"\nFlops and gates by the plan's groups of {args.plan_groups} (mW)\n\n")
        lines.append(table(["Group", "Flops", "New", "Gates", "Before", "Now", "Saving"], body,
                           ["Total", *(sum(sums[index] for sums in grouped_flops.values()) for index in range(3)),
                            mw(sum(sums[3] for sums in grouped_flops.values())),
                            mw(sum(sums[4] for sums in grouped_flops.values())),
                            mw(sum(sums[3] - sums[4] for sums in grouped_flops.values()))]))
        lines.append(
            "\nA flop is in the first group with a pattern that matches its register (its name without bit and\n"
            "suffix). A group that names a clock takes only flops that were on that clock, ungated, in the reference.\n"
            f"Flops of {solver} in no group are shared if they kept their branch and in the phases otherwise.\n"
            "Before and Now are as above, and Now holds each gate in the group of most of its flops.\n")
    if args.flops:
        with open(args.flops, "w") as out:
            out.write("# Written by flow/power_breakdown.py\nflop\tunit\tbranch\tregister_w\ttree_share_w\n")
            for flop in sorted(flop_rows):
                out.write("\t".join(str(value) for value in flop) + "\n")

    # Units
    body = []
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        parts = units[unit]
        watts = sum(parts.values())
        body.append([unit, f"{unit_cells[unit]:.0f}", unit_registers.get(unit, 0), mw(parts["tree"]),
                     mw(parts["gate"]), mw(parts["register"]), mw(parts["combinational"]), mw(parts["macro"]),
                     mw(watts), share(watts, total)])
    lines.append("\nUnits (mW)\n\n")
    lines.append(table(["Unit", "Cells", "Flops", "Tree", "Gates", "Registers", "Combinational", "SRAM", "Total",
                        "Share"], body,
                       ["Total", f"{sum(unit_cells.values()):.0f}", sum(unit_registers.values()),
                        *(mw(sum(parts[key] for parts in units.values()))
                          for key in ("tree", "gate", "register", "combinational", "macro")),
                        mw(united), share(united, total)]))
    lines.append(
        "\nA cell belongs to the unit of its name (u_xxx). Tree buffers and inverters are shared among the units by\n"
        "the number of clock pins beneath them (cells counts these shares). Repair, hold and reset-tree buffers go to\n"
        "the unit that they drive, through further such buffers; those that drive several units are shared buffers.\n")

    # Clock gates
    body = []
    power_body = []
    gated = 0
    for gate in gates:
        enable = pin_activity(activity, netlist, gate, "GATE")
        test = pin_activity(activity, netlist, gate, "SCE")
        clock_in = pin_activity(activity, netlist, gate, "CLK")
        clock_out = pin_activity(activity, netlist, gate, "GCLK")
        sinks = [sink for sink in tree.below[gate] if tree.gate_above[sink] == gate]
        flops = [sink for sink, pin in sinks if REGISTER.match(netlist.cells[sink])]
        macros = [f"{sink}/{pin}" for sink, pin in sinks if MACRO.match(netlist.cells[sink])]
        behind = tree.cells_behind(gate)
        gated += len(flops)
        units_behind = defaultdict(int)
        for flop in flops:
            units_behind[base_unit(flop) or "spare cells"] += 1
        body.append([gate, netlist.cells[gate], tree.gate_above[gate], f"{enable[1]:.4f}", f"{enable[0]:.4g}",
                     f"{test[1]:.4f}",
                     f"{clock_out[0] / clock_in[0]:.4f}" if clock_in[0] else "-", len(flops), len(macros),
                     ", ".join(f"{unit} {count}" for unit, count in sorted(units_behind.items()))])
        power_body.append([gate, f"{rows[gate][4] * 1e6:.2f}", len(behind), mw(sum(rows[name][4] for name in behind)),
                           mw(sum(rows[flop][4] for flop in flops))])
    lines.append("\nClock gates\n\n")
    lines.append(table(["Gate", "Cell", "Clock", "GATE duty", "GATE toggles/s", "SCE duty", "Edges passed",
                        "Flops behind",
                        "Macro clocks", "Flops by unit"], body))
    lines.append("\n")
    lines.append(table(["Gate", "Gate uW", "Tree cells behind", "Tree behind mW", "Flops behind mW"], power_body))
    lines.append(
        "\nEdges passed is the gated clock's toggle rate over the incoming clock's. Flops behind a gate are found\n"
        "through the buffers and inverters of its gated clock net down to the clock pins or the next gate.\n")
    lines.append(f"\n{gated} of {len(registers)} flops ({share(gated, len(registers))}) sit behind a clock gate.\n")

    # SRAM clock pins with the enables taken as independent and as exclusive
    if args.macro_liberty:
        energies = read_macro_clocks(args.macro_liberty)
        body = []
        independent_sum = exclusive_sum = 0.0
        macros = sorted(name for name, cell in netlist.cells.items() if MACRO.match(cell))
        for name in macros:
            cell = netlist.cells[name]
            for (view, pin), states in sorted(energies.items()):
                if view != cell:
                    continue
                port = pin[0]
                clock_rate = pin_activity(activity, netlist, name, pin)[0]
                duty = {enable: pin_activity(activity, netlist, name, f"{port}_{enable}")[1]
                        for enable in ("MEN", "WEN", "REN")}
                independent = 0.0
                for literals, energy in states.items():
                    probability = 1.0
                    for literal in literals:
                        high = duty[literal.lstrip("!").split("_", 1)[1]]
                        probability *= 1 - high if literal.startswith("!") else high
                    independent += energy * 1e-12 * probability * clock_rate
                read = states.get((f"{port}_MEN", f"!{port}_WEN", f"{port}_REN"))
                write = states.get((f"{port}_MEN", f"{port}_WEN", f"!{port}_REN"))
                exclusive = None
                # Only where the memory enable is exactly the read or the write
                if read is not None and write is not None and abs(duty["MEN"] - duty["REN"] - duty["WEN"]) < 1e-3:
                    exclusive = (read * duty["REN"] + write * duty["WEN"]) * 1e-12 * clock_rate
                    exclusive_sum += exclusive
                independent_sum += independent
                body.append([f"{name}/{pin}", f"{duty['MEN']:.4f}", f"{duty['REN']:.4f}", f"{duty['WEN']:.4f}",
                             mw(independent), mw(exclusive) if exclusive is not None else "-"])
        if not body:
            raise Failure("the macro Liberty describes none of the netlist's macros")
        lines.append("\nSRAM clock pins (mW)\n\n")
        lines.append(table(["Clock pin", "MEN duty", "REN duty", "WEN duty", "Independent", "Exclusive"], body,
                           ["Total", "", "", "", mw(independent_sum), mw(exclusive_sum)]))
        lines.append(
            "\nThe macros' Liberty gives the clock pin's energy for each state of MEN, WEN and REN. Independent\n"
            "weighs each state by the product of the enables' duties, as the timer does, and with the macros' other\n"
            f"pins it makes up their internal power of {mw(groups['macro'][1])} mW in the table. Where MEN's duty is\n"
            "REN's and WEN's together, the enables are exclusive, and Exclusive takes the read and write energies at\n"
            "REN's and WEN's duty. Exclusive is an estimate outside the command's figure.\n")

    # Totals against the command
    failures = []
    if abs(grouped - total) > 1e-12 or abs(united + groups["filler"][4] + groups["antenna"][4] - total) > 1e-9:
        failures.append(f"groups add to {grouped * 1e3:.6f} mW and units to {united * 1e3:.6f} mW, "
                        f"the table to {total * 1e3:.6f} mW")
    for key, index in (("power_mw", 4), ("internal_power_mw", 1), ("switching_power_mw", 2),
                       ("leakage_power_mw", 3)):
        mine = sum(sums[index] for sums in groups.values()) * 1e3
        if abs(mine - figures[key]) > args.tolerance_mw:
            failures.append(f"{key} adds to {mine:.4f} mW here, and the command gave {figures[key]:.4f} mW")
    if unclocked:
        failures.append(f"{len(unclocked)} registers are on no clock tree")
    if failures:
        raise Failure("; ".join(failures))
    lines.append(f"\nPASS: groups and units add to {total * 1e3:.4f} mW, the command's {figures['power_mw']:.4f} mW "
                 f"(within {args.tolerance_mw} mW).\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off workload run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--macro-liberty", nargs="*", default=[],
                        help="Liberty of the SRAMs as the power check read it")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--flops", help="table of every flop's power and tree share, written here")
    parser.add_argument("--reference", help="such a table of another layout, to compare the flops with")
    parser.add_argument("--plan-groups", help="the power plan's groups (JSON), by which to sum the flops against the"
                        " reference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = breakdown(args)
    except (Failure, OSError, ValueError) as error:
        print(f"power-breakdown FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
