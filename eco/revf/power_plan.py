#!/usr/bin/env python3
"""Clock-gating plan of revision F from a register activity run of the workload on revision E1's RTL"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"
CELL_MODELS = PDK_REF / "sg13g2_stdcell" / "verilog"

BENCH_TOP = "tonlesap_fec_tb"
DUT = "tonlesap_fec_tb.dut"
WORKLOAD = ["+verilator+seed+1", "+test=workload", "+eco1", "+period_ns=9.259"]
GROUPS_MAX = 64

# Forecast rule of the power plan
CLOCK_PIN_UW = 4.36
TREE_UW = 1.3
GATE_UW = 3.5
BASELINE_MW = 21.52
NETLIST_SOLVER_OPEN = 0.938
MIN_FLOPS = 8
MAX_CHANGE_SHARE = 0.70

CLOCK_NAMES = {"clk": "clk", "pclk": "pclk", "u_cg_solver": "solver_clk", "u_replay.u_cg_engine": "engine_clk"}
LAYOUT_DOMAINS = {"clk": 1640, "pclk": 155, "solver_clk": 1544, "engine_clk": 1537}
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}


class PlanError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=1800):
    with open(log, "w") as stream:
        stream.write("cd %s && %s\n" % (cwd, " ".join(str(part) for part in command)))
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PlanError("%s timed out, see %s" % (command[0], log))
    if result.returncode != 0:
        raise PlanError("%s failed with exit code %d, see %s" % (command[0], result.returncode, log))


def rel(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def design_files(source):
    design = json.loads((source / "design.json").read_text())
    files = [source / "rtl" / Path(name).name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise PlanError("RTL files missing: " + ", ".join(missing))
    bench = source / "tb" / "tonlesap_fec_tb.sv"
    if not bench.is_file():
        raise PlanError("bench missing: %s" % bench)
    return design, files, bench


# Register enumeration

def enumerate_registers(source, files, out):
    netlist = out / "registers.json"
    stubs = [source / "tb" / "proofs" / "macros.sv", source / "tb" / "revc" / "cells.sv"]
    script = "read_slang --keep-hierarchy --no-implicit-memories --ignore-assertions --ignore-timing " \
             "--top tonlesap_fec %s; proc; write_json %s" % (" ".join(str(path) for path in stubs + files), netlist)
    run(["yosys", "-q", "-l", out / "yosys.log", "-p", script], out / "yosys.run.log")
    modules = json.loads(netlist.read_text())["modules"]

    instances = {}
    for name, module in modules.items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        path = name.split("$", 1)[1] if "$" in name else name
        path = "" if path == "tonlesap_fec" else path[len("tonlesap_fec."):]
        instances[path] = module
    if "" not in instances:
        raise PlanError("no top module tonlesap_fec in the synthesis netlist")

    def named_bits(module):
        names = {}
        for net, info in module["netnames"].items():
            if info["hide_name"]:
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, (net, index))
        return names

    bit_names = {path: named_bits(module) for path, module in instances.items()}

    def clock_of(path, bit, depth=0):
        if depth > 20:
            raise PlanError("clock trace too deep at %s" % path)
        module = instances[path]
        net = bit_names[path].get(bit)
        if net is not None and net[0] in module["ports"] and module["ports"][net[0]]["direction"] == "input":
            if path == "":
                return net[0]
            parent, _, cell = path.rpartition(".")
            connection = instances[parent]["cells"][cell]["connections"][net[0]]
            return clock_of(parent, connection[net[1]], depth + 1)
        for cell_name, cell in module["cells"].items():
            if cell["type"].startswith("$"):
                continue
            child = (path + "." if path else "") + cell_name
            for port, bits in cell["connections"].items():
                if bit not in bits:
                    continue
                if cell["type"].startswith("fec_clock_gate") or cell["type"] == "sg13g2_slgcp_1":
                    return child if cell["type"] != "sg13g2_slgcp_1" else path
                if child in instances and instances[child]["ports"].get(port, {}).get("direction") == "output":
                    raise PlanError("clock of %s comes out of %s.%s" % (path, child, port))
        raise PlanError("clock net of a register in %s not traced" % (path or "top"))

    registers = {}
    for path, module in instances.items():
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FLOP_TYPES:
                continue
            clock = clock_of(path, cell["connections"]["CLK"][0])
            if clock not in CLOCK_NAMES:
                raise PlanError("register cell %s in %s on an unknown clock %s" % (cell_name, path, clock))
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int) or bit not in bit_names[path]:
                    raise PlanError("register bit of %s in %s has no RTL name" % (cell_name, path))
                net, index = bit_names[path][bit]
                name = (path + "." if path else "") + net
                entry = registers.setdefault(name, {"name": name, "instance": path, "bits": set(),
                                                    "clock": CLOCK_NAMES[clock],
                                                    "width": len(module["netnames"][net]["bits"])})
                if entry["clock"] != CLOCK_NAMES[clock]:
                    raise PlanError("register %s on two clocks" % name)
                entry["bits"].add(index)

    listing = []
    for name in sorted(registers):
        entry = registers[name]
        if len(entry["bits"]) != entry["width"]:
            raise PlanError("register %s has %d flop bits of %d, a partial register cannot be monitored whole"
                            % (name, len(entry["bits"]), entry["width"]))
        listing.append({"name": name, "instance": entry["instance"], "flops": entry["width"],
                        "clock": entry["clock"]})
    return listing


def write_register_list(registers, path, source):
    lines = ["# Generated by eco/revf/power_plan.py from the RTL of %s" % rel(source),
             "# register\tinstance\tflops\tclock"]
    for entry in registers:
        lines.append("%s\t%s\t%d\t%s" % (entry["name"], entry["instance"] or "-", entry["flops"], entry["clock"]))
    path.write_text("\n".join(lines) + "\n")


# Groups

def select(registers, patterns, clock=None, what=""):
    chosen = []
    for pattern in patterns:
        hits = [entry["name"] for entry in registers if fnmatch.fnmatchcase(entry["name"], pattern)
                and (clock is None or entry["clock"] == clock)]
        if not hits:
            raise PlanError("group %s: no register matches %s" % (what, pattern))
        chosen.extend(hit for hit in hits if hit not in chosen)
    return chosen


def solver_states(files):
    text = next(path for path in files if path.name == "fec_solver.sv").read_text()
    match = re.search(r"typedef\s+enum\s+logic\s*\[(\d+):0\]\s*\{([^}]*)\}", text)
    if not match:
        raise PlanError("state enum of fec_solver.sv not found")
    names = [item.strip() for item in re.sub(r"//[^\n]*", "", match.group(2)).split(",") if item.strip()]
    if any("=" in name for name in names):
        raise PlanError("state enum of fec_solver.sv has explicit values, which the monitor does not read")
    return int(match.group(1)) + 1, names


def plan_groups(registers, config):
    by_name = {entry["name"]: entry for entry in registers}
    groups = []
    for spec in config["groups"]:
        members = select(registers, spec["select"], spec.get("clock"), spec["name"])
        groups.append({"name": spec["name"], "unit": spec["unit"], "members": members, "role": "group",
                       "layout_flops": spec.get("layout_flops")})
        if spec.get("split") == "register":
            for member in members:
                groups.append({"name": "%s/%s" % (spec["name"], member), "unit": member, "members": [member],
                               "role": "part"})
        elif spec.get("split") == "instance":
            for instance in sorted({by_name[member]["instance"] for member in members}):
                parts = [member for member in members if by_name[member]["instance"] == instance]
                groups.append({"name": "%s/%s" % (spec["name"], instance.split(".", 1)[-1]), "unit": instance,
                               "members": parts, "role": "part"})
    return groups


# Monitor

def reference(name):
    return DUT + "." + name


def write_monitor(registers, tracked, states, config, path, source):
    state_bits, state_names = states
    solver = config["solver"]
    fetch = [state_names.index(name) for name in solver["fetch_states"]]
    wait = state_names.index("S_WAIT")
    count = len(registers)
    lines = ["// Generated by eco/revf/power_plan.py from the register list of %s" % rel(source),
             "`timescale 1ns/1ps",
             "",
             "module revf_activity_monitor (",
             "  input logic clk",
             ");",
             "",
             "  localparam int REGISTERS = %d;" % count,
             "  localparam int TRACKED = %d;" % tracked,
             "  localparam int GROUPS_MAX = %d;" % GROUPS_MAX,
             "  localparam int STATES = %d;" % (1 << state_bits),
             "",
             "  // Register values at the last falling edge"]
    for index, entry in enumerate(registers):
        lines.append("  logic [%d:0] value_%d, last_%d;" % (entry["flops"] - 1, index, index))
    lines += [
        "",
        "  logic [REGISTERS-1:0] changed;",
        "  logic [REGISTERS-1:0] group_mask [GROUPS_MAX];",
        "  int groups;",
        "  int out_file;",
        "  string out_name;",
        "  string mask_name;",
        "  logic primed = 1'b0;",
        "  logic reset_free;",
        "  logic last_reset_n;",
        "  logic last_gate;",
        "  logic [%d:0] last_state, last_return, last_fetch_return, context_state;" % (state_bits - 1),
        "",
        "  // Counters",
        "  longint unsigned edges = 0, running_edges = 0, open_edges = 0, running_open_edges = 0;",
        "  longint unsigned solver_pulses = 0, engine_pulses = 0;",
        "  longint unsigned register_edges [REGISTERS];",
        "  longint unsigned register_running [REGISTERS];",
        "  longint unsigned register_state [TRACKED][STATES];",
        "  longint unsigned register_context [TRACKED][STATES];",
        "  longint unsigned state_edges [STATES];",
        "  longint unsigned context_edges [STATES];",
        "  longint unsigned group_edges [GROUPS_MAX];",
        "  longint unsigned group_running [GROUPS_MAX];",
        "  longint unsigned group_open [GROUPS_MAX];",
        "",
        "  initial begin",
        "    for (int index = 0; index < GROUPS_MAX; index++) begin",
        "      group_mask[index] = '0;",
        "      group_edges[index] = 0;",
        "      group_running[index] = 0;",
        "      group_open[index] = 0;",
        "    end",
        "    for (int index = 0; index < REGISTERS; index++) begin",
        "      register_edges[index] = 0;",
        "      register_running[index] = 0;",
        "    end",
        "    for (int index = 0; index < TRACKED; index++) begin",
        "      for (int state = 0; state < STATES; state++) begin",
        "        register_state[index][state] = 0;",
        "        register_context[index][state] = 0;",
        "      end",
        "    end",
        "    for (int state = 0; state < STATES; state++) begin",
        "      state_edges[state] = 0;",
        "      context_edges[state] = 0;",
        "    end",
        "    groups = 0;",
        "    if (!$value$plusargs(\"revf_out=%s\", out_name)) out_name = \"activity.txt\";",
        "    if ($value$plusargs(\"revf_masks=%s\", mask_name)) begin",
        "      void'($value$plusargs(\"revf_groups=%d\", groups));",
        "      $readmemb(mask_name, group_mask);",
        "    end",
        "  end",
        "",
        "  // Gated clock pulses, to check the enable sampled below",
        "  always @(posedge %s.solver_clk) solver_pulses++;" % DUT,
        "  always @(posedge %s.u_replay.engine_clk) engine_pulses++;" % DUT,
        "",
        "  // Registers only move on rising edges, so the values one falling edge to the next are compared.",
        "  // A change made by an asynchronous reset is counted at the next rising edge.",
        "  task automatic sample();",
    ]
    for index, entry in enumerate(registers):
        lines.append("    value_%d = {>>{%s}};" % (index, reference(entry["name"])))
    lines += ["  endtask", "", "  always @(negedge clk) begin", "    sample();", "    if (primed) begin"]
    for index in range(count):
        lines.append("      changed[%d] = value_%d != last_%d;" % (index, index, index))
    lines += [
        "      reset_free = last_reset_n && %s.core_rst_n;" % DUT,
        "      context_state = last_state;",
        "      if (context_state == %d) context_state = last_return;" % wait,
        "      if (context_state inside {%s}) context_state = last_fetch_return;" % ", ".join(str(v) for v in fetch),
        "      edges++;",
        "      if (last_gate) open_edges++;",
        "      if (reset_free) begin",
        "        running_edges++;",
        "        if (last_gate) running_open_edges++;",
        "        state_edges[last_state]++;",
        "        context_edges[context_state]++;",
        "      end",
        "      for (int index = 0; index < REGISTERS; index++) begin",
        "        if (changed[index]) begin",
        "          register_edges[index]++;",
        "          if (reset_free) register_running[index]++;",
        "          if (reset_free && index < TRACKED) begin",
        "            register_state[index][last_state]++;",
        "            register_context[index][context_state]++;",
        "          end",
        "        end",
        "      end",
        "      for (int group = 0; group < groups; group++) begin",
        "        if ((changed & group_mask[group]) != '0) begin",
        "          group_edges[group]++;",
        "          if (reset_free) group_running[group]++;",
        "          if (last_gate) group_open[group]++;",
        "        end",
        "      end",
        "    end",
    ]
    for index in range(count):
        lines.append("    last_%d = value_%d;" % (index, index))
    lines += [
        "    last_reset_n = %s.core_rst_n;" % DUT,
        "    last_gate = %s.u_regs.solver_clk_en || %s.scan_en;" % (DUT, DUT),
        "    last_state = %s;" % reference(solver["state"]),
        "    last_return = %s.u_solver.return_state;" % DUT,
        "    last_fetch_return = %s;" % reference(solver["fetch_return"]),
        "    primed = 1'b1;",
        "  end",
        "",
        "  final begin",
        "    out_file = $fopen(out_name, \"w\");",
        "    $fdisplay(out_file, \"edges %0d %0d\", edges, running_edges);",
        "    $fdisplay(out_file, \"open %0d %0d\", open_edges, running_open_edges);",
        "    $fdisplay(out_file, \"pulses %0d %0d\", solver_pulses, engine_pulses);",
        "    $fdisplay(out_file, \"groups %0d\", groups);",
    ]
    for index, entry in enumerate(registers):
        lines.append("    $fdisplay(out_file, \"register %d %s %%0d %%0d %%0d\", $bits(%s), register_edges[%d], "
                     "register_running[%d]);" % (index, entry["name"], reference(entry["name"]), index, index))
    lines += [
        "    for (int state = 0; state < STATES; state++) begin",
        "      if (state_edges[state] != 0 || context_edges[state] != 0)",
        "        $fdisplay(out_file, \"state %0d %0d %0d\", state, state_edges[state], context_edges[state]);",
        "    end",
        "    for (int index = 0; index < TRACKED; index++) begin",
        "      for (int state = 0; state < STATES; state++) begin",
        "        if (register_state[index][state] != 0 || register_context[index][state] != 0)",
        "          $fdisplay(out_file, \"by_state %0d %0d %0d %0d\", index, state, register_state[index][state],",
        "                    register_context[index][state]);",
        "      end",
        "    end",
        "    for (int group = 0; group < groups; group++) begin",
        "      $fdisplay(out_file, \"group %0d %0d %0d %0d\", group, group_edges[group], group_running[group],",
        "                group_open[group]);",
        "    end",
        "    $fdisplay(out_file, \"end\");",
        "    $fclose(out_file);",
        "  end",
        "",
        "endmodule",
        "",
        "bind %s revf_activity_monitor u_revf_activity (.clk(clk));" % BENCH_TOP,
        "",
    ]
    path.write_text("\n".join(lines))


def write_masks(registers, groups, path):
    if len(groups) > GROUPS_MAX:
        raise PlanError("%d groups, the monitor takes %d" % (len(groups), GROUPS_MAX))
    index = {entry["name"]: position for position, entry in enumerate(registers)}
    lines = []
    for group in groups:
        bits = ["0"] * len(registers)
        for member in group["members"]:
            bits[len(registers) - 1 - index[member]] = "1"
        lines.append("".join(bits))
    path.write_text("\n".join(lines) + "\n")


# Bench

def build_bench(source, files, bench, monitor, out):
    obj = out / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    models = [SRAM_MODELS / ("%s.v" % name) for name in json.loads((source / "design.json").read_text())["macros"]]
    models += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise PlanError("kit models missing: " + ", ".join(missing))
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "--Mdir", obj, "--cc", "--main", "--exe", "--build", "-j", "4",
               "--top-module", BENCH_TOP, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-I%s" % (source / "tb"), "-I%s" % (source / "rtl")]
    command += models + files + [bench, monitor]
    run(command, out / "build.log", timeout=3600)
    return obj / "bench"


def run_bench(binary, masks, group_count, out, tag):
    activity = out / ("activity_%s.txt" % tag)
    if activity.exists():
        activity.unlink()
    log = out / ("run_%s.log" % tag)
    run([binary] + WORKLOAD + ["+revf_masks=%s" % masks, "+revf_groups=%d" % group_count,
                               "+revf_out=%s" % activity], log, timeout=1200)
    text = log.read_text()
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        raise PlanError("the workload did not end in BENCH PASS, see %s" % log)
    if not activity.is_file():
        raise PlanError("the monitor wrote no results, see %s" % log)
    return parse_activity(activity)


def parse_activity(path):
    data = {"registers": {}, "states": {}, "by_state": {}, "groups": {}}
    complete = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "end":
            complete = True
        elif key in ("edges", "open", "pulses"):
            data[key] = (int(fields[1]), int(fields[2]))
        elif key == "groups":
            data["group_count"] = int(fields[1])
        elif key == "register":
            data["registers"][fields[2]] = {"index": int(fields[1]), "bits": int(fields[3]),
                                            "edges": int(fields[4]), "running": int(fields[5])}
        elif key == "state":
            data["states"][int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif key == "by_state":
            data["by_state"].setdefault(int(fields[1]), {})[int(fields[2])] = (int(fields[3]), int(fields[4]))
        elif key == "group":
            data["groups"][int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]))
        else:
            raise PlanError("unparsed line in %s: %s" % (path, line))
    if not complete:
        raise PlanError("monitor results in %s are cut short" % path)
    return data


def check_agreement(registers, activity, groups):
    seen = activity["registers"]
    names = [entry["name"] for entry in registers]
    if list(seen) != names:
        extra = sorted(set(seen) - set(names))
        lost = sorted(set(names) - set(seen))
        raise PlanError("monitor and register list disagree: not listed %s, not monitored %s" % (extra, lost))
    for position, entry in enumerate(registers):
        record = seen[entry["name"]]
        if record["index"] != position or record["bits"] != entry["flops"]:
            raise PlanError("register %s: %d flops listed, the bench has %d bits at index %d"
                            % (entry["name"], entry["flops"], record["bits"], record["index"]))
    if activity["group_count"] != len(groups) or len(activity["groups"]) != len(groups):
        raise PlanError("monitor counted %d groups, %d were asked for" % (activity["group_count"], len(groups)))
    if activity["pulses"][0] != activity["open"][0]:
        raise PlanError("solver clock pulses %d differ from the edges with the gate enabled %d"
                        % (activity["pulses"][0], activity["open"][0]))


# Solver phases

def phase_of_state(phase_map, state_names):
    phases = {}
    for phase, names in phase_map.items():
        for name in names:
            if name not in state_names:
                raise PlanError("phase %s names %s, which is no solver state" % (phase, name))
            phases[state_names.index(name)] = phase
    return phases


def classify(activity, registers, tracked, phases):
    result = {}
    for position in range(tracked):
        counts = activity["by_state"].get(position, {})
        used = {}
        for state, (_, context) in counts.items():
            if context:
                phase = phases.get(state, "shared")
                used[phase] = used.get(phase, 0) + context
        if not used:
            home = "never"
        elif len(used) == 1 and "shared" not in used:
            home = next(iter(used))
        else:
            home = "shared"
        result[registers[position]["name"]] = (home, used)
    return result


def phase_rows(phase_map, entries, homes, prefix, unit, role):
    rows = []
    for phase in list(phase_map) + ["shared"]:
        members = [entry["name"] for entry in entries if homes[entry["name"]][0] == phase
                   or (phase == "shared" and homes[entry["name"]][0] == "never")]
        if members:
            kind = "shared" if phase == "shared" and role == "phase" else role
            rows.append({"name": "%s_%s" % (prefix, phase), "unit": unit, "members": members, "role": kind,
                         "phase": phase})
    return rows


def reconcile(registers, netlist, out, source):
    lines = ["Generated by eco/revf/power_plan.py from the RTL of %s and %s" % (rel(source), rel(netlist or "-")), ""]
    if netlist is None or not netlist.is_file():
        lines.append("No laid-out netlist, flop counts not compared.")
        (out / "netlist_flops.txt").write_text("\n".join(lines) + "\n")
        return
    counts = {}
    spares = 0
    pattern = re.compile(r"^\s*sg13g2_s?df\w*\s+\\?(\S+)\s*\(", re.M)
    for match in pattern.finditer(netlist.read_text()):
        name = match.group(1)
        if name.startswith("spare_"):
            spares += 1
            continue
        register = re.split(r"[\[$]", name, 1)[0]
        counts[register] = counts.get(register, 0) + 1
    rows = []
    for entry in registers:
        netlist_bits = counts.pop(entry["name"], 0)
        if netlist_bits != entry["flops"]:
            rows.append([entry["name"], entry["clock"], entry["flops"], netlist_bits, netlist_bits - entry["flops"]])
    for name, bits in sorted(counts.items()):
        rows.append([name, "-", 0, bits, bits])
    total = sum(entry["flops"] for entry in registers)
    lines.append("RTL %d flops, netlist %d flops and %d spare flops." % (
        total, total + sum(row[4] for row in rows), spares))
    lines.append("")
    lines += format_table(["register", "clock", "rtl", "netlist", "difference"], rows)
    (out / "netlist_flops.txt").write_text("\n".join(lines) + "\n")


# Forecast

def forecast(flops, changes, total, before, stays):
    share = changes / total
    if flops < MIN_FLOPS or share > MAX_CHANGE_SHARE:
        return share, 0.0, stays
    saving = (CLOCK_PIN_UW + TREE_UW) * flops * (before - share) / 1000.0
    if saving <= GATE_UW / 1000.0:
        return share, saving, stays + ", saving below the gate's cost"
    return share, saving, "gate"


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default="build/reve1/src", help="patched RTL and bench copy")
    parser.add_argument("--out", default="build/revf-plan", help="output folder")
    parser.add_argument("--groups", default=str(HERE / "groups.json"), help="candidate groups")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "reve" / "final" / "tonlesap_fec.v"),
                        help="laid-out netlist whose flops the RTL list is compared with")
    args = parser.parse_args()

    source = Path(os.path.abspath(ROOT / args.src))
    out = Path(os.path.abspath(ROOT / args.out))
    out.mkdir(parents=True, exist_ok=True)
    config = json.loads(Path(args.groups).read_text())
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise PlanError("%s not found" % tool)

    design, files, bench = design_files(source)
    registers = enumerate_registers(source, files, out)
    states = solver_states(files)
    state_names = states[1]

    # Solver and tuple registers first, they get the by-state tables
    solver_unit = config["solver"]["unit"]
    first = [entry for entry in registers if entry["instance"] == solver_unit]
    second = [entry for entry in registers if entry["instance"].split(".")[0] == "u_tuple"]
    registers = first + second + [entry for entry in registers if entry not in first and entry not in second]
    tracked = len(first) + len(second)
    write_register_list(registers, out / "registers.tsv", source)
    for name in (config["solver"]["state"], config["solver"]["fetch_return"]):
        if name not in [entry["name"] for entry in registers]:
            raise PlanError("solver register %s not in the register list" % name)

    groups = plan_groups(registers, config)
    by_name = {entry["name"]: entry for entry in registers}
    phases = phase_of_state(config["solver"]["phases"], state_names)
    four_phases = phase_of_state(config["solver"]["four_phases"], state_names)

    monitor = out / "revf_activity_monitor.sv"
    write_monitor(registers, tracked, states, config, monitor, source)
    binary = build_bench(source, files, bench, monitor, out)

    # First run: fixed groups and the by-state tables
    write_masks(registers, groups, out / "masks_first.mem")
    first_run = run_bench(binary, out / "masks_first.mem", len(groups), out, "first")
    check_agreement(registers, first_run, groups)

    # Second run: the solver phase groups the first run suggests
    homes = classify(first_run, registers, tracked, phases)
    four_homes = classify(first_run, registers, tracked, four_phases)
    phase_groups = phase_rows(config["solver"]["phases"], first, homes, "solver", solver_unit, "phase")
    phase_groups += phase_rows(config["solver"]["phases"], second, homes, "tuple", "u_tuple", "info")
    phase_groups += phase_rows(config["solver"]["four_phases"], first, four_homes, "four_phases/solver", solver_unit,
                               "info")
    all_groups = groups + phase_groups + [
        {"name": "solver", "unit": solver_unit, "members": [entry["name"] for entry in first], "role": "info"}]
    write_masks(registers, all_groups, out / "masks_second.mem")
    second_run = run_bench(binary, out / "masks_second.mem", len(all_groups), out, "second")
    check_agreement(registers, second_run, all_groups)
    for position in range(len(groups)):
        if first_run["groups"][position] != second_run["groups"][position]:
            raise PlanError("the two runs disagree on group %s" % groups[position]["name"])

    report(config, registers, tracked, state_names, phases, homes, all_groups, second_run, by_name, out, source)
    reconcile(registers, Path(args.netlist) if args.netlist else None, out, source)
    return 0


def report(config, registers, tracked, state_names, phases, homes, groups, activity, by_name, out, source):
    total, running = activity["edges"]
    open_edges, running_open = activity["open"]
    open_share = open_edges / total
    header_note = "Generated by eco/revf/power_plan.py from the workload run on %s" % rel(source)

    # Register counts by clock
    domains = {}
    for entry in registers:
        domains[entry["clock"]] = domains.get(entry["clock"], 0) + entry["flops"]
    units = {}
    for entry in registers:
        unit = entry["instance"].split(".")[0] or "top"
        key = (unit, entry["clock"])
        units[key] = units.get(key, 0) + entry["flops"]
    lines = [header_note, "", "Flops by clock, RTL against the revision E netlist"]
    rows = [[clock, domains.get(clock, 0), LAYOUT_DOMAINS[clock], domains.get(clock, 0) - LAYOUT_DOMAINS[clock]]
            for clock in LAYOUT_DOMAINS]
    rows.append(["total", sum(domains.values()), sum(LAYOUT_DOMAINS.values()),
                 sum(domains.values()) - sum(LAYOUT_DOMAINS.values())])
    lines += format_table(["clock", "rtl", "netlist", "difference"], rows)
    lines += ["", "Flops by unit and clock"]
    lines += format_table(["unit", "clock", "flops"], [[unit, clock, flops] for (unit, clock), flops
                                                       in sorted(units.items())])
    (out / "flops.txt").write_text("\n".join(lines) + "\n")

    # Per-register statistics of u_solver and u_tuple
    lines = [header_note, "",
             "Edges on which each register changes, core reset released, by the solver state at the edge",
             "(context: S_WAIT counted as the state it returns to, the fetch states as the state fetch_return names).",
             "edges %d, with the core reset released %d, solver gate open on %d" % (total, running, open_edges), ""]
    state_rows = []
    for state, (raw, context) in sorted(activity["states"].items()):
        name = state_names[state] if state < len(state_names) else str(state)
        state_rows.append([name, phases.get(state, "shared"), raw, context])
    lines += ["Edges per solver state"]
    lines += format_table(["state", "phase", "edges", "context edges"], state_rows)
    lines += [""]
    for position in range(tracked):
        entry = registers[position]
        record = activity["registers"][entry["name"]]
        counts = activity["by_state"].get(position, {})
        home, used = homes[entry["name"]]
        unit = entry["instance"] if entry["instance"] != config["solver"]["unit"] else ""
        lines.append("%s  flops %d  clock %s  changes %d (%d released)  phase %s%s" % (
            entry["name"], entry["flops"], entry["clock"], record["edges"], record["running"], home,
            "  submodule " + unit if unit else ""))
        if used:
            lines.append("    by phase: " + ", ".join("%s %d" % item for item in sorted(used.items())))
        raw = sorted(((count[0], state) for state, count in counts.items() if count[0]), reverse=True)
        if raw:
            lines.append("    by state: " + ", ".join("%s %d" % (state_names[state], count) for count, state in raw))
    (out / "solver_registers.txt").write_text("\n".join(lines) + "\n")

    # Proposed solver phases
    lines = [header_note, ""]
    context_total = {}
    for state, (_, context) in activity["states"].items():
        phase = phases.get(state, "shared")
        context_total[phase] = context_total.get(phase, 0) + context
    start_states = {state_names.index("S_IDLE"), state_names.index("S_PARAM")}
    for phase, names in list(config["solver"]["phases"].items()) + [("shared", ["every other state"])]:
        position = next((index for index, group in enumerate(groups)
                         if group["role"] in ("phase", "shared") and group.get("phase") == phase), None)
        members = groups[position]["members"] if position is not None else []
        flops = sum(by_name[member]["flops"] for member in members)
        changes = activity["groups"][position][0] if position is not None else 0
        lines.append("Phase %s: %d registers, %d flops, changing on %.4f of edges, its states hold %.4f of edges"
                     % (phase, len(members), flops, changes / total, context_total.get(phase, 0) / total))
        lines.append("  states: " + " ".join(names))
        lines.append("  registers: " + " ".join("%s(%d)" % (member.split(".", 1)[1], by_name[member]["flops"])
                                                for member in members))
        lines.append("")
    lines.append("Shared registers that change outside their main phase only in S_IDLE or S_PARAM, the clear at the")
    lines.append("start of a solve; they join the phase if its gate also opens in those states:")
    for position in range(tracked):
        name = registers[position]["name"]
        home, used = homes[name]
        if home != "shared" or not name.startswith(config["solver"]["unit"] + "."):
            continue
        counts = activity["by_state"].get(position, {})
        main = max((phase for phase in used if phase != "shared"), key=lambda phase: used[phase], default=None)
        outside = {state: context for state, (_, context) in counts.items()
                   if context and phases.get(state, "shared") != main}
        if main and outside and set(outside) <= start_states:
            lines.append("  %s(%d): %s %d, start %d" % (name, by_name[name]["flops"], main, used[main],
                                                         sum(outside.values())))
    (out / "phases.txt").write_text("\n".join(lines) + "\n")

    # Plan table
    header = ["group", "unit", "flops", "change share", "after reset", "gate open while changing",
              "clocked before", "saving mW", "decision"]
    rows = []
    savings = 0.0
    gates = 0
    for position, group in enumerate(groups):
        flops = sum(by_name[member]["flops"] for member in group["members"])
        changes, changes_running, changes_open = activity["groups"][position]
        clocks = {by_name[member]["clock"] for member in group["members"]}
        before = open_share if clocks == {"solver_clk"} else 1.0
        if clocks not in ({"clk"}, {"solver_clk"}):
            raise PlanError("group %s mixes clocks %s" % (group["name"], sorted(clocks)))
        stays = "stays on u_cg_solver" if clocks == {"solver_clk"} else "stays ungated"
        share, saving, decision = forecast(flops, changes, total, before, stays)
        if group["role"] == "shared" or group.get("phase") == "shared":
            saving, decision = 0.0, "stays on u_cg_solver"
        elif group["role"] in ("part", "info"):
            decision = "breakdown, " + decision
        if group["role"] in ("group", "phase") and decision == "gate":
            savings += saving
            gates += 1
        name = group["name"]
        if group.get("layout_flops") is not None and group["layout_flops"] != flops:
            name += " (netlist %d)" % group["layout_flops"]
        rows.append([name, group["unit"], flops, "%.4f" % share, "%.4f" % (changes_running / running),
                     "%.3f" % (changes_open / changes) if changes else "-", "%.3f" % before, "%.3f" % saving,
                     decision])
    forecast_mw = BASELINE_MW - savings + gates * GATE_UW / 1000.0
    summary = [
        "Workload %s, %d clk edges (%d with the core reset released)." % (" ".join(WORKLOAD), total, running),
        "Solver gate open on %d edges, share %.4f (netlist run %.3f); solver clock pulses %d, engine clock pulses %d."
        % (open_edges, open_share, NETLIST_SOLVER_OPEN, activity["pulses"][0], activity["pulses"][1]),
        "Forecast: %.2f mW - %.3f mW saved + %d gates x %.1f uW = %.3f mW." % (
            BASELINE_MW, savings, gates, GATE_UW, forecast_mw),
    ]
    text = [header_note, ""] + summary + [""] + format_table(header, rows)
    (out / "plan.txt").write_text("\n".join(text) + "\n")
    rst = [".. " + header_note, ""] + summary + [""] + rst_table(header, rows)
    (out / "plan.rst").write_text("\n".join(rst) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print("power plan: %s" % error, file=sys.stderr)
        sys.exit(1)
