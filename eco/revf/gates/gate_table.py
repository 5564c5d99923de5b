#!/usr/bin/env python3
"""Clock gates of a revision F source copy and the registers behind each, matched to revision E1's registers."""

import argparse
import json
import os
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
FLOPS = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$aldffe", "$dffsre", "$sdff", "$sdffe",
         "$sdffce"}


def base_name(module_type):
    return module_type.split("$", 1)[0] if not module_type.startswith("$") else module_type


def source_files(root, reference):
    own = os.path.join(root, "design.json")
    listing = own if os.path.exists(own) else os.path.join(reference, "design.json")
    names = [os.path.basename(path) for path in json.load(open(listing))["files"]]
    present = sorted(name for name in os.listdir(os.path.join(root, "rtl")) if name.endswith(".sv"))
    if sorted(names) != present:
        sys.exit(f"{root}/rtl holds {present}, the file list of {listing} names {sorted(names)}")
    return [os.path.join(root, "rtl", name) for name in names]


def elaborate(root, reference, output):
    files = " ".join(source_files(root, reference))
    with open(output.replace(".json", "_files.txt"), "w") as handle:
        handle.write("\n".join(source_files(root, reference)) + "\n")
    script = (f"read_verilog -sv -lib {REPO}/tb/proofs/macros.sv; "
              f"read_slang --keep-hierarchy --ignore-assertions --ignore-timing --top tonlesap_fec "
              f"{REPO}/tb/proofs/icg.sv {files}; "
              f"hierarchy -top tonlesap_fec; proc; memory_collect; write_json {output}")
    log = output.replace(".json", ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed on {root}, see {log}\n{result.stderr[-2000:]}")
    return json.load(open(output))


class Nets:
    """Union of (instance path, bit) across port connections."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, net))
    return names


def sv_index(net, index):
    offset = net.get("offset", 0)
    width = len(net["bits"])
    return offset + (width - 1 - index if net.get("upto") else index)


def walk(design):
    modules = design["modules"]
    nets = Nets()
    instances = []

    def visit(path, module_name):
        module = modules[module_name]
        instances.append((path, module_name))
        for cell_name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            if child is None or child.get("attributes", {}).get("blackbox"):
                continue
            child_path = path + (cell_name,)
            for port, bits in cell["connections"].items():
                for parent_bit, child_bit in zip(bits, child["ports"][port]["bits"]):
                    if isinstance(parent_bit, int) and isinstance(child_bit, int):
                        nets.union((path, parent_bit), (child_path, child_bit))
            visit(child_path, cell["type"])

    visit((), "tonlesap_fec")
    return modules, nets, instances


def net_label(module, bit):
    for name, net in module["netnames"].items():
        if not name.startswith("$") and bit in net["bits"]:
            index = net["bits"].index(bit)
            return name if len(net["bits"]) == 1 else f"{name}[{sv_index(net, index)}]"
    return f"${bit}"


def registers(design):
    """Every register bit and memory of the design, keyed by the root of its clock net."""
    modules, nets, instances = walk(design)
    module_at = dict(instances)

    def root_label(root):
        path, bit = root
        return ".".join(path + (net_label(modules[module_at[path]], bit),))

    clocked = {}
    gates = []
    loads = {}
    for path, module_name in instances:
        module = modules[module_name]
        if base_name(module_name) in ("fec_clock_gate", "sg13g2_slgcp_1"):
            continue
        names = public_names(module)
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if base_name(kind) == "fec_clock_gate":
                clock_bit = connections["clk"][0]
                gates.append({
                    "path": ".".join(path + (cell_name,)),
                    "parent": ".".join(path),
                    "clock_root": nets.find((path, clock_bit)),
                    "gated_root": nets.find((path, connections["gated_clk"][0])),
                    "clock_net": root_label(nets.find((path, clock_bit))),
                    "enable_net": net_label(module, connections["enable"][0]),
                })
                continue
            if kind in FLOPS:
                root = nets.find((path, connections["CLK"][0]))
                driven = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
                for bit in connections["Q"]:
                    candidates = names.get(bit, [])
                    chosen = [entry for entry in candidates if entry[0] == driven] or candidates
                    if chosen:
                        name, index, net = chosen[0]
                        clocked.setdefault(root, []).append(
                            ("bit", ".".join(path), name, sv_index(net, index), len(net["bits"]), net))
                    else:
                        clocked.setdefault(root, []).append(("unnamed", ".".join(path), cell_name, bit, 0, None))
                continue
            if kind == "$mem_v2":
                parameters = cell["parameters"]
                name = parameters["MEMID"].lstrip("\\")
                width = int(parameters["WIDTH"], 2)
                size = int(parameters["SIZE"], 2)
                offset = int(parameters["OFFSET"], 2)
                ports = int(parameters["WR_PORTS"], 2)
                roots = {nets.find((path, bit)) for bit in connections["WR_CLK"][:ports] if isinstance(bit, int)}
                read_ports = int(parameters["RD_PORTS"], 2)
                read_clocked = int(parameters["RD_CLK_ENABLE"], 2) if read_ports else 0
                for port in range(read_ports):
                    if read_clocked >> port & 1:
                        clocked.setdefault(nets.find((path, connections["RD_CLK"][port])), []).append(
                            ("unnamed", ".".join(path), f"{name} read port {port}", None, 0, None))
                for root in roots:
                    clocked.setdefault(root, []).append(
                        ("memory", ".".join(path), name, (width, size, offset), width * size, None))
                continue
            if kind in ("$dlatch", "$adlatch", "$dlatchsr"):
                loads.setdefault("latches", []).append(".".join(path + (cell_name,)))
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                continue
            directions = cell.get("port_directions", {})
            for port, bits in connections.items():
                if directions.get(port, "input") != "input":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(nets.find((path, bit)), []).append(
                            (".".join(path + (cell_name,)), base_name(kind), port))
    return gates, clocked, loads


def group(entries):
    """Register bits grouped per variable, as contiguous index ranges."""
    groups = {}
    for kind, path, name, index, width, net in entries:
        key = (path, name, kind)
        item = groups.setdefault(key, {"path": path, "name": name, "kind": kind, "indices": [],
                                       "net_width": width})
        if kind == "memory":
            item["shape"] = index
            item["width"] = width
        else:
            item["indices"].append(index)
    result = []
    for item in groups.values():
        if item["kind"] == "bit":
            indices = sorted(set(item["indices"]))
            item["width"] = len(indices)
            ranges = []
            for index in indices:
                if ranges and ranges[-1][1] == index - 1:
                    ranges[-1][1] = index
                else:
                    ranges.append([index, index])
            item["ranges"] = ranges
            item["whole"] = len(indices) == item["net_width"]
        del item["indices"]
        result.append(item)
    return sorted(result, key=lambda item: (item["path"], item["name"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="revision F source copy")
    parser.add_argument("--reference", required=True, help="revision E1 source copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = elaborate(os.path.abspath(args.root), os.path.abspath(args.reference),
                       os.path.join(args.out, "revf.json"))
    reference = elaborate(os.path.abspath(args.reference), os.path.abspath(args.reference),
                          os.path.join(args.out, "reve1.json"))
    gates, clocked, loads = registers(design)
    _, reference_clocked, _ = registers(reference)
    reference_widths = {}
    for entries in reference_clocked.values():
        for item in group(entries):
            reference_widths[(item["path"], item["name"])] = item

    problems = []
    by_root = {gate["gated_root"]: gate for gate in gates}
    table = []
    for gate in sorted(gates, key=lambda gate: gate["path"]):
        behind = group(clocked.get(gate["gated_root"], []))
        cascaded = sorted(other["path"] for other in gates if other["clock_root"] == gate["gated_root"])
        upstream = by_root.get(gate["clock_root"])
        other_loads = [f"{cell} ({kind}.{port})" for cell, kind, port in loads.get(gate["gated_root"], [])]
        for item in behind:
            if item["kind"] == "unnamed":
                problems.append(f"{gate['path']}: a register without a name ({item['path']} {item['name']})")
                continue
            match = reference_widths.get((item["path"], item["name"]))
            if item["kind"] == "bit" and not item["whole"]:
                problems.append(f"{gate['path']}: only {item['width']} of the {item['net_width']} bits of "
                                f"{item['path']}.{item['name']} are behind it")
            if match is None:
                problems.append(f"{gate['path']}: {item['path']}.{item['name']} has no register in revision E1")
            elif match["kind"] != item["kind"] or match["width"] != item["width"] or (
                    item["kind"] == "memory" and match["shape"] != item["shape"]):
                problems.append(f"{gate['path']}: {item['path']}.{item['name']} differs in shape from revision E1")
        if not behind and not cascaded:
            problems.append(f"{gate['path']}: no register and no gate behind it")
        if other_loads:
            problems.append(f"{gate['path']}: gated clock also reaches {', '.join(other_loads)}")
        table.append({
            "gate": gate["path"],
            "clock": gate["clock_net"],
            "upstream_gate": upstream["path"] if upstream else None,
            "enable": f"{gate['parent']}.{gate['enable_net']}".lstrip("."),
            "registers": behind,
            "cascaded": cascaded,
            "flops": sum(item["width"] for item in behind if item["kind"] == "bit"),
            "memory_bits": sum(item["width"] for item in behind if item["kind"] == "memory"),
        })
    if "latches" in loads:
        problems.append(f"latches in the design: {', '.join(loads['latches'])}")

    with open(os.path.join(args.out, "gate_table.json"), "w") as handle:
        json.dump({"root": os.path.abspath(args.root), "reference": os.path.abspath(args.reference),
                   "gates": table, "problems": problems}, handle, indent=1, default=str)
    with open(os.path.join(args.out, "gate_table.txt"), "w") as handle:
        handle.write(f"Generated by eco/revf/gates/gate_table.py from {os.path.abspath(args.root)}\n\n")
        for entry in table:
            upstream = f" behind {entry['upstream_gate']}" if entry["upstream_gate"] else ""
            handle.write(f"{entry['gate']}\n  clock {entry['clock']}{upstream}\n  enable {entry['enable']}\n"
                         f"  {entry['flops']} flops, {entry['memory_bits']} memory bits\n")
            for item in entry["registers"]:
                if item["kind"] == "memory":
                    width, size, _ = item["shape"]
                    handle.write(f"    {item['path']}.{item['name']} [{width} x {size}]\n")
                else:
                    part = "" if item["whole"] else " of " + str(item["net_width"]) + " bits " + \
                        ",".join(f"[{high}:{low}]" for low, high in item["ranges"])
                    handle.write(f"    {item['path']}.{item['name']} [{item['width']}]{part}\n")
            for name in entry["cascaded"]:
                handle.write(f"    gate {name}\n")
        for problem in problems:
            handle.write(f"PROBLEM {problem}\n")
    print(open(os.path.join(args.out, "gate_table.txt")).read(), end="")
    if problems:
        sys.exit(f"{len(problems)} problems in the gate table")


if __name__ == "__main__":
    main()
