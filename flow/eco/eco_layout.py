"""LEF and DEF reading and obstacle-aware rectilinear paths for the checks of revision E1's wiring."""

import heapq
import math
import re

import numpy as np

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BLOCKING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
OBSTACLE_GRID = 1.0


class LayoutError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = []

    def pin_centre(self, pin):
        shapes = self.pins.get(pin)
        if not shapes:
            raise LayoutError(f"LEF macro {self.name} has no shape for pin {pin}")
        x0 = min(s[1] for s in shapes)
        y0 = min(s[2] for s in shapes)
        x1 = max(s[3] for s in shapes)
        y1 = max(s[4] for s in shapes)
        return (x0 + x1) / 2 + self.origin[0], (y0 + y1) / 2 + self.origin[1]


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.vias = {}
        self.routing_layers = []
        for path in paths:
            self.read(path)
        if not self.routing_layers:
            raise LayoutError("no routing layers in the LEFs (is the technology LEF first?)")

    def statements(self, path):
        pending = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                tokens = line.split()
                if pending or tokens[0] in ("RECT", "POLYGON"):
                    pending += tokens
                    if pending[-1] == ";":
                        yield number, pending
                        pending = []
                    continue
                yield number, tokens
        if pending:
            raise LayoutError(f"{path}: unterminated {pending[0]} statement")

    def read(self, path):
        block = []
        macro = pin = None
        layer = None
        layer_name = via_name = None
        for number, tokens in self.statements(path):
            head = tokens[0].upper()
            where = f"{path}:{number}"
            if block and block[-1] == "skip":
                if head == "END" and tokens[1:2] == [skip_name]:
                    block.pop()
                continue
            state = block[-1] if block else "top"
            if state == "top":
                if head == "LAYER":
                    layer_name = tokens[1]
                    block.append("layer")
                elif head == "VIA":
                    via_name = tokens[1]
                    self.vias[via_name] = []
                    block.append("via")
                elif head == "MACRO":
                    macro = Macro(tokens[1])
                    self.macros[macro.name] = macro
                    block.append("macro")
                elif head in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip_name = head if head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else tokens[1]
                    block.append("skip")
            elif state == "layer":
                if head == "TYPE":
                    if tokens[1] == "ROUTING":
                        self.routing_layers.append(layer_name)
                elif head == "END" and tokens[1:2] == [layer_name]:
                    block.pop()
            elif state == "via":
                if head == "LAYER":
                    self.vias[via_name].append(tokens[1])
                elif head == "END" and tokens[1:2] == [via_name]:
                    block.pop()
            elif state == "macro":
                if head == "CLASS":
                    macro.cls = tokens[1]
                elif head == "ORIGIN":
                    macro.origin = (float(tokens[1]), float(tokens[2]))
                elif head == "SIZE":
                    macro.size = (float(tokens[1]), float(tokens[3]))
                elif head == "PIN":
                    pin = tokens[1]
                    macro.pins.setdefault(pin, [])
                    block.append("pin")
                elif head == "OBS":
                    block.append("obs")
                elif head == "END" and tokens[1:2] == [macro.name]:
                    if macro.size is None:
                        raise LayoutError(f"{where}: macro {macro.name} has no SIZE")
                    block.pop()
            elif state == "pin":
                if head == "DIRECTION":
                    macro.directions[pin] = tokens[1]
                elif head == "USE":
                    macro.uses[pin] = tokens[1]
                elif head == "PORT":
                    layer = None
                    block.append("port")
                elif head == "END" and tokens[1:2] == [pin]:
                    block.pop()
            elif state in ("port", "obs"):
                if head == "LAYER":
                    layer = tokens[1]
                elif head in ("RECT", "POLYGON"):
                    shape = self.shape(tokens, where)
                    if layer is None:
                        raise LayoutError(f"{where}: shape before any LAYER")
                    target = macro.pins[pin] if state == "port" else macro.obstructions
                    target.append((layer,) + shape)
                elif head == "END":
                    block.pop()
        if block:
            raise LayoutError(f"{path}: file ends inside a {block[-1]} block")

    @staticmethod
    def shape(tokens, where):
        values = tokens[1:-1]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if values[:1] == ["ITERATE"]:
            raise LayoutError(f"{where}: ITERATE shapes are not read")
        try:
            numbers = [float(v) for v in values]
        except ValueError:
            raise LayoutError(f"{where}: cannot read shape {' '.join(tokens)}")
        if tokens[0] == "RECT" and len(numbers) != 4 or len(numbers) < 4 or len(numbers) % 2:
            raise LayoutError(f"{where}: cannot read shape {' '.join(tokens)}")
        xs, ys = numbers[0::2], numbers[1::2]
        return min(xs), min(ys), max(xs), max(ys)

    def macro(self, name):
        if name not in self.macros:
            raise LayoutError(f"no LEF macro {name}")
        return self.macros[name]


