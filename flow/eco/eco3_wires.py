"""Wiring of the metal-only step, before and after the router (run in OpenROAD's Python, which reads the DEF for
pin shapes; the wiring itself is edited as DEF text).

  cut      lists the held-layer wiring of every touched net, cuts each moved pin out of its old net on Metal1 to
           Metal4, and writes the scratch DEF in which only the new connections are regular nets
  splice   adds the router's wiring of those connections to the cut DEF

A net that keeps wiring and takes a new pin gets a connection of its own in the scratch DEF, from the new pin to
the nearest pin that the net's wiring reaches; every other net, the touched ones included, is special there, so
that the router treats its shapes as fixed."""

import argparse
import re
import sys
from collections import defaultdict

HELD = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
CUTTABLE = {"Metal1", "Metal2", "Metal3", "Metal4"}
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}
ROUTE_PREFIX = "eco3_route_"


# DEF text: sections and net blocks

def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"END {name}\n", start.end())
    return start, end


def net_blocks(body):
    """Net name to its block text, without the closing semicolon, in file order."""
    blocks = {}
    for block in re.split(r" ;\n", body):
        block = block.rstrip()
        match = re.match(r"\s*- (\S+)", block)
        if match:
            blocks[match.group(1)] = block
    return blocks


def split_block(block):
    """Header (name, pins, attributes) and routing elements of a net block."""
    if "+ ROUTED" not in block:
        return block, []
    head, route = block.split("+ ROUTED", 1)
    return head.rstrip(), [element.strip() for element in re.split(r"\s+NEW\s+", route.strip())]


def join_block(head, elements):
    if not elements:
        return head
    lines = [head, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines)


def block_pins(head):
    return re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])


class Element:
    """One routing element: a segment, a via or a patch, with the nodes it joins."""

    def __init__(self, text):
        self.text = text
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.taper = "TAPER" in tokens
        tokens = [token for token in tokens if token != "TAPER"]
        self.layer = tokens[0]
        numbers = []
        rest = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                numbers.append(tokens[index + 1:close])
                index = close + 1
            else:
                rest.append(tokens[index])
                index += 1
        x, y = int(numbers[0][0]), int(numbers[0][1])
        self.points = [(x, y)]
        self.kind = "segment"
        self.via = None
        self.rect = None
        if rest and rest[0] == "RECT":
            self.kind = "rect"
            self.rect = tuple(int(value) for value in numbers[1])
        elif rest:
            self.kind = "via"
            self.via = rest[0]
        else:
            x2 = x if numbers[1][0] == "*" else int(numbers[1][0])
            y2 = y if numbers[1][1] == "*" else int(numbers[1][1])
            self.points.append((x2, y2))
        if self.kind == "via":
            cut = re.match(r"(topvia\d|via\d)", self.via, re.I)
            if cut is None:
                raise ValueError(f"unknown via {self.via}")
            self.cut = cut.group(1).capitalize().replace("Topvia", "TopVia")
            self.layers = VIA_LAYERS[self.cut]
        else:
            self.layers = (self.layer,)

    def masks(self):
        return {self.cut} | set(self.layers) if self.kind == "via" else {self.layer}

    def nodes(self):
        if self.kind == "via":
            return [(layer, self.points[0]) for layer in self.layers]
        return [(self.layer, point) for point in self.points]


def on_segment(point, element):
    (x1, y1), (x2, y2) = element.points
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def inside(point, box, margin=0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def element_box(element, half_width):
    if element.kind == "rect":
        x, y = element.points[0]
        a, b, c, d = element.rect
        return (x + a, y + b, x + c, y + d)
    xs = [p[0] for p in element.points]
    ys = [p[1] for p in element.points]
    return (min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width)


# Pin shapes from the database

KEEP = []


def read_design(lefs, def_file):
    """The block and the routing layers' default widths; the tool objects are kept alive with the block."""
    from openroad import Design, Tech
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    KEEP.extend([tech, design])
    widths = {layer.getName(): layer.getWidth() for layer in tech.getDB().getTech().getLayers()
              if layer.getType() == "ROUTING"}
    return design.getBlock(), widths


def pin_boxes(block, inst_name, pin):
    """A cell pin's shapes in the block, from its master's shapes and the instance's place and orientation."""
    inst = block.findInst(inst_name)
    if inst is None:
        raise SystemExit(f"no instance {inst_name}")
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"no pin {inst_name}/{pin}")
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    origin = inst.getBBox()
    orient = inst.getOrient()

    def place(x, y):
        if orient in ("R0", "N"):
            return x, y
        if orient in ("MX", "FS"):
            return x, height - y
        if orient in ("MY", "FN"):
            return width - x, y
        if orient in ("R180", "S"):
            return width - x, height - y
        raise SystemExit(f"{inst_name}: orientation {orient} not handled")

    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            x0, y0 = place(box.xMin(), box.yMin())
            x1, y1 = place(box.xMax(), box.yMax())
            boxes.append((box.getTechLayer().getName(),
                          (origin.xMin() + min(x0, x1), origin.yMin() + min(y0, y1),
                           origin.xMin() + max(x0, x1), origin.yMin() + max(y0, y1))))
    return boxes


