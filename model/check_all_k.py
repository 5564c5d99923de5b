#!/usr/bin/env python3
"""Check the solver's schedule for every K: limits, memory map, zero-flag rule and repair data."""

import argparse
import os
import sys
import time

import numpy as np

import rfc5053
import solver

PHASES = ("peel", "ldpc_half", "lt_dense", "dense", "repair_peeled", "repair")
REPLAY_DEPTH = 15
REPLAY_SLICES = 3

CSV_DEFAULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "plan", "solver_ops.csv")


def check_k(k, rng, v0, v1, j_table, slices):
    """Return (figures, list of violations) for one K."""
    misses = []
    j = j_table[k]
    figures = solver.solve(k, j, v0, v1)
    if figures["result"] != solver.RESULT_OK:
        misses.append(f"solve aborted with result {figures['result']}: {figures['message']}")
        return figures, misses

    if figures["op_slots"] > solver.MAX_OP_SLOTS:
        misses.append(f"{figures['op_slots']} op slots, limit {solver.MAX_OP_SLOTS}")
    if figures["inactive"] > solver.MAX_INACTIVE:
        misses.append(f"{figures['inactive']} inactive columns, limit {solver.MAX_INACTIVE}")
    if figures["dense_rows"] > solver.DENSE_WORDS:
        misses.append(f"{figures['dense_rows']} dense rows, limit {solver.DENSE_WORDS}")
    if figures["peel_words"] > solver.PEEL_WORDS:
        misses.append(f"{figures['peel_words']} u_peel words, limit {solver.PEEL_WORDS}")
    if len(figures["words"]) > solver.SCHEDULE_WORDS:
        misses.append(f"{len(figures['words'])} schedule words")
    if figures["row_words"] > solver.ROW_TOP - solver.ROW_BASE:
        misses.append(f"{figures['row_words']} row-store words, limit {solver.ROW_TOP - solver.ROW_BASE}")

    # The reference always uses the fixture's tables, the schedule whatever it was built from
    try:
        for _ in range(slices):
            source = rng.integers(0, 1 << 32, size=k, dtype=np.uint32)
            expected = rfc5053.encode(k, source)
            got = solver.replay(k, figures["ops"], source)
            if not np.array_equal(expected, got):
                bad = int(np.nonzero(expected != got)[0][0])
                misses.append(f"repair ESI {k + bad} differs from the direct encoder")
                break
    except (AssertionError, ValueError) as error:
        misses.append(f"replay: {error}")
    return figures, misses


def replay_figures(k, figures):
    """Issue rate, replay span and slice interval of the schedule in the replay cycle model."""
    import replay_model

    words = figures["words"] + [0] * (solver.SCHEDULE_WORDS - len(figures["words"]))
    ops = replay_model.unpack_schedule(words)
    result = replay_model.measure(ops, REPLAY_DEPTH, k, slices=REPLAY_SLICES, words=words)
    return {"rate": result["rate"], "replay_cycles": result["replay_cycles"],
            "slice_interval": result["slice_interval"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", type=int, nargs="*", help="K values (default 4 to 256)")
    parser.add_argument("--slices", type=int, default=2, help="random slices replayed for each K")
    parser.add_argument("--seed", type=int, default=5053)
    parser.add_argument("--csv", help="write the figures of every K to this file")
    parser.add_argument("--corrupt-table", type=int, metavar="WORD",
                        help="flip bit 0 of V0[WORD] in the tables the solver uses")
    parser.add_argument("--corrupt-j", type=int, metavar="K", help="use J(K) + 1 in the solve of K")
    parser.add_argument("--replay", action="store_true",
                        help="also run the replay cycle model at the design's window depth (slower)")
    args = parser.parse_args()

    v0 = list(rfc5053.V0)
    v1 = list(rfc5053.V1)
    j_table = dict(rfc5053.J)
    if args.corrupt_table is not None:
        v0[args.corrupt_table] ^= 1
    if args.corrupt_j is not None:
        j_table[args.corrupt_j] += 1

    ks = args.k if args.k else range(rfc5053.K_MIN, rfc5053.K_MAX + 1)
    rng = np.random.default_rng(args.seed)
    start = time.time()
    rows = []
    failures = 0
    print(f"{'K':>4} {'ops':>5} {'inactive':>8} {'peel_words':>10} {'dense_rows':>10} {'row_words':>9}"
          + (f" {'ops/cycle':>9} {'interval':>8}" if args.replay else ""))
    for k in ks:
        figures, misses = check_k(k, rng, v0, v1, j_table, args.slices)
        replay = ""
        if args.replay and not misses:
            try:
                figures.update(replay_figures(k, figures))
                replay = f" {figures['rate']:>9.3f} {figures['slice_interval']:>8}"
            except (AssertionError, RuntimeError) as error:
                misses.append(f"cycle model: {error}")
        rows.append(figures)
        status = "ok" if not misses else "FAIL " + "; ".join(misses)
        print(f"{k:>4} {figures['op_slots']:>5} {figures['inactive']:>8} {figures['peel_words']:>10} "
              f"{figures['dense_rows']:>10} {figures['row_words']:>9}{replay} {status}")
        failures += bool(misses)

    done = [row for row in rows if row["result"] == solver.RESULT_OK]
    if done:
        worst = max(done, key=lambda row: row["op_slots"])
        print(f"worst op slots {worst['op_slots']} at K = {worst['k']}")
        worst = max(done, key=lambda row: row["inactive"])
        print(f"worst inactive {worst['inactive']} at K = {worst['k']}")
        print(f"peak u_peel words {max(row['peel_words'] for row in done)}, "
              f"peak dense rows {max(row['dense_rows'] for row in done)}, "
              f"peak row-store words {max(row['row_words'] for row in done)}")
        if args.replay:
            worst = max(done, key=lambda row: row["slice_interval"])
            print(f"longest slice interval {worst['slice_interval']} cycles at K = {worst['k']} "
                  f"({worst['rate']:.3f} ops a cycle)")
    print(f"{len(rows)} K values, {failures} failing, {time.time() - start:.1f} s")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("# generated by model/check_all_k.py --csv; do not edit\n")
            handle.write("k,op_slots,inactive,peeled,dense_rows,peel_words,row_words,schedule_words,sweeps,"
                         "row_visits,peel_ops,ldpc_half_ops,lt_dense_ops,dense_ops,repair_peeled_ops,"
                         "repair_inactive_ops" + (",ops_per_cycle,replay_cycles,slice_interval" if args.replay else "")
                         + "\n")
            for row in rows:
                phases = row["phase_ops"]
                marks = [phases.get(name, 0) for name in PHASES]
                steps = [marks[0]] + [marks[i] - marks[i - 1] for i in range(1, len(marks))]
                replay = ""
                if args.replay:
                    replay = f",{row.get('rate', 0):.3f},{row.get('replay_cycles', 0)},{row.get('slice_interval', 0)}"
                handle.write(f"{row['k']},{row['op_slots']},{row['inactive']},{row['peeled']},"
                             f"{row['dense_rows']},{row['peel_words']},{row['row_words']},{len(row['words'])},"
                             f"{row['sweeps']},{row['row_visits']},"
                             + ",".join(str(step) for step in steps) + replay + "\n")

    if failures or not rows:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
