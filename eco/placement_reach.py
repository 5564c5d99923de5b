#!/usr/bin/env python3
"""Check that the set-and-clear test can place its STATUS access on every core cycle after CONFIG."""

import argparse
import math
import sys

# Bench clocks: pclk per seed as the testbench sets it, every time rounded to the simulator's 1 ps step
PCLK_NS = 20.0
SEED_CLASSES = 11
RETRIES = 100
GUARD_NS = 0.01
START_NS = 1_000_000.0


def rounded(half_ns):
    return round(half_ns * 1000.0) / 1000.0


def pclk_period(seed):
    return 2.0 * rounded(PCLK_NS / 2.0 * (1.0 + 0.00007 * ((seed % SEED_CLASSES) - 5)))


def pclk_offset(seed):
    return 3.217 + 0.131 * (seed % 13)


class Clocks:
    def __init__(self, clk_ns, seed):
        self.clk = 2.0 * rounded(clk_ns / 2.0)
        self.clk_rise = self.clk / 2.0
        self.pclk = pclk_period(seed)
        self.pclk_first = rounded(pclk_offset(seed)) + self.pclk / 2.0

    def pclk_edges(self):
        index = math.ceil((START_NS - self.pclk_first) / self.pclk)
        while True:
            yield self.pclk_first + index * self.pclk
            index += 1

    def clear(self, flip):
        after = flip - self.clk_rise - self.clk * math.floor((flip - self.clk_rise) / self.clk)
        return GUARD_NS < after < self.clk - GUARD_NS

    def first_after(self, flip):
        return self.clk_rise + self.clk * (math.floor((flip - self.clk_rise) / self.clk) + 1.0)


def rtoi(value):
    return int(value)


def cycles(clocks, config_first, first):
    return rtoi((first - config_first) / clocks.clk + 0.5)


# Release 1.0: the access launched from a pclk edge, within three edges of the nominal count
def launch_edge(clocks, target):
    edges = clocks.pclk_edges()
    for _ in range(RETRIES):
        start = next(edges)
        if not clocks.clear(start + 3.0 * clocks.pclk):
            continue
        config_first = clocks.first_after(start + 3.0 * clocks.pclk)
        nominal = rtoi(target * clocks.clk / clocks.pclk)
        for count in range(nominal - 3, nominal + 4):
            flip = start + (count + 3.0) * clocks.pclk
            if clocks.clear(flip) and cycles(clocks, config_first, clocks.first_after(flip)) == target:
                return True
    return False


# Now: the pclk edge before the aim, and one low phase stretched by less than a pclk period
def stretched(clocks, target):
    edges = clocks.pclk_edges()
    for _ in range(RETRIES):
        start = next(edges)
        if clocks.clear(start + 3.0 * clocks.pclk):
            break
    else:
        return False
    config_first = clocks.first_after(start + 3.0 * clocks.pclk)
    aim = config_first + (target - 0.5) * clocks.clk
    count = rtoi(math.floor((aim - start) / clocks.pclk)) - 3
    stretch = aim - start - (count + 3.0) * clocks.pclk
    if not 0.0 <= stretch < clocks.pclk:
        return False
    flip = start + (count + 3.0) * clocks.pclk + round(stretch * 1000.0) / 1000.0
    return clocks.clear(flip) and cycles(clocks, config_first, clocks.first_after(flip)) == target


# Bound of any launch-edge method: whole pclk periods from CONFIG, from any start phase
def any_phase(clocks, target):
    ratio = clocks.pclk / clocks.clk
    count = math.floor(target / ratio)
    return any(math.floor(c * ratio) <= target <= math.floor(c * ratio) + 1 for c in (count - 1, count, count + 1))


METHODS = {"stretched": stretched, "launch-edge": launch_edge, "any-phase": any_phase}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--method", choices=sorted(METHODS), default="stretched")
    parser.add_argument("--clk-ns", type=float, nargs="+", default=[9.259, 9.876, 8.0, 8.6, 10.5, 11.2, 12.0])
    parser.add_argument("--targets", type=int, default=5000)
    parser.add_argument("--show", type=int, nargs="*", default=[], help="targets to list as met or missed")
    args = parser.parse_args()

    place = METHODS[args.method]
    missed_total = 0
    for clk_ns in args.clk_ns:
        for seed in range(SEED_CLASSES):
            clocks = Clocks(clk_ns, seed)
            missed = [target for target in range(1, args.targets + 1) if not place(clocks, target)]
            missed_total += len(missed)
            shown = " ".join(f"{target}:{'missed' if target in missed else 'met'}" for target in args.show)
            print(f"{args.method} clk {clocks.clk:.3f} ns pclk {clocks.pclk:.3f} ns (seed class {seed}): "
                  f"{len(missed)} of {args.targets} offsets missed ({100.0 * len(missed) / args.targets:.1f}%)"
                  + (f", {shown}" if shown else ""))
    if missed_total:
        print(f"FAIL {args.method}: {missed_total} offsets missed")
        sys.exit(1)
    print(f"PASS {args.method}: every offset from 1 to {args.targets} met at every clock")


if __name__ == "__main__":
    main()