# Cut

def touches(element, boxes, half_width):
    """An element on a pin: a via landing on it, or a patch or segment on its layer over it."""
    for layer, box in boxes:
        if element.kind == "via" and element.layers[0] == layer and inside(element.points[0], box):
            return True
        if element.kind != "via" and element.layer == layer and overlaps(element_box(element, half_width), box):
            return True
    return False


def prune(elements, pin_shapes, widths, log, net):
    """Drops elements left dangling, leaf by leaf; a dangling end on a held layer stays and is reported."""
    while True:
        degree = defaultdict(int)
        for element in elements:
            if element.kind == "rect":
                continue
            for node in element.nodes():
                degree[node] += 1
            if element.kind == "segment":
                for other in elements:
                    if other is element or other.kind == "rect":
                        continue
                    for node in other.nodes():
                        if node[0] == element.layer and node[1] not in element.points and on_segment(node[1], element):
                            degree[node] += 1
                            degree[(element.layer, ("inner", id(element)))] += 1

        def on_pin(node):
            layer, point = node
            return any(layer == pin_layer and inside(point, box) for pin_layer, box in pin_shapes)

        dangling = []
        for element in elements:
            if element.kind == "rect":
                continue
            ends = element.nodes()
            if element.kind == "via":
                loose = [node for node in ends if degree[node] <= 1 and not on_pin(node)]
                if loose:
                    dangling.append(element)
            else:
                loose = [node for node in ends if degree[node] <= 1 and not on_pin(node)]
                if loose:
                    dangling.append(element)
        removable = [element for element in dangling if not (element.masks() & HELD)]
        for element in dangling:
            if element.masks() & HELD:
                log.append(f"{net}: dangling element on a held layer kept: {element.text}")
        if not removable:
            break
        for element in removable:
            elements.remove(element)

        # Patches hang on a node that no longer has wire
        live = {node for element in elements if element.kind != "rect" for node in element.nodes()}
        for element in [e for e in elements if e.kind == "rect"]:
            if (element.layer, element.points[0]) not in live:
                if element.masks() & HELD:
                    log.append(f"{net}: patch on a held layer kept: {element.text}")
                else:
                    elements.remove(element)
    return elements