# Placement transforms

def place_point(lx, ly, width, height, orient):
    """A point of a cell's own frame (origin applied) into die coordinates, relative to the placement."""
    if orient == "N":
        return lx, ly
    if orient == "S":
        return width - lx, height - ly
    if orient == "FN":
        return width - lx, ly
    if orient == "FS":
        return lx, height - ly
    if orient == "W":
        return height - ly, lx
    if orient == "E":
        return ly, width - lx
    if orient == "FE":
        return height - ly, width - lx
    if orient == "FW":
        return ly, lx
    raise LayoutError(f"orientation {orient} is not a DEF orientation")


def turn_offset(dx, dy, orient):
    """An offset about an IO pin's own origin, turned as the pin is."""
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx), "FN": (-dx, dy), "FS": (dx, -dy),
            "FE": (-dy, -dx), "FW": (dy, dx)}[orient]


# DEF

class Net:
    __slots__ = ("name", "pins", "layers", "routed", "use")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.layers = {}
        self.routed = False
        self.use = "SIGNAL"

    def length(self, layers=None):
        return sum(v for k, v in self.layers.items() if layers is None or k in layers)


class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = {}
        self.io_pins = {}
        self.nets = {}
        self.read()

    def fail(self, where, message):
        raise LayoutError(f"{self.path}:{where}: {message}")

    def read(self):
        section = None
        handlers = {"VIAS": self.read_via, "COMPONENTS": self.read_component, "PINS": self.read_pin,
                    "NETS": self.read_net}
        pending = []
        start = 0
        seen = set()
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    tokens = stripped.split()
                    if tokens[0] in handlers:
                        section = tokens[0]
                        seen.add(section)
                    elif tokens[0] in ("SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "SCANCHAINS",
                                       "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"):
                        section = tokens[0]
                    elif tokens[0] == "UNITS":
                        self.dbu = int(tokens[3])
                    elif tokens[0] == "DIEAREA":
                        values = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    continue
                if stripped.startswith("END ") and stripped.split()[1] == section and not pending:
                    section = None
                    continue
                if section not in handlers:
                    continue
                if not pending:
                    start = number
                pending.append(stripped)
                if stripped.endswith(";"):
                    tokens = " ".join(pending).split()
                    pending = []
                    if tokens[0] != "-":
                        self.fail(start, f"{section} statement does not begin with '-'")
                    try:
                        handlers[section](tokens, start)
                    except (IndexError, ValueError):
                        self.fail(start, f"cannot read {section} statement {' '.join(tokens[:6])} ...")
        if pending or section:
            self.fail("end", f"file ends inside {section}")
        if self.dbu is None or self.die is None:
            self.fail("header", "no UNITS or DIEAREA")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in seen:
                self.fail("end", f"no {needed} section")

    def read_via(self, tokens, where):
        name = tokens[1]
        if "LAYERS" in tokens:
            k = tokens.index("LAYERS")
            layers = [tokens[k + 1], tokens[k + 3]]
        else:
            layers = [tokens[k + 1] for k, t in enumerate(tokens) if t in ("RECT", "POLYGON")]
        self.vias[name] = layers

    def read_component(self, tokens, where):
        name = unescape(tokens[1])
        model = tokens[2]
        place = None
        for k, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[k - 1] == "+":
                if tokens[k + 1] != "(" or tokens[k + 4] != ")" or tokens[k + 5] not in ORIENTS:
                    self.fail(where, f"cannot read the placement of {name}")
                place = (int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5])
        self.components[name] = (model, place)

    def read_pin(self, tokens, where):
        name = unescape(tokens[1])
        net = direction = None
        ports = [[]]
        k = 2
        while k < len(tokens) - 1:
            if tokens[k] != "+":
                k += 1
                continue
            key = tokens[k + 1]
            if key == "NET":
                net = unescape(tokens[k + 2])
            elif key == "DIRECTION":
                direction = tokens[k + 2]
            elif key == "PORT":
                if ports[-1]:
                    ports.append([])
            elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                ports[-1].append(k + 1)
            k += 2
        position = None
        for port in ports:
            rect = place = None
            for k in port:
                key = tokens[k]
                if key == "LAYER" and rect is None:
                    j = tokens.index("(", k)
                    x0, y0, x1, y1 = int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])
                    rect = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif key == "VIA" and rect is None:
                    rect = (int(tokens[k + 3]), int(tokens[k + 4]))
                elif key == "POLYGON" and rect is None:
                    j = tokens.index("(", k)
                    xs, ys = [], []
                    while j < len(tokens) and tokens[j] == "(":
                        xs.append(int(tokens[j + 1]))
                        ys.append(int(tokens[j + 2]))
                        j += 4
                    rect = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                elif key in ("PLACED", "FIXED", "COVER"):
                    if tokens[k + 1] != "(" or tokens[k + 5] not in ORIENTS:
                        self.fail(where, f"cannot read the placement of pin {name}")
                    place = (int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5])
            if place and position is None:
                dx, dy = turn_offset(*(rect or (0, 0)), place[2])
                position = (place[0] + dx, place[1] + dy)
        self.io_pins[name] = (net, direction, position)

    def read_net(self, tokens, where):
        if tokens[-1] != ";" or tokens.count(";") != 1:
            self.fail(where, "a net statement must end with exactly one ';'")
        net = Net(unescape(tokens[1]))
        if net.name in self.nets:
            self.fail(where, f"net {net.name} is written twice")
        k = 2
        end = len(tokens) - 1
        while k < end and tokens[k] != "+":
            if tokens[k] == "MUSTJOIN":
                k += 1
            if tokens[k] != "(":
                self.fail(where, f"net {net.name}: cannot read connection token {tokens[k]!r}")
            close = k + 3
            if tokens[close] == "+" and tokens[close + 1] == "SYNTHESIZED":
                close += 2
            if tokens[close] != ")":
                self.fail(where, f"net {net.name}: cannot read connection at {' '.join(tokens[k:k + 5])}")
            net.pins.append((unescape(tokens[k + 1]), tokens[k + 2]))
            k = close + 1
        while k < end:
            if tokens[k] != "+":
                self.fail(where, f"net {net.name}: expected '+' but read {tokens[k]!r}")
            key = tokens[k + 1]
            stop = k + 2
            while stop < end and tokens[stop] != "+":
                stop += 1
            values = tokens[k + 2:stop]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.read_wiring(net, values, where)
            elif key == "USE":
                if len(values) != 1:
                    self.fail(where, f"net {net.name}: + USE takes one value, read {values}")
                net.use = values[0]
            elif key in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "XTALK", "ORIGINAL", "PATTERN", "ESTCAP",
                         "FREQUENCY", "SHIELDNET"):
                if len(values) != 1:
                    self.fail(where, f"net {net.name}: + {key} takes one value, read {values}")
            elif key == "FIXEDBUMP":
                if values:
                    self.fail(where, f"net {net.name}: + FIXEDBUMP takes no value")
            elif key == "PROPERTY":
                if not values or len(values) % 2:
                    self.fail(where, f"net {net.name}: + PROPERTY takes name and value pairs")
            else:
                self.fail(where, f"net {net.name}: + {key} is not read by this check")
            k = stop
        self.nets[net.name] = net

    def via_layers(self, name):
        layers = self.vias.get(name) or self.lef.vias.get(name)
        if not layers:
            return None
        routing = [layer for layer in layers if layer in self.lef.routing_layers]
        if len(routing) != 2:
            return None
        return routing

    def read_wiring(self, net, w, where):
        """A regular wiring statement; every token must be accounted for."""
        routing = self.lef.routing_layers
        n = len(w)
        k = 0
        layer = None
        last = None
        net.routed = True

        def bad(message):
            self.fail(where, f"net {net.name}: {message} in wiring at token {k}: "
                             f"{' '.join(w[max(0, k - 4):k + 6])}")

        def point(k, first):
            if k + 3 >= n or w[k] != "(":
                bad("expected a point")
            values = []
            j = k + 1
            while j < n and w[j] != ")":
                values.append(w[j])
                j += 1
            if j == n or len(values) not in (2, 3):
                bad("a point needs x y or x y extension")
            coords = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if first:
                        bad("'*' in the first point of a path")
                    coords.append(last[axis])
                elif re.fullmatch(r"-?\d+", value):
                    coords.append(int(value))
                else:
                    bad(f"cannot read coordinate {value!r}")
            if len(values) == 3 and not re.fullmatch(r"-?\d+", values[2]):
                bad(f"cannot read extension {values[2]!r}")
            return (coords[0], coords[1]), j + 1

        def header(k):
            nonlocal layer
            if k >= n or w[k] not in routing:
                bad("expected a routing layer")
            layer = w[k]
            k += 1
            while k < n and w[k] in ("TAPER", "TAPERRULE", "STYLE"):
                k += 1 if w[k] == "TAPER" else 2
            return k

        k = header(0)
        last, k = point(k, True)
        while k < n:
            token = w[k]
            if token == "NEW":
                k = header(k + 1)
                last, k = point(k, True)
                continue
            if token == "MASK":
                if k + 2 >= n or not w[k + 1].isdigit():
                    bad("MASK needs a number")
                k += 2
                token = w[k]
            if token == "(":
                here, k = point(k, False)
                dx, dy = abs(here[0] - last[0]), abs(here[1] - last[1])
                if dx and dy:
                    bad("a diagonal segment")
                net.layers[layer] = net.layers.get(layer, 0) + dx + dy
                last = here
            elif token == "RECT":
                if k + 6 >= n or w[k + 1] != "(" or w[k + 6] != ")" or \
                        not all(re.fullmatch(r"-?\d+", v) for v in w[k + 2:k + 6]):
                    bad("RECT needs ( dx1 dy1 dx2 dy2 )")
                k += 7
            elif token == "VIRTUAL":
                last, k = point(k + 1, False)
            else:
                layers = self.via_layers(token)
                if layers is None:
                    bad(f"{token!r} is neither a keyword, a point nor a known via")
                if layer == layers[0]:
                    layer = layers[1]
                elif layer == layers[1]:
                    layer = layers[0]
                else:
                    bad(f"via {token} does not touch {layer}")
                k += 1
                if k < n and w[k] in ORIENTS:
                    k += 1

    # Pins

    def component(self, name):
        if name not in self.components:
            raise LayoutError(f"{self.path}: no component {name}")
        return self.components[name]

    def pin_position(self, component, pin):
        """DBU position of a connection: a cell pin's LEF shape centre placed, or an IO pin's port centre."""
        if component == "PIN":
            if pin not in self.io_pins or self.io_pins[pin][2] is None:
                raise LayoutError(f"{self.path}: IO pin {pin} has no placed port")
            return self.io_pins[pin][2]
        model, place = self.component(component)
        if place is None:
            raise LayoutError(f"{self.path}: component {component} is not placed")
        macro = self.lef.macro(model)
        lx, ly = macro.pin_centre(pin)
        width, height = macro.size
        dx, dy = place_point(lx * self.dbu, ly * self.dbu, width * self.dbu, height * self.dbu, place[2])
        return place[0] + dx, place[1] + dy

    def drives(self, component, pin):
        if component == "PIN":
            return self.io_pins.get(pin, (None, None, None))[1] == "INPUT"
        macro = self.lef.macro(self.component(component)[0])
        return macro.directions.get(pin, "").startswith("OUTPUT")

    def net(self, name):
        return self.nets.get(unescape(name))

    # Macro obstacles

    def obstacles(self, grid=OBSTACLE_GRID):
        """Per block macro, the rectangles (DBU) where Metal1 to Metal4 are all blocked.

        A route can change layer, so a grid cell is passable when any of the four layers is free over the whole
        cell. Supply pins count as blockage, because the SRAMs' Metal4 straps fill the gaps between their Metal4
        obstructions (with the obstructions alone about 40% of each SRAM would look passable)."""
        result = []
        for name, (model, place) in sorted(self.components.items()):
            macro = self.lef.macro(model)
            if not macro.cls == "BLOCK":
                continue
            if place is None:
                raise LayoutError(f"{self.path}: macro {name} is not placed")
            width, height = macro.size
            nx, ny = int(math.ceil(width / grid - 1e-9)), int(math.ceil(height / grid - 1e-9))
            free_anywhere = np.zeros((nx, ny), bool)
            for layer in BLOCKING_LAYERS:
                blocked = np.zeros((nx, ny), bool)
                shapes = [s for s in macro.obstructions if s[0] == layer]
                for pin, pin_shapes in macro.pins.items():
                    if macro.uses.get(pin) in ("POWER", "GROUND"):
                        shapes += [s for s in pin_shapes if s[0] == layer]
                for _, x0, y0, x1, y1 in shapes:
                    x0, x1 = x0 + macro.origin[0], x1 + macro.origin[0]
                    y0, y1 = y0 + macro.origin[1], y1 + macro.origin[1]
                    if x1 <= x0 or y1 <= y0:
                        continue
                    i0, i1 = max(0, int(math.floor(x0 / grid))), min(nx, int(math.ceil(x1 / grid)))
                    j0, j1 = max(0, int(math.floor(y0 / grid))), min(ny, int(math.ceil(y1 / grid)))
                    blocked[i0:i1, j0:j1] = True
                free_anywhere |= ~blocked
            pieces = []
            for i0, j0, i1, j1 in blocked_rectangles(~free_anywhere):
                local = (i0 * grid, j0 * grid, min(i1 * grid, width), min(j1 * grid, height))
                a = place_point(local[0] * self.dbu, local[1] * self.dbu, width * self.dbu, height * self.dbu, place[2])
                b = place_point(local[2] * self.dbu, local[3] * self.dbu, width * self.dbu, height * self.dbu, place[2])
                pieces.append((round(place[0] + min(a[0], b[0])), round(place[1] + min(a[1], b[1])),
                               round(place[0] + max(a[0], b[0])), round(place[1] + max(a[1], b[1]))))
            result.append((name, model, pieces, float(free_anywhere.mean())))
        return result


