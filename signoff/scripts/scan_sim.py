#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
CHAIN_CLOCK = {chain: "clk" for chain in range(7)} | {7: "pclk"}
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def fail(message):
    print(f"scan-sim FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    drivers = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                drivers[net] = (name, pin)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("assign", source)
    return cells, drivers


# Walk back from a net through buffers and inverters to the next flop or port
def upstream(net, cells, drivers):
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, None, inverted
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        elif cell.startswith("sg13g2_sdf"):
            return net, name, inverted ^ (pin == "Q_N")
        else:
            fail(f"net {net} is driven by {cell} {name}, which no chain may pass")
    fail(f"no flop or port behind net {net}")


def clock_port(name, cells, drivers):
    net = cells[name][1]["CLK"]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        net = pins["CLK"] if "CLK" in pins else pins.get("A")
        if net is None:
            return None
    return None


def trace_chains(cells, drivers):
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net, flop, inverted = upstream(f"scan_out[{chain}]", cells, drivers)
        members = []
        while flop is not None:
            if flop in on_chain:
                fail(f"flop {flop} is on two chains or a loop")
            on_chain.add(flop)
            members.append(flop)
            port = clock_port(flop, cells, drivers)
            if port != CHAIN_CLOCK[chain]:
                fail(f"chain {chain} flop {flop} is clocked from {port}, not {CHAIN_CLOCK[chain]}")
            net, flop, step_inverted = upstream(cells[flop][1]["SCD"], cells, drivers)
            inverted ^= step_inverted
        if net != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at net {net}, not at scan_in[{chain}]")
        chains.append((members[::-1], inverted))
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf")}
    left_out = sorted(scan_flops - on_chain)
    if left_out:
        fail(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")
    return chains


def plain(name):
    return name.replace("\\", "")


def chain_set(text):
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


# Flops that a layout step added must sit on the chains named for them
def check_expected(expected, cells, chains):
    places = {}
    for chain, (members, _) in enumerate(chains):
        for position, flop in enumerate(members, 1):
            places[flop] = (chain, position, len(members))
    for pattern, allowed, count in expected:
        flops = sorted(name for name, (cell, _) in cells.items()
                       if "df" in cell and fnmatch.fnmatchcase(plain(name), pattern))
        if len(flops) != int(count):
            fail(f"{len(flops)} flops match {pattern}, expected {count}")
        for flop in flops:
            if flop not in places:
                fail(f"{plain(flop)} ({cells[flop][0]}) is on no chain")
            chain, position, length = places[flop]
            if chain not in chain_set(allowed):
                fail(f"{plain(flop)} is on chain {chain}, expected {allowed}")
            print(f"{plain(flop)}: chain {chain}, position {position} of {length} from scan_in")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--expect", nargs=3, action="append", default=[], metavar=("NAMES", "CHAINS", "COUNT"),
                        help="COUNT flops matching NAMES must be on the chains CHAINS (such as 3 or 0-6)")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    here = Path(__file__).resolve().parent
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / SRAM_VERILOG
    args.work.mkdir(parents=True, exist_ok=True)

    # Chains
    cells, drivers = read_netlist(args.netlist)
    chains = trace_chains(cells, drivers)
    check_expected(args.expect, cells, chains)

    # Cell models from the kit's Liberty, SRAM models from the kit's Verilog
    models = args.work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}"],
        args.work / "cells.log")
    macros = sorted({cell for cell, _ in cells.values() if cell.startswith("RM_IHPSG13_")})
    sram_files = [sram_dir / f"{macro}.v" for macro in macros]
    sram_files += sorted(sram_dir.glob("RM_IHPSG13_*_core_behavioral*.v"))
    for path in sram_files:
        if not path.is_file():
            fail(f"no SRAM model {path}")

    # Compile and run
    image = args.work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
         str(here / "scan_shift_tb.sv"), str(here / "scan_clock_gate.v"), str(models),
         *map(str, sram_files), str(args.netlist)], args.work / "compile.log")
    plusargs = []
    for chain, (members, inverted) in enumerate(chains):
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={int(inverted)}"]
    log = args.work / "scan_shift.log"
    run(["vvp", "-n", str(image), *plusargs], log)

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    lengths = " ".join(str(len(members)) for members, _ in chains)
    if len(verdict) != 1:
        fail(f"no verdict in {log}")
    if not verdict[0].startswith("SCAN PASS"):
        fail(f"{verdict[0][11:]} (chain lengths {lengths})")
    print(f"scan-sim PASS: {CHAINS} chains of {lengths} flops shift at 50 ns on {args.netlist}")


if __name__ == "__main__":
    main()
