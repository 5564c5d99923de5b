#!/usr/bin/env python3
"""Run the placed-design checks in each mode and judge the log: macros, supplies, constraints, endpoints."""

import argparse
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")


def section(log, kind, mode):
    match = re.search(r"^BEGIN %s %s$(.*?)^END %s %s$" % (kind, mode, kind, mode), log, re.S | re.M)
    if match is None:
        return None
    return [line for line in match.group(1).splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    failures = 0

    # Views of the kit, as the flow reads them
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    with open("design.json") as handle:
        macros = json.load(handle)["macros"]
    views = {
        "PLATFORM_DIR": platform,
        "SRAM_LEFS": " ".join(os.path.join(sram, "lef", name + ".lef") for name in macros),
        "SLOW_LIBS": " ".join([os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
                              + [os.path.join(sram, "lib", name + "_slow_1p08V_125C.lib") for name in macros]),
    }
    for mode in MODES:
        env = dict(os.environ, **views, PLACED_DEF=args.def_file, SDC_DIR=args.sdc_dir, MODE=mode)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placed_checks.tcl")
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = run.stdout
        with open(os.path.join(args.log_dir, "placed_checks_%s.log" % mode), "w") as out:
            out.write(log)

        # Macro and supply items
        for line in log.splitlines():
            if line.startswith("CHECK FAIL") or line.startswith("unconnected") or line.startswith("Error"):
                print("%s: %s" % (mode, line))
        if run.returncode != 0:
            print("%s: checks exited %d" % (mode, run.returncode))
            failures += 1

        # Every warning while reading the SDC is a name that matched nothing or a command that did not apply
        sdc = section(log, "SDC", mode)
        if sdc is None:
            print("%s: no SDC section in the log" % mode)
            failures += 1
        else:
            for line in sdc:
                print("%s: SDC: %s" % (mode, line))
            failures += len(sdc)

        # check_setup prints nothing when every endpoint is constrained and no clock is missing
        setup = section(log, "SETUP", mode)
        if setup is None:
            print("%s: no check_setup section in the log" % mode)
            failures += 1
        else:
            for line in setup[:20]:
                print("%s: check_setup: %s" % (mode, line))
            failures += len(setup)

    print("placed checks: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