def blocked_rectangles(blocked):
    """Cover a boolean grid's True cells with rectangles (i0, j0, i1, j1), runs along x merged up the y rows."""
    nx, ny = blocked.shape
    done = []
    open_runs = {}
    for j in range(ny + 1):
        runs = set()
        if j < ny:
            column = np.concatenate(([False], blocked[:, j], [False])).astype(np.int8)
            edges = np.flatnonzero(np.diff(column))
            runs = set(zip(edges[0::2].tolist(), edges[1::2].tolist()))
        for run in list(open_runs):
            if run not in runs:
                done.append((run[0], open_runs.pop(run), run[1], j))
        for run in runs:
            open_runs.setdefault(run, j)
    return done


# Paths around the obstacles

class PathGrid:
    """The grid through every obstacle edge and every terminal, on which a shortest rectilinear path around
    rectangles exists. Obstacle interiors are closed; their edges and corners are open."""

    def __init__(self, rects, die, terminals):
        self.rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
        xs = {die[0], die[2]}
        ys = {die[1], die[3]}
        for x0, y0, x1, y1 in self.rects:
            xs.update((max(die[0], min(die[2], x0)), max(die[0], min(die[2], x1))))
            ys.update((max(die[1], min(die[3], y0)), max(die[1], min(die[3], y1))))
        for x, y in terminals:
            xs.add(x)
            ys.add(y)
        self.xs = np.array(sorted(xs), dtype=np.int64)
        self.ys = np.array(sorted(ys), dtype=np.int64)
        self.x_index = {int(v): i for i, v in enumerate(self.xs)}
        self.y_index = {int(v): i for i, v in enumerate(self.ys)}
        nx, ny = len(self.xs), len(self.ys)

        # Doubled coordinates, so a test point half a DBU off a grid line is an integer
        x2, y2 = 2 * self.xs, 2 * self.ys
        xmid, ymid = self.xs[:-1] + self.xs[1:], self.ys[:-1] + self.ys[1:]
        self.h_open = ~(self.covered(xmid, y2 - 1) & self.covered(xmid, y2 + 1))
        self.v_open = ~(self.covered(x2 - 1, ymid) & self.covered(x2 + 1, ymid))
        self.nx, self.ny = nx, ny
        self.dx = np.diff(self.xs).tolist()
        self.dy = np.diff(self.ys).tolist()
        self.h_list = self.h_open.tolist()
        self.v_list = self.v_open.tolist()

    def covered(self, px2, py2):
        inside = np.zeros((len(px2), len(py2)), bool)
        for x0, y0, x1, y1 in self.rects:
            inside |= np.outer((2 * x0 < px2) & (px2 < 2 * x1), (2 * y0 < py2) & (py2 < 2 * y1))
        return inside

    def node(self, point):
        return self.x_index[point[0]] * self.ny + self.y_index[point[1]]

    def dijkstra(self, dist, parent, seeds):
        ny = self.ny
        heap = [(dist[s], s) for s in seeds]
        heapq.heapify(heap)
        while heap:
            d, k = heapq.heappop(heap)
            if d > dist[k]:
                continue
            i, j = divmod(k, ny)
            steps = []
            if i > 0 and self.h_list[i - 1][j]:
                steps.append((k - ny, self.dx[i - 1]))
            if i < self.nx - 1 and self.h_list[i][j]:
                steps.append((k + ny, self.dx[i]))
            if j > 0 and self.v_list[i][j - 1]:
                steps.append((k - 1, self.dy[j - 1]))
            if j < ny - 1 and self.v_list[i][j]:
                steps.append((k + 1, self.dy[j]))
            for other, step in steps:
                if d + step < dist[other]:
                    dist[other] = d + step
                    parent[other] = k
                    heapq.heappush(heap, (d + step, other))

    def tree(self, start, others):
        """Join the terminals one at a time, always the one nearest the tree so far, by its shortest path to any
        point of the tree; returns the summed path lengths in DBU."""
        size = self.nx * self.ny
        infinity = float("inf")
        dist = [infinity] * size
        parent = [-1] * size
        in_tree = bytearray(size)
        root = self.node(start)
        dist[root] = 0
        in_tree[root] = 1
        self.dijkstra(dist, parent, [root])
        remaining = {self.node(p) for p in others} - {root}
        total = 0
        while remaining:
            target = min(remaining, key=lambda k: dist[k])
            if dist[target] == infinity:
                i, j = divmod(target, self.ny)
                raise LayoutError(f"no path reaches ({self.xs[i] / 1000:.3f}, {self.ys[j] / 1000:.3f})")
            total += dist[target]
            path = []
            k = target
            while not in_tree[k]:
                path.append(k)
                k = parent[k]
            for k in path:
                in_tree[k] = 1
                dist[k] = 0
                parent[k] = -1
            remaining = {k for k in remaining if not in_tree[k]}
            self.dijkstra(dist, parent, path)
        return total