def reached_pins(elements, pins, block, widths):
    """Pins of a net that its wiring touches."""
    reached = []
    for inst, pin in pins:
        if inst == "PIN":
            reached.append((inst, pin))
            continue
        boxes = pin_boxes(block, unescape(inst), pin)
        if any(touches(element, boxes, widths.get(element.layer, 0) // 2) for element in elements):
            reached.append((inst, pin))
    return reached


def unescape(name):
    return name


def centre(boxes):
    xs = [(box[0] + box[2]) / 2 for _, box in boxes]
    ys = [(box[1] + box[3]) / 2 for _, box in boxes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def special_elements(elements, widths, rule_widths):
    """Elements of a regular net as special wiring of exactly the same shapes: vias as they are, and every segment
    and patch as the rectangle that it covers, a segment with its default extension of half its width."""
    routed = []
    rects = []
    for element in elements:
        if element.kind == "via":
            routed.append(f"{element.layer} 0 ( {element.points[0][0]} {element.points[0][1]} ) {element.via}")
            continue
        if element.kind == "rect":
            box = element_box(element, 0)

            # The reader takes a special rectangle with one even side only: an odd one grows by one manufacturing
            # grid step, which keeps it on the grid
            if (box[2] - box[0]) % 2 and (box[3] - box[1]) % 2:
                box = (box[0], box[1], box[2] + 5, box[3])
        else:
            width = widths[element.layer] if element.taper else rule_widths.get(element.layer, widths[element.layer])
            box = element_box(element, width // 2)
        rects.append(f"+ RECT {element.layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    return routed, rects


def ndr_widths(text):
    rules = {}
    if "NONDEFAULTRULES" not in text:
        return rules
    body = text[text.index("NONDEFAULTRULES"):text.index("END NONDEFAULTRULES")]
    for block in body.split(";")[1:]:
        name = re.search(r"- (\S+)", block)
        if name:
            rules[name.group(1)] = {layer: int(width) for layer, width
                                    in re.findall(r"\+ LAYER (\S+)\s+WIDTH (\d+)", block)}
    return rules


def cut(args):
    text = open(args.def_file).read()
    block, widths = read_design(args.lef, args.def_file)
    rules = ndr_widths(text)
    start, end = section(text, "NETS")
    blocks = net_blocks(text[start.end():end])

    changes = [line.split() for line in open(args.changes) if line.strip()]
    new_nets = {net for kind, net, *_ in changes if kind == "new"}
    lost = defaultdict(list)
    gained = defaultdict(list)
    for kind, net, inst, pin in changes:
        if kind == "lose":
            lost[net].append((inst, pin))
        else:
            gained[net].append((inst, pin))
    touched = sorted(set(lost) | set(gained))

    # Held-layer wiring of every touched net, read from the start layout's own DEF
    start_text = open(args.start_def).read()
    start_begin, start_end = section(start_text, "NETS")
    start_blocks = net_blocks(start_text[start_begin.end():start_end])
    report = [f"# Held-layer wiring of the nets that ECO 3 touches, from {args.start_def}", "net held_elements"]
    held_total = 0
    for net in touched:
        if net in new_nets:
            continue
        _, elements = split_block(start_blocks[escape(net)])
        held = [element for element in map(Element, elements) if element.masks() & HELD]
        held_total += len(held)
        report.append(f"{net} {len(held)}")
        report += [f"  {element.text}" for element in held]
    report.append(f"# {len(touched) - len(new_nets & set(touched))} existing nets touched, {held_total} held-layer "
                  "elements, all kept")

    log = []
    cut_blocks = dict(blocks)
    routes = {}
    for net in touched:
        name = escape(net)
        head, texts = split_block(blocks[name])
        elements = [Element(t) for t in texts]
        pins = block_pins(head)
        pin_shapes = []
        for inst, pin in pins:
            if inst != "PIN":
                pin_shapes += pin_boxes(block, inst, pin)
        before = len(elements)
        for inst, pin in lost.get(net, []):
            boxes = pin_boxes(block, escape(inst), pin)
            on_pin = [e for e in elements if touches(e, boxes, widths.get(e.layer, 0) // 2)]
            held = [e for e in on_pin if e.masks() & HELD]
            if held:
                raise SystemExit(f"{net}: the wiring at {inst}/{pin} is on a held layer: {held[0].text}")
            for element in on_pin:
                elements.remove(element)
        if lost.get(net):
            elements = prune(elements, pin_shapes, widths, log, net)

        # A cluster's tie net runs its trunk over the very inputs that leave it, so no new wire can reach them
        # past it. A tie net with a moved pin is therefore routed afresh on Metal1 to Metal4, when it has no
        # held-layer wire.
        if lost.get(net) and re.fullmatch(args.fresh, net):
            if any(e.masks() & HELD for e in elements):
                raise SystemExit(f"{net}: a tie net with held-layer wiring")
            log.append(f"{net}: tie net with moved pins, its {len(elements)} remaining elements replaced")
            elements = []
        reached = reached_pins(elements, pins, block, widths) if elements else []
        new_pins = gained.get(net, [])
        old_pins = [p for p in pins if p not in [(escape(i), q) for i, q in new_pins]]

        # A pin that shared a cut wire with a moved one, such as two tied inputs on one strap, is joined anew
        if elements:
            for inst, pin in old_pins:
                if inst != "PIN" and (inst, pin) not in reached:
                    new_pins = new_pins + [(inst, pin)]
                    log.append(f"{net}: {inst}/{pin} lost its wire with a moved pin and is joined anew")
            old_pins = [p for p in old_pins if p in reached]
        if elements and len([p for p in reached if p in old_pins]) < 2 and not any(e.masks() & HELD for e in elements):
            elements = []
            reached = []
        if not elements:
            routes[name] = {"net": name, "pins": pins, "anchor": None}
            log.append(f"{net}: {before} elements, routed afresh on Metal1 to Metal4 ({len(pins)} pins)")
        elif new_pins:
            for inst, pin in new_pins:
                here = centre(pin_boxes(block, escape(inst), pin))
                anchors = [(abs(centre(pin_boxes(block, i, q))[0] - here[0])
                            + abs(centre(pin_boxes(block, i, q))[1] - here[1]), (i, q))
                           for i, q in reached if i != "PIN" and (i, q) in old_pins
                           and f"{i}/{q}" not in args.avoid_anchor]
                if not anchors:
                    raise SystemExit(f"{net}: no pin of its wiring to join {inst}/{pin} to")
                anchor = min(anchors)[1]
                route = f"{ROUTE_PREFIX}{len(routes)}"
                routes[route] = {"net": name, "pins": [(escape(inst), pin), anchor], "anchor": anchor,
                                 "joined": (inst, pin)}
                log.append(f"{net}: {inst}/{pin} joined to {anchor[0]}/{anchor[1]} "
                           f"({min(anchors)[0] / 1000:.1f} um), {len(elements)} elements kept")
        else:
            log.append(f"{net}: {before - len(elements)} of {before} elements cut")
        cut_blocks[name] = join_block(head, [element.text for element in elements])

    # Cut DEF: the whole design with the touched nets' wiring cut, every net regular
    body = "".join(block + " ;\n" for block in cut_blocks.values())
    cut_text = text[:start.end()] + body + text[end:]
    open(args.cut_def, "w").write(cut_text)

    # Scratch DEF: the connections to route are regular nets, every other net is special with its shapes
    regular = []
    special = []
    fresh = {info["net"] for info in routes.values() if info["anchor"] is None}
    anchors = defaultdict(list)
    for info in routes.values():
        if info["anchor"]:
            anchors[info["net"]].append(info["anchor"])
    for route, info in routes.items():
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in info["pins"])
        regular.append(f"    - {route} {pins} + USE SIGNAL")
    for name, block_text in cut_blocks.items():
        if name in fresh:
            continue
        head, texts = split_block(block_text)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        elements = [Element(t) for t in texts]
        joined = [info["joined"] for info in routes.values() if info["net"] == name and info["anchor"]]
        pins = [p for p in block_pins(head) if p not in joined]
        for anchor in anchors.get(name, []):
            boxes = pin_boxes(block, anchor[0], anchor[1])
            elements = [e for e in elements if not touches(e, boxes, widths.get(e.layer, 0) // 2)]
            pins = [p for p in pins if p != anchor]
        use = re.search(r"\+ USE (\S+)", head)
        line = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        line += f" + USE {use.group(1) if use else 'SIGNAL'}"
        routed, rects = special_elements(elements, widths, rule_widths)
        if routed:
            line += "\n      + ROUTED " + "\n      NEW ".join(routed)
        if rects:
            line += "\n      " + "\n      ".join(rects)
        special.append(line)

    scratch = text[:start.start()] + f"NETS {len(regular)} ;\n" + "".join(r + " ;\n" for r in regular) + "END NETS\n"
    scratch += text[end + len("END NETS\n"):]
    special_start, special_end = section(scratch, "SPECIALNETS")
    count = int(re.match(r"SPECIALNETS (\d+)", special_start.group(0)).group(1))
    scratch = (scratch[:special_start.start()] + f"SPECIALNETS {count + len(special)} ;\n"
               + scratch[special_start.end():special_end] + "".join(s + " ;\n" for s in special)
               + scratch[special_end:])
    open(args.scratch_def, "w").write(scratch)

    with open(args.routes, "w") as handle:
        for route, info in routes.items():
            handle.write(f"{route} {info['net']}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report + ["", "# Cut and join"] + log) + "\n")
    print("\n".join(log))
    print(f"{len(routes)} connections to route; held-layer elements of touched nets: {held_total}")


def escape(name):
    return name


def splice(args):
    text = open(args.cut_def).read()
    routed = open(args.routed_def).read()
    start, end = section(text, "NETS")
    blocks = net_blocks(text[start.end():end])
    routed_start, routed_end = section(routed, "NETS")
    routed_blocks = net_blocks(routed[routed_start.end():routed_end])
    targets = dict(line.split() for line in open(args.routes) if line.strip())

    added = defaultdict(list)
    for route, net in targets.items():
        if route not in routed_blocks:
            raise SystemExit(f"{route} is not in the routed DEF")
        _, elements = split_block(routed_blocks[route])
        if not elements:
            raise SystemExit(f"{route} ({net}) has no wiring")
        held = [e for e in map(Element, elements) if e.masks() & HELD]
        if held:
            raise SystemExit(f"{route} ({net}) was routed on a held layer: {held[0].text}")
        added[net] += elements
    for net, elements in added.items():
        head, existing = split_block(blocks[net])
        blocks[net] = join_block(head, existing + merge_vias([Element(t) for t in existing], elements, net))

    # Vias that the router made for this step and the cut DEF lacks
    vias_text = ""
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        via_start, via_end = section(routed, "VIAS")
        known = set(re.findall(r"^\s*- (\S+)", text[slice(*section_span(text, "VIAS"))], re.M)) \
            if re.search(r"^VIAS \d+ ;", text, re.M) else set()
        for via in re.split(r" ;\n", routed[via_start.end():via_end]):
            name = re.match(r"\s*- (\S+)", via)
            if name and name.group(1) not in known:
                vias_text += via.rstrip() + " ;\n"
    if vias_text:
        if not re.search(r"^VIAS \d+ ;", text, re.M):
            raise SystemExit("the router made vias and the cut DEF has no VIAS section")
        via_start, via_end = section(text, "VIAS")
        count = int(re.match(r"VIAS (\d+)", via_start.group(0)).group(1)) + vias_text.count(" ;\n")
        text = text[:via_start.start()] + f"VIAS {count} ;\n" + text[via_start.end():via_end] + vias_text \
            + text[via_end:]
        start, end = section(text, "NETS")

    body = "".join(block + " ;\n" for block in blocks.values())
    open(args.output, "w").write(text[:start.end()] + body + text[end:])
    print(f"{len(targets)} connections spliced into {len(added)} nets, {sum(map(len, added.values()))} elements")


def check(args):
    """The router's violations that involve a new connection. The scratch DEF's special shapes stand alone there,
    so the router also counts faults among them that the merged wiring does not have (a patch cut off its wire is
    narrower than the minimum width), and spacing between a joining connection and its own net, which is one net
    once spliced. Those are listed and left out."""
    targets = dict(line.split() for line in open(args.routes) if line.strip())
    report = open(args.drc).read().split("violation type: ")[1:]
    own, other, mine = [], [], []
    for item in report:
        nets = re.findall(r"net:(\S*)", item)
        ours = [net for net in nets if net in targets]
        if not ours:
            other.append(item)
        elif len(nets) == 2 and {targets.get(nets[0], nets[0]), targets.get(nets[1], nets[1])} == {targets[ours[0]]}:
            own.append(item)
        else:
            mine.append(item)
    lines = [f"{len(report)} violations: {len(mine)} on the new connections, {len(own)} between a connection and "
             f"its own net, {len(other)} among the fixed shapes alone"]
    lines += ["  " + " ".join(item.split()) for item in mine]
    open(args.summary, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if mine:
        raise SystemExit("route check FAIL: violations on the new connections")
    print("route check: no violation on the new connections")


def merge_vias(existing, added, net):
    """A joining connection lands on a pin that the net's own Via1 already reaches. Where its new Via1 would stand
    beside that one, cuts that overlap without matching, it is left out and its Metal2 is drawn on to the old via,
    which then carries both."""
    old_vias = [e.points[0] for e in existing if e.kind == "via" and e.cut == "Via1"]
    kept = []
    for text in added:
        element = Element(text)
        if element.kind == "via" and element.cut == "Via1":
            x, y = element.points[0]
            near = [(ox, oy) for ox, oy in old_vias if abs(ox - x) + abs(oy - y) <= 400]
            if near:
                ox, oy = near[0]
                if (ox, oy) != (x, y):
                    if ox != x and oy != y:
                        raise SystemExit(f"{net}: new Via1 at ({x}, {y}) beside the old one at ({ox}, {oy})")
                    kept.append(f"Metal2 ( {x} {y} ) ( {ox} {oy} )")
                print(f"{net}: new Via1 at ({x}, {y}) merged into the old one at ({ox}, {oy})")
                continue
        kept.append(text)
    return kept


def section_span(text, name):
    start, end = section(text, name)
    return start.end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cut")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--start-def", required=True, help="the start layout's DEF, for the held-layer listing")
    first.add_argument("--changes", required=True)
    first.add_argument("--cut-def", required=True)
    first.add_argument("--scratch-def", required=True)
    first.add_argument("--routes", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--avoid-anchor", nargs="*", default=[],
                       help="pins not to join at, where the router found no clean way in")
    first.add_argument("--fresh", default=r"spare_\d+_(low|high)", help="nets routed afresh once a pin moves")
    third = commands.add_parser("check")
    third.add_argument("--drc", required=True)
    third.add_argument("--routes", required=True)
    third.add_argument("--summary", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--cut-def", required=True)
    second.add_argument("--routed-def", required=True)
    second.add_argument("--routes", required=True)
    second.add_argument("--output", required=True)
    args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])
    {"cut": cut, "splice": splice, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
