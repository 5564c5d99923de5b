"""Wiring of revision E1's metal-only step, before and after the router (run in OpenROAD's Python, which reads
the DEF for pin shapes; the wiring itself is edited as DEF text).

  held     lists the nets that are never ripped up (wiring on a held layer, or a clock net) from the start DEF,
           and the spare cells whose pins one of them covers
  cut      wipes the Metal1 to Metal4 wiring of every touched net that may be ripped up and of every neighbour
           that stands in the way, cuts the moved pins out of the nets that are never ripped up, and writes the
           scratch DEF in which only the nets to route are regular
  check    sorts the router's violations, and names the fixed neighbours that a routed net ran into, to be
           ripped up in the next round
  splice   adds the router's wiring to the cut DEF (that of revision D1's step)

A net that is never ripped up and takes a new pin gets a connection of its own, from the new pin to the nearest
pin that its wiring reaches, as in revision D1's step."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco3_wires as wires  # noqa: E402
from eco3_wires import Element, HELD, block_pins, join_block, net_blocks, section, split_block  # noqa: E402

ROUTE_PREFIX = "eco4_join_"
ACCESS_LAYERS = {"Metal1", "Metal2", "Via1"}


def blocks_of(path):
    text = open(path).read()
    start, end = section(text, "NETS")
    return text, start, end, net_blocks(text[start.end():end])


def element_boxes(element, widths, rule_widths):
    """Boxes that an element covers on each layer it touches, a via by its landing point alone."""
    if element.kind == "via":
        x, y = element.points[0]
        return [(layer, (x - 200, y - 200, x + 200, y + 200)) for layer in (element.cut,) + element.layers]
    width = rule_widths.get(element.layer, widths.get(element.layer, 0))
    if element.kind == "rect":
        return [(element.layer, wires.element_box(element, 0))]
    return [(element.layer, wires.element_box(element, width // 2))]


def never_ripped(blocks):
    """Nets with wiring on a held layer, and clock nets, with the reason."""
    never = {}
    for name, block_text in blocks.items():
        head, texts = split_block(block_text)
        if "+ USE CLOCK" in head:
            never[name] = "clock"
            continue
        if any(Element(t).masks() & HELD for t in texts):
            never[name] = "held"
    return never


def spare_pins(block):
    """Signal pins of the spare gates, and D and Q of the spare flops, whose clock, reset and scan connections
    stay; the ties are left out."""
    pins = []
    for inst in block.getInsts():
        name = inst.getName()
        if not re.match(r"spare_\d+_", name) or re.search(r"_tie(lo|hi)$", name):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if inst.getMaster().getName().startswith("sg13g2_sdf") and iterm.getMTerm().getName() not in ("D", "Q"):
                continue
            pins.append((name, iterm.getMTerm().getName()))
    return pins


def covering(nets, blocks, boxes, widths, rules, margin):
    """Nets of a set whose access-layer wiring overlaps any of the Metal1 pin boxes, each with the pins it
    covers. Pin boxes are binned on a 10 um grid."""
    step = 10000
    bins = defaultdict(list)
    for layer, box, key in boxes:
        if layer != "Metal1":
            continue
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for bx in range(grown[0] // step, grown[2] // step + 1):
            for by in range(grown[1] // step, grown[3] // step + 1):
                bins[(bx, by)].append((grown, key))
    hits = defaultdict(set)
    for name in nets:
        head, texts = split_block(blocks[name])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        for text in texts:
            element = Element(text)
            for layer, box in element_boxes(element, widths, rule_widths):
                if layer not in ACCESS_LAYERS:
                    continue
                for bx in range(box[0] // step, box[2] // step + 1):
                    for by in range(box[1] // step, box[3] // step + 1):
                        for pin_box, key in bins.get((bx, by), ()):
                            if wires.overlaps(box, pin_box):
                                hits[name].add(key)
    return hits


def pin_shape_list(block, pins):
    shapes = []
    for inst, pin in pins:
        for layer, box in wires.pin_boxes(block, inst, pin):
            shapes.append((layer, box, (inst, pin)))
    return shapes


def held(args):
    text, start, end, blocks = blocks_of(args.start_def)
    block, widths = wires.read_design(args.lef, args.start_def)
    rules = wires.ndr_widths(text)
    never = never_ripped(blocks)
    shapes = pin_shape_list(block, spare_pins(block))
    hits = covering(sorted(never), blocks, shapes, widths, rules, args.margin)
    blocked = sorted((inst, pin, net) for net, keys in hits.items() for inst, pin in keys
                     if (inst, pin) not in block_pins(split_block(blocks[net])[0]))
    with open(args.never, "w") as handle:
        handle.write(f"# Nets never ripped up, from {args.start_def}: net, reason (held-layer wiring or clock)\n")
        for name in sorted(never):
            handle.write(f"{name} {never[name]}\n")
    with open(args.blocked, "w") as handle:
        handle.write("# Spare pins that a net never ripped up covers on Metal1, Via1 or Metal2: cell, pin, net\n")
        for entry in blocked:
            handle.write(" ".join(entry) + "\n")
    counts = defaultdict(int)
    for reason in never.values():
        counts[reason] += 1
    print(f"never ripped up: {counts['held']} nets with held-layer wiring, {counts['clock']} clock nets; "
          f"{len(blocked)} spare pins covered by them, on {len({b[0] for b in blocked})} cells")


def read_list(path):
    if not path or not os.path.exists(path):
        return []
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def cut(args):
    text, start, end, blocks = blocks_of(args.def_file)
    block, widths = wires.read_design(args.lef, args.def_file)
    rules = wires.ndr_widths(text)
    never = set(read_list(args.never))
    failed_anchors = set()
    if args.bad_joins and os.path.exists(args.bad_joins):
        failed_anchors = {tuple(line.split()) for line in open(args.bad_joins) if line.strip()}

    changes = [line.split() for line in open(args.changes) if line.strip()]
    new_nets = {net for kind, net, *_ in changes if kind == "new"}
    lost = defaultdict(list)
    gained = defaultdict(list)
    for kind, net, inst, pin in changes:
        (lost if kind == "lose" else gained)[net].append((inst, pin))
    touched = sorted(set(lost) | set(gained))
    missing = [net for net in touched if net not in blocks]
    if missing:
        raise SystemExit(f"touched nets missing from the connected DEF: {missing[:5]}")

    # Neighbours in the way: nets that may be ripped up and whose wiring lies on a pin that gains a net, and the
    # ones that the router ran into in earlier rounds
    new_pins = [pin for net in touched for pin in gained.get(net, [])]
    candidates = [name for name in blocks if name not in never and name not in touched]
    in_way = covering(candidates, blocks, pin_shape_list(block, new_pins), widths, rules, args.margin)
    ripped = set(in_way) | (set(read_list(args.rip)) - set(touched))
    bad = sorted(ripped & never)
    if bad:
        raise SystemExit(f"nets that are never ripped up were asked to be: {bad[:5]}")

    log = []
    routes = {}
    cut_blocks = dict(blocks)
    fresh = set()
    for net in touched:
        head, texts = split_block(blocks[net])
        pins = block_pins(head)
        if net not in never:
            if len(pins) < 2:
                cut_blocks[net] = head
                log.append(f"{net}: {len(pins)} pin left, {len(texts)} elements wiped, nothing to route")
                continue
            fresh.add(net)
            routes[net] = net
            cut_blocks[net] = head
            log.append(f"{net}: {'new' if net in new_nets else 'touched'}, {len(texts)} elements wiped, "
                       f"routed afresh ({len(pins)} pins)")
            continue

        # A net that is never ripped up loses its moved pins' wire on Metal1 to Metal4 and joins a new pin to the
        # nearest pin that its wiring still reaches
        elements = [Element(t) for t in texts]
        pin_shapes = [shape for inst, pin in pins if inst != "PIN" for shape in wires.pin_boxes(block, inst, pin)]
        for inst, pin in lost.get(net, []):
            boxes = wires.pin_boxes(block, inst, pin)
            on_pin = [e for e in elements if wires.touches(e, boxes, widths.get(e.layer, 0) // 2)]
            if any(e.masks() & HELD for e in on_pin):
                raise SystemExit(f"{net}: the wiring at {inst}/{pin} is on a held layer")
            for element in on_pin:
                elements.remove(element)
        if lost.get(net):
            elements = wires.prune(elements, pin_shapes, widths, log, net)
        reached = wires.reached_pins(elements, pins, block, widths)
        joined = gained.get(net, [])
        for inst, pin in joined:
            here = wires.centre(wires.pin_boxes(block, inst, pin))
            anchors = []
            for other in reached:
                if other[0] == "PIN" or other in joined or (inst, pin, *other) in failed_anchors:
                    continue
                there = wires.centre(wires.pin_boxes(block, *other))
                anchors.append((abs(there[0] - here[0]) + abs(there[1] - here[1]), other))
            if not anchors:
                raise SystemExit(f"{net}: no pin of its wiring left to join {inst}/{pin} to")
            distance, anchor = min(anchors)
            route = f"{ROUTE_PREFIX}{len([r for r in routes if r.startswith(ROUTE_PREFIX)])}"
            routes[route] = net
            cut_blocks[f"{route}"] = None
            log.append(f"{net}: never ripped up ({'held layer' if '+ USE CLOCK' not in head else 'clock'}); "
                       f"{inst}/{pin} joined to {anchor[0]}/{anchor[1]} ({distance / 1000:.1f} um)")
            wires_join[route] = ((inst, pin), anchor)
        cut_blocks[net] = join_block(head, [e.text for e in elements])
    for net in sorted(ripped):
        head, texts = split_block(blocks[net])
        routes[net] = net
        cut_blocks[net] = head
        reason = "on a new pin" if net in in_way else "met in an earlier round"
        log.append(f"{net}: neighbour {reason}, {len(texts)} elements ripped up")
    cut_blocks = {name: value for name, value in cut_blocks.items() if value is not None}

    body = "".join(value + " ;\n" for value in cut_blocks.values())
    open(args.cut_def, "w").write(text[:start.end()] + body + text[end:])

    # Scratch DEF: the nets to route are regular, every other net special with exactly its shapes
    regular = []
    for route, net in routes.items():
        if route in wires_join:
            pins = wires_join[route]
        else:
            pins = block_pins(split_block(cut_blocks[net])[0])
        regular.append(f"    - {route} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL")
    special = []
    for name, value in cut_blocks.items():
        if name in routes:
            continue
        head, texts = split_block(value)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        pins = block_pins(head)
        for route, (joined, anchor) in wires_join.items():
            if routes[route] == name:
                boxes = wires.pin_boxes(block, *anchor)
                texts = [t for t in texts if not wires.touches(Element(t), boxes, widths.get(Element(t).layer, 0) // 2)]
                pins = [p for p in pins if p not in (joined, anchor)]
        use = re.search(r"\+ USE (\S+)", head)
        line = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        line += f" + USE {use.group(1) if use else 'SIGNAL'}"
        routed, rects = wires.special_elements([Element(t) for t in texts], widths, rule_widths)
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
        for route, net in routes.items():
            handle.write(f"{route} {net}\n")
    summary = {"new_nets": sorted(net for net in touched if net in new_nets),
               "touched": sorted(net for net in touched if net not in new_nets),
               "fresh": sorted(fresh), "never_ripped_touched": sorted(set(touched) & never),
               "rerouted": sorted(ripped), "joins": {route: [list(p) for p in pair]
                                                      for route, pair in wires_join.items()}}
    json.dump(summary, open(args.summary, "w"), indent=1)
    open(args.report, "w").write("\n".join(log) + "\n")
    print(f"{len(routes)} nets to route: {len(fresh)} touched nets afresh, {len(wires_join)} joins to nets never "
          f"ripped up, {len(ripped)} neighbours ripped up ({len(in_way)} on new pins)")


wires_join = {}


def check(args):
    """Violations on a routed net. One between a routed net and a fixed neighbour that may be ripped up names
    that neighbour for the next round; the scratch DEF's special shapes also show faults among themselves that
    the merged wiring lacks, and a join meets its own net, which is one net once spliced: both are left out."""
    routes = dict(line.split() for line in open(args.routes) if line.strip())
    never = set(read_list(args.never))
    report = open(args.drc).read().split("violation type: ")[1:]
    own, other, mine, rip = [], [], [], set()
    for item in report:
        nets = re.findall(r"net:(\S*)", item)
        ours = [net for net in nets if net in routes]
        if not ours:
            other.append(item)
            continue
        if all(routes.get(net, net) == routes[ours[0]] for net in nets) and len(set(nets)) > 1:
            own.append(item)
            continue
        mine.append(item)
        rip |= {net for net in nets if net not in routes and net and net not in never}
    lines = [f"{len(report)} violations: {len(mine)} on routed nets, {len(own)} between a join and its own net, "
             f"{len(other)} among the fixed shapes alone; {len(rip)} fixed neighbours to rip up next"]
    lines += ["  " + " ".join(item.split()) for item in mine]
    open(args.summary, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    previous = set(read_list(args.rip))
    with open(args.rip, "w") as handle:
        for net in sorted(previous | rip):
            handle.write(net + "\n")

    # A join whose faults remain once every neighbour in them is routed moves to its next nearest anchor pin
    joins = json.load(open(args.nets))["joins"]
    bad = []
    if mine and not rip - previous:
        for item in mine:
            for net in re.findall(r"net:(\S*)", item):
                if net in joins:
                    (inst, pin), (anchor, anchor_pin) = joins[net]
                    bad.append(f"{inst} {pin} {anchor} {anchor_pin}")
    if bad:
        known = open(args.bad_joins).read().split("\n") if os.path.exists(args.bad_joins) else []
        with open(args.bad_joins, "w") as handle:
            for line in sorted(set(known + bad) - {""}):
                handle.write(line + "\n")
        print("joins moved to another anchor: " + "; ".join(sorted(set(bad))))
    if mine:
        sys.exit(3 if (rip - previous) or bad else 1)
    print("route check: no violation on routed nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("held")
    first.add_argument("--start-def", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--never", required=True)
    first.add_argument("--blocked", required=True)
    first.add_argument("--margin", type=int, default=0, help="DEF units around each pin")
    second = commands.add_parser("cut")
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--never", required=True)
    second.add_argument("--changes", required=True)
    second.add_argument("--rip", default="", help="neighbours met in earlier rounds")
    second.add_argument("--margin", type=int, default=0)
    second.add_argument("--bad-joins", default="", help="joins and anchors that failed in earlier rounds")
    second.add_argument("--cut-def", required=True)
    second.add_argument("--scratch-def", required=True)
    second.add_argument("--routes", required=True)
    second.add_argument("--summary", required=True)
    second.add_argument("--report", required=True)
    third = commands.add_parser("check")
    third.add_argument("--drc", required=True)
    third.add_argument("--routes", required=True)
    third.add_argument("--never", required=True)
    third.add_argument("--rip", required=True)
    third.add_argument("--nets", required=True, help="nets.json of the round, with its joins")
    third.add_argument("--bad-joins", required=True)
    third.add_argument("--summary", required=True)
    fourth = commands.add_parser("splice")
    fourth.add_argument("--cut-def", required=True)
    fourth.add_argument("--routed-def", required=True)
    fourth.add_argument("--routes", required=True)
    fourth.add_argument("--output", required=True)
    args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])
    if args.command == "splice":
        wires.splice(args)
    else:
        {"held": held, "cut": cut, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