def escape(point, rects):
    """A terminal inside an obstacle (a macro's own pin sits just inside its edge) is moved straight to the
    nearest open boundary point; returns the moved point and the distance in DBU."""
    def closed(p):
        quadrants = 0
        for dx, dy in ((-1, -1), (1, -1), (-1, 1), (1, 1)):
            qx, qy = 2 * p[0] + dx, 2 * p[1] + dy
            if any(2 * x0 < qx < 2 * x1 and 2 * y0 < qy < 2 * y1 for x0, y0, x1, y1 in rects):
                quadrants += 1
        return quadrants == 4

    x, y = point
    if not closed(point):
        return point, 0
    candidates = []
    for x0, y0, x1, y1 in rects:
        if x0 <= x <= x1 and y0 <= y <= y1:
            candidates += [((x0, y), x - x0), ((x1, y), x1 - x), ((x, y0), y - y0), ((x, y1), y1 - y)]
    for moved, distance in sorted(candidates, key=lambda c: c[1]):
        if not closed(moved):
            return moved, distance
    raise LayoutError(f"terminal ({x / 1000:.3f}, {y / 1000:.3f}) is enclosed by macro obstructions")


def tree_length(terminals, start, rects, die):
    """Obstacle-aware tree over DBU terminals from the terminal at index start; exact for two terminals."""
    moved = []
    offset = 0
    for point in terminals:
        p = (int(round(point[0])), int(round(point[1])))
        p = (min(max(p[0], die[0]), die[2]), min(max(p[1], die[1]), die[3]))
        q, distance = escape(p, rects)
        moved.append(q)
        offset += distance
    grid = PathGrid(rects, die, moved)
    return grid.tree(moved[start], moved[:start] + moved[start + 1:]) + offset
