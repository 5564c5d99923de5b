#!/usr/bin/env python3
"""Find the K values whose schedules contain the replay counterexamples of the Murphi models."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import replay_model  # noqa: E402
import rfc5053  # noqa: E402

STAGES = ("stage_rd", "stage_ex", "stage_wb")


def raw_only(younger, older):
    return older.dst in younger.reads


def forwards(engine, n_ops):
    """Forwards of the ops issued at the last edge: (consumer, producer, distance), as schedule positions."""
    found = []
    for op in engine.stage_is:
        for operand, (distance, lane) in op["fwd"].items():
            stage = getattr(engine, STAGES[distance - 1])
            producer = [p for p in stage if p["lane"] == lane]
            if producer:
                found.append((op["seq"] % n_ops, producer[0]["seq"] % n_ops, distance,
                              producer[0]["seq"] > op["seq"]))
    return found


def refused_steal(engine):
    """Ingress or egress refused a bank because two write-backs are due at the edge after next."""
    used = [0, 0, 0, 0]
    for op in engine.stage_rd:
        used[replay_model.bank(op["dst"])] += 1
    banks = []
    if engine.ing_on:
        banks.append(replay_model.bank(engine.source_base + engine.ing_index))
    if engine.egr_on and engine.egr_index < engine.nr:
        banks.append(replay_model.bank(replay_model.REPAIR_BASE + engine.egr_index))
    return [b for b in banks if used[b] == 2], [op["seq"] for op in engine.stage_rd]


def run(k, depth, fault, slices, limit):
    """Replay two slices of K; return the first case of each pattern."""
    stream = replay_model.solver_stream(k)
    if stream is None:
        raise SystemExit("the solver model is missing")
    ops, words = stream
    n_ops = len(ops)
    source_base = rfc5053.params(k)["S"] + rfc5053.params(k)["H"]
    saved = replay_model.depends
    if fault:
        replay_model.depends = raw_only
    try:
        engine = replay_model.Replay(words, depth, k, replay_model.N_REPAIR, source_base, True)
        engine.slices = slices
        cases = {}
        while len(engine.last_words) < slices and engine.cycle < limit:
            blocked, writers = refused_steal(engine)
            if blocked and "steal" not in cases:
                cases["steal"] = (engine.cycle, sorted(s % n_ops for s in writers))
            engine.step()
            for consumer, producer, distance, younger in forwards(engine, n_ops):
                key = "younger" if younger else f"forward{distance}"
                if key not in cases:
                    cases[key] = (engine.cycle, (consumer, producer))
    finally:
        replay_model.depends = saved
    return ops, cases


def describe(ops, position):
    opcode, dst, src = ops[position]
    name = "XOR" if opcode == replay_model.XOR else "COPY"
    return f"#{position} {name} {dst} <- {src}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", default="4-256", help="K values to search, as 4-256 or 5,7,8")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--limit", type=int, default=100_000, help="cycles per K")
    args = parser.parse_args()

    if "-" in args.k:
        low, high = (int(x) for x in args.k.split("-"))
        ks = range(low, high + 1)
    else:
        ks = [int(x) for x in args.k.split(",")]

    wanted = {
        "forward1": "op issued 1 cycle after the writer of its operand (EX forward)",
        "forward2": "op issued 2 cycles after the writer of its operand (WB forward)",
        "forward3": "op issued 3 cycles after the writer of its operand (WB+1 forward)",
        "steal": "ingress or egress refused because two write-backs are due in its bank",
        "younger": "read-after-write-only readiness forwards a younger op's result (O2)",
    }
    found = {}
    for k in ks:
        if len(found) == len(wanted):
            break
        ops, cases = run(k, args.depth, False, 2, args.limit)
        for key in ("forward1", "forward2", "forward3", "steal"):
            if key in cases and key not in found:
                found[key] = (k, cases[key], ops)
        if "younger" not in found:
            ops, cases = run(k, args.depth, True, 2, args.limit)
            if "younger" in cases:
                found["younger"] = (k, cases["younger"], ops)

    missing = 0
    for key, text in wanted.items():
        if key not in found:
            print(f"MISSING {key}: {text}")
            missing += 1
            continue
        k, (cycle, detail), ops = found[key]
        if key == "steal":
            writers = ", ".join(describe(ops, p) for p in detail)
            print(f"{key:9s} K={k:3d} cycle {cycle}: {text}; writers {writers}")
        else:
            consumer, producer = detail
            print(f"{key:9s} K={k:3d} cycle {cycle}: {text}; "
                  f"{describe(ops, consumer)} gets {describe(ops, producer)}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
