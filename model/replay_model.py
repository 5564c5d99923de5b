#!/usr/bin/env python3
"""Cycle model of the replay engine (fetch, window, picker, port slots, forwarding, two slots)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfc5053  # noqa: E402

NOP = 0
XOR = 1
COPY = 2
END = 3

SCHED_WORDS = 2048
OPS_PER_WORD = 3
FIFO_DEPTH = 12
REPAIR_BASE = 320
N_REPAIR = 64
EGRESS_QUEUE = 8
PASSED_LIMIT = 4


# Schedule words

def encode_op(opcode, dst=0, src=0):
    return (opcode << 18) | (dst << 9) | src


def decode_op(field):
    return (field >> 18) & 7, (field >> 9) & 0x1FF, field & 0x1FF


def pack_schedule(ops):
    """Three ops a word, END after the last, NOP padding; 2,048 words."""
    fields = [encode_op(*op) for op in ops] + [encode_op(END)]
    if len(fields) > SCHED_WORDS * OPS_PER_WORD:
        raise ValueError(f"{len(ops)} ops do not fit the schedule")
    while len(fields) % OPS_PER_WORD:
        fields.append(encode_op(NOP))
    words = []
    for base in range(0, len(fields), OPS_PER_WORD):
        word = 0
        for slot in range(OPS_PER_WORD):
            word |= fields[base + slot] << (21 * slot)
        words.append(word)
    return words + [0] * (SCHED_WORDS - len(words))


def unpack_schedule(words):
    ops = []
    for word in words:
        for slot in range(OPS_PER_WORD):
            opcode, dst, src = decode_op(word >> (21 * slot))
            if opcode == END:
                return ops
            if opcode in (XOR, COPY):
                ops.append((opcode, dst, src))
    return ops


# Op streams

def synthetic_ops(k=256, seed=1):
    """Stand-in for the solver's stream: runs of ops with one source, then interleaved repair rows.

    The solve part writes every id at most a few hundred times in runs of one to twelve ops that share
    a source, with the next run's source often a symbol written just before (as peeling does). The
    repair part is the real LT row of each repair ESI, emitted one column of every row at a time.
    """
    rng = random.Random(seed)
    p = rfc5053.params(k)
    first_source = p["S"] + p["H"]
    total = p["L"]
    written = set(range(first_source, first_source + k))
    recent = []
    ops = []
    target = int(18.0 * k) + 300
    while len(ops) < target:
        if recent and rng.random() < 0.6:
            src = rng.choice(recent[-6:])
        else:
            src = rng.choice(sorted(written))
        run = rng.randint(1, 12)
        for _ in range(run):
            dst = rng.randrange(total)
            if dst == src:
                continue
            ops.append((XOR if dst in written else COPY, dst, src))
            written.add(dst)
            recent.append(dst)
    unwritten = [i for i in range(total) if i not in written]
    for dst in unwritten:
        ops.append((COPY, dst, first_source))
    rows = [rfc5053.lt_row(k, k + r) for r in range(N_REPAIR)]
    longest = max(len(row) for row in rows)
    for column in range(longest):
        for r, row in enumerate(rows):
            if column < len(row):
                ops.append((COPY if column == 0 else XOR, REPAIR_BASE + r, row[column]))
    return ops


def solver_stream(k):
    """The solver model's schedule for K: (ops, words), or None where it has none."""
    try:
        import solver
    except ImportError:
        return None
    result = solver.solve(k)
    if result["result"] != 0:
        raise RuntimeError(f"K = {k}: the solver model aborted ({result['message']})")
    words = list(result["words"])
    words += [0] * (SCHED_WORDS - len(words))
    return unpack_schedule(words), words


def replay_values(ops, symbols):
    """Replay ops on one slice; symbols maps id to its 32-bit word, returns a new map."""
    values = dict(symbols)
    for opcode, dst, src in ops:
        if src not in values:
            raise ValueError(f"op reads id {src} before anything wrote it")
        if opcode == XOR:
            if dst not in values:
                raise ValueError(f"XOR into id {dst} before anything wrote it")
            values[dst] ^= values[src]
        else:
            values[dst] = values[src]
    return values


# Window entries

def bank(symbol):
    return symbol & 3


class Entry:
    __slots__ = ("xor", "dst", "src", "reads", "count", "banks", "seq")

    def __init__(self, opcode, dst, src, seq):
        self.xor = opcode == XOR
        self.dst = dst
        self.src = src
        self.seq = seq
        self.reads = {src, dst} if self.xor else {src}
        self.count = [0, 0, 0, 0]
        for symbol in self.reads:
            self.count[bank(symbol)] += 1
        self.banks = {bank(src), bank(dst)}


def depends(younger, older):
    """Readiness rule: an older entry that reads or writes the destination, or writes the source."""
    return younger.dst in older.reads or older.dst == younger.dst or older.dst == younger.src


def pair_count(older, younger):
    count = [a + b for a, b in zip(older.count, younger.count)]
    if older.src == younger.src:
        count[bank(older.src)] -= 1
    return count


# Engine

FREE, FILLED, REPLAY, DONE = range(4)
EGR_IDLE, EGR_READ, EGR_DRAIN, EGR_DONE = range(4)


class Replay:
    def __init__(self, words, depth, k, nr, source_base, seed=7, passed_limit=None):
        self.words = words
        self.depth = depth
        self.passed_limit = passed_limit
        self.k = k
        self.nr = nr
        self.source_base = source_base
        self.rng = random.Random(seed)

        # slot control
        self.state = [FREE, FREE]
        self.fill_ptr = 0
        self.replay_ptr = 0
        self.send_ptr = 0

        # fetch
        self.active = False
        self.word_addr = 0
        self.req_done = False
        self.end_seen = False
        self.rd = [None, None, None]
        self.fifo = []
        self.seq = 0

        # window and pipeline
        self.window = []
        self.oldest_passed = 0
        self.oldest_since = None
        self.oldest_seq = None
        self.longest_wait = 0
        self.stage_is = []
        self.stage_rd = []
        self.stage_ex = []
        self.stage_wb = []
        self.result_wb = [0, 0]
        self.result_wb1 = [0, 0]
        self.result_ex = [0, 0]

        # ingress and egress stand-ins
        self.ing_on = False
        self.ing_index = 0
        self.ing_done = False
        self.ing_ahead = None
        self.ing_pending = None
        self.egr_state = EGR_IDLE
        self.egr_on = False
        self.egr_index = 0
        self.egr_done = False
        self.egr_pipe = [None, None, None, None]
        self.egr_reserved = 0
        self.egr_queue = []
        self.egr_tvalid = False
        self.port_used = [0, 0, 0, 0]

        self.memory = {}
        self.cycle = 0
        self.issued = 0
        self.slices_in = []
        self.last_words = []
        self.repair_out = []
        self.current_out = []
        self.slice_index_in = 0
        self.replay_spans = []
        self.replay_begin = None
        self.errors = []

    # one edge of the memory: writes land, reads see the old word
    def _memory_edge(self, reads, writes):
        written = {}
        for address, value in writes:
            if address in written:
                self.errors.append(f"cycle {self.cycle}: two writes to {address}")
            written[address] = value
        results = []
        for address in reads:
            if address in written:
                results.append(self.rng.getrandbits(32))
            else:
                results.append(self.memory.get(address, self.rng.getrandbits(32)))
        self.memory.update(written)
        return results

    def step(self):
        slot = self.replay_ptr

        # ingress and egress requests
        slot_free = self.state[self.fill_ptr] == FREE
        slot_ready = self.state[self.send_ptr] == DONE
        ing_valid = self.ing_on and slot_free
        ing_sym = self.source_base + self.ing_index
        egr_valid = self.egr_on and self.egr_reserved != EGRESS_QUEUE and slot_ready
        egr_sym = REPAIR_BASE + self.egr_index
        egr_in_flight = any(read is not None for read in self.egr_pipe)

        # grants for the edge after next, against the write-backs of the RA stage
        ahead = [0, 0, 0, 0]
        for op in self.stage_rd:
            ahead[bank(op["dst"])] += 1
        ing_grant = ing_valid and ahead[bank(ing_sym)] < 2
        if ing_grant:
            ahead[bank(ing_sym)] += 1
        egr_grant = egr_valid and ahead[bank(egr_sym)] < 2
        if egr_grant:
            ahead[bank(egr_sym)] += 1

        # the picker's read edge, as registered a cycle ago
        free = [2 - u for u in self.port_used]

        # picker
        window = self.window
        ready = []
        for index, entry in enumerate(window):
            ready.append(not any(depends(entry, window[older]) for older in range(index)))
        if self.passed_limit is not None and self.oldest_passed == self.passed_limit:
            for index in range(1, len(window)):
                if window[index].banks & window[0].banks:
                    ready[index] = False
        fit_one = [all(free[b] > 0 for b in range(4) if e.count[b]) for e in window]
        fit_alone = [all(e.count[b] <= free[b] for b in range(4)) for e in window]
        picked = []
        for older in range(len(window)):
            if not (ready[older] and fit_one[older]):
                continue
            for younger in range(older + 1, len(window)):
                if not (ready[younger] and fit_one[younger]):
                    continue
                count = pair_count(window[older], window[younger])
                if all(count[b] <= free[b] for b in range(4)):
                    picked = [older, younger]
                    break
            if picked:
                break
        if not picked:
            for index in range(len(window)):
                if ready[index] and fit_alone[index]:
                    picked = [index]
                    break

        # wait of the oldest entry, and its pass count for the next cycle
        if window:
            if window[0].seq != self.oldest_seq:
                self.oldest_seq = window[0].seq
                self.oldest_since = self.cycle
            if picked and picked[0] == 0:
                self.longest_wait = max(self.longest_wait, self.cycle - self.oldest_since)
        if self.passed_limit is not None and picked:
            if picked[0] == 0:
                self.oldest_passed = 0
            else:
                self.oldest_passed = min(self.oldest_passed + 1, self.passed_limit)

        # forward selects against the three younger in-flight stages
        issue = []
        for lane, index in enumerate(picked):
            entry = window[index]
            op = {"lane": lane, "xor": entry.xor, "dst": entry.dst, "src": entry.src,
                  "slot": slot, "seq": entry.seq, "fwd": {}}
            for operand in ("dst", "src"):
                if operand == "dst" and not entry.xor:
                    continue
                symbol = entry.dst if operand == "dst" else entry.src
                for distance, stage in ((1, self.stage_is), (2, self.stage_rd), (3, self.stage_ex)):
                    match = [p for p in stage if p["dst"] == symbol]
                    if match:
                        if match[0]["seq"] > entry.seq:
                            self.errors.append(f"cycle {self.cycle}: forward from a younger op")
                        op["fwd"][operand] = (distance, match[0]["lane"])
                        break
            issue.append(op)
        self.issued += len(issue)

        # window update and fill from the fetch queue
        for index in sorted(picked, reverse=True):
            del window[index]
        take = min(len(self.fifo), 2, self.depth - len(window))
        window.extend(self.fifo[:take])
        fifo = self.fifo[take:]

        # fetch: unpack the word that arrives, then request the next
        end_now = False
        arriving = self.rd[2]
        if arriving is not None and not self.end_seen:
            word = self.words[arriving]
            for position in range(OPS_PER_WORD):
                opcode, dst, src = decode_op(word >> (21 * position))
                if opcode == END:
                    end_now = True
                    break
                if opcode in (XOR, COPY):
                    fifo.append(Entry(opcode, dst, src, self.seq))
                    self.seq += 1
            if arriving == SCHED_WORDS - 1:
                end_now = True
        in_flight = sum(r is not None for r in self.rd)
        request = None
        if (self.active and not self.req_done and not self.end_seen and not end_now
                and len(self.fifo) + OPS_PER_WORD * (in_flight + 1) <= FIFO_DEPTH):
            request = self.word_addr
        if len(fifo) > FIFO_DEPTH:
            self.errors.append(f"cycle {self.cycle}: fetch queue overflow")

        # replay done once every issued op has written back
        done = (self.active and self.end_seen and not self.fifo and not self.window and not picked
                and not self.stage_is and not self.stage_rd and not self.stage_ex
                and not self.stage_wb and in_flight == 0)
        start = self.state[slot] == FILLED

        # lanes: the EX stage computes with forwarding
        results = [0, 0]
        for op in self.stage_ex:
            operands = {}
            for operand in ("dst", "src"):
                if operand in op["fwd"]:
                    distance, lane = op["fwd"][operand]
                    source = {1: self.result_ex, 2: self.result_wb, 3: self.result_wb1}[distance]
                    operands[operand] = source[lane]
                else:
                    operands[operand] = op["read"].get(operand, 0)
            results[op["lane"]] = (operands["dst"] ^ operands["src"]) if op["xor"] else operands["src"]
            op["result"] = results[op["lane"]]

        # memory edge: write-backs, ingress write, reads of the IS stage, egress read
        writes = [((op["slot"], op["dst"]), op["result"]) for op in self.stage_wb]
        if self.ing_pending is not None:
            writes.append(self.ing_pending)
        accesses = [0, 0, 0, 0]
        for (_, symbol), _ in writes:
            accesses[bank(symbol)] += 1
        reads = []
        for op in self.stage_is:
            symbols = [op["src"]]
            if op["xor"] and op["dst"] != op["src"]:
                symbols.append(op["dst"])
            op["read_symbols"] = symbols
            reads.extend((op["slot"], s) for s in symbols)
        egr_read = self.egr_pipe[1]
        if egr_read is not None:
            reads.append(egr_read[0])
        unique = sorted(set(reads))
        for _, symbol in unique:
            accesses[bank(symbol)] += 1
        if max(accesses) > 2:
            self.errors.append(f"cycle {self.cycle}: bank access count {accesses}")
        values = dict(zip(unique, self._memory_edge(unique, writes)))
        for op in self.stage_is:
            op["read"] = {"src": values[(op["slot"], op["src"])]}
            if op["xor"]:
                op["read"]["dst"] = values[(op["slot"], op["dst"])]
        egr_value = None if egr_read is None else (values[egr_read[0]], egr_read[1])

        # egress return four cycles after the grant, into the queue that drives the stream (tready high)
        returned = self.egr_pipe[3]
        egr_last = egr_grant and self.egr_index == self.nr - 1
        self.egr_pipe = [((self.send_ptr, egr_sym), egr_last) if egr_grant else None,
                         self.egr_pipe[0],
                         egr_value,
                         self.egr_pipe[2]]
        leaving = self.egr_queue.pop(0) if self.egr_tvalid else None
        if returned is not None:
            self.egr_queue.append(returned)
        self.egr_tvalid = bool(self.egr_queue)
        self.egr_reserved += int(egr_grant) - int(leaving is not None)
        if leaving is not None:
            self.current_out.append(leaving[0])
            if leaving[1]:
                self.last_words.append(self.cycle)
                self.repair_out.append(self.current_out)
                self.current_out = []

        # register updates
        self.result_wb1 = self.result_wb
        self.result_wb = self.result_ex
        self.result_ex = results
        self.stage_wb = self.stage_ex
        self.stage_ex = self.stage_rd
        self.stage_rd = self.stage_is
        self.stage_is = issue
        self.fifo = fifo
        self.rd = [request, self.rd[0], self.rd[1]]
        if request is not None:
            self.word_addr += 1
            self.req_done = request == SCHED_WORDS - 1
        if end_now:
            self.end_seen = True
        self.port_used = ahead
        self.ing_pending = self.ing_ahead
        self.ing_ahead = None
        if ing_grant:
            self.ing_ahead = ((self.fill_ptr, ing_sym), self.slices_in[-1][ing_sym])

        # slot control
        fill_done = self.ing_done
        send_done = self.egr_done
        if done:
            self.active = False
            self.state[slot] = DONE
            self.replay_ptr ^= 1
            self.replay_spans.append(self.cycle - self.replay_begin)
        elif start:
            self.state[slot] = REPLAY
            self.active = True
            self.word_addr = 0
            self.req_done = False
            self.end_seen = False
            self.replay_begin = self.cycle
        if fill_done:
            self.state[self.fill_ptr] = FILLED
            self.fill_ptr ^= 1
        if send_done:
            self.state[self.send_ptr] = FREE
            self.send_ptr ^= 1

        # ingress stand-in: always valid
        self.ing_done = False
        if self.ing_on and ing_grant:
            if self.ing_index == self.k - 1:
                self.ing_on = False
                self.ing_done = True
            self.ing_index += 1
        elif not self.ing_on and not fill_done and slot_free and self.slice_index_in < self.slices:
            self.ing_on = True
            self.ing_index = 0
            self._new_slice()

        # egress: reads NR words, then frees the slot once no read is in flight
        self.egr_done = False
        if self.egr_state == EGR_IDLE:
            if slot_ready:
                self.egr_state = EGR_READ
                self.egr_index = 0
        elif self.egr_state == EGR_READ:
            if egr_grant:
                self.egr_index += 1
                if self.egr_index == self.nr:
                    self.egr_state = EGR_DRAIN
        elif self.egr_state == EGR_DRAIN:
            if not egr_in_flight:
                self.egr_done = True
                self.egr_state = EGR_DONE
        else:
            self.egr_state = EGR_IDLE
        self.egr_on = self.egr_state == EGR_READ

        self.cycle += 1

    def _new_slice(self):
        words = {self.source_base + i: self.rng.getrandbits(32) for i in range(self.k)}
        self.slices_in.append(words)
        self.slice_index_in += 1

    def run(self, slices, limit=10_000_000):
        self.slices = slices
        while len(self.last_words) < slices:
            self.step()
            if self.cycle > limit:
                raise RuntimeError("replay model did not finish")
        return self


def measure(ops, depth, k, nr=N_REPAIR, slices=4, check_values=True, words=None, passed_limit=None):
    p = rfc5053.params(k)
    source_base = p["S"] + p["H"]
    engine = Replay(words or pack_schedule(ops), depth, k, nr, source_base, passed_limit=passed_limit)
    engine.run(slices)
    if engine.errors:
        raise AssertionError("; ".join(engine.errors[:5]))
    if check_values:
        for index in range(slices):
            values = replay_values(ops, engine.slices_in[index])
            expected = [values[REPAIR_BASE + r] for r in range(nr)]
            if engine.repair_out[index] != expected:
                raise AssertionError(f"slice {index}: repair words differ from the replayed op stream")
    intervals = [b - a for a, b in zip(engine.last_words, engine.last_words[1:])]
    replay = max(engine.replay_spans[1:]) if len(engine.replay_spans) > 1 else engine.replay_spans[0]
    return {
        "ops": len(ops),
        "rate": len(ops) / replay,
        "replay_cycles": replay,
        "slice_interval": max(intervals),
        "first_slice": engine.last_words[0],
        "last_words": engine.last_words,
        "longest_wait": engine.longest_wait,
    }


def write_bench_files(ops, words, k, nr, folder, seed=11):
    """Schedule words and the expected repair words of a few random slices, for the RTL testbench."""
    os.makedirs(folder, exist_ok=True)
    p = rfc5053.params(k)
    source_base = p["S"] + p["H"]
    with open(os.path.join(folder, "schedule.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")
    rng = random.Random(seed)
    with open(os.path.join(folder, "slices.hex"), "w") as source, \
            open(os.path.join(folder, "repair.hex"), "w") as repair:
        for _ in range(4):
            words = {source_base + i: rng.getrandbits(32) for i in range(k)}
            for i in range(k):
                source.write(f"{words[source_base + i]:08x}\n")
            values = replay_values(ops, words)
            for r in range(nr):
                repair.write(f"{values[REPAIR_BASE + r]:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", type=int, default=256)
    parser.add_argument("--nr", type=int, default=N_REPAIR)
    parser.add_argument("--depths", default="8-24")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--synthetic", action="store_true", help="use the stand-in stream")
    parser.add_argument("--bench", help="write the testbench's input files to this folder")
    parser.add_argument("--depth", type=int, default=16, help="depth for --bench")
    parser.add_argument("--every-k", action="store_true",
                        help="largest slice interval over K = 4 to 256 at each depth, solver stream")
    parser.add_argument("--passed-limit", type=int, nargs="?", const=PASSED_LIMIT,
                        help=f"apply ECO 1's pass limit (default {PASSED_LIMIT})")
    args = parser.parse_args()
    limit = args.passed_limit

    low, _, high = args.depths.partition("-")
    depths = range(int(low), int(high or low) + 1)

    if args.every_k:
        worst = {depth: (0, 0) for depth in depths}
        longest = {depth: (0, 0) for depth in depths}
        for k in range(rfc5053.K_MIN, rfc5053.K_MAX + 1):
            stream = solver_stream(k)
            if stream is None:
                raise SystemExit("the solver model is missing")
            ops, words = stream
            for depth in depths:
                result = measure(ops, depth, k, args.nr, args.slices, words=words, passed_limit=limit)
                if result["slice_interval"] > worst[depth][1]:
                    worst[depth] = (k, result["slice_interval"])
                if result["longest_wait"] > longest[depth][1]:
                    longest[depth] = (k, result["longest_wait"])
        print(f"{'depth':>5} {'worst K':>7} {'interval':>8} {'wait K':>6} {'wait':>5}")
        for depth in depths:
            print(f"{depth:>5} {worst[depth][0]:>7} {worst[depth][1]:>8} {longest[depth][0]:>6} "
                  f"{longest[depth][1]:>5}")
        return

    stream = None if args.synthetic else solver_stream(args.k)
    if stream is None:
        ops = synthetic_ops(args.k)
        words = pack_schedule(ops)
        name = "synthetic"
    else:
        ops, words = stream
        name = "solver"
    if args.bench:
        write_bench_files(ops, words, args.k, args.nr, args.bench)
        result = measure(ops, args.depth, args.k, args.nr, args.slices, words=words, passed_limit=limit)
        with open(os.path.join(args.bench, "expected.txt"), "w") as handle:
            handle.write(" ".join(str(c) for c in result["last_words"]) + "\n")
        print(f"bench files in {args.bench}: {name} stream, depth {args.depth}, last repair words at "
              f"{result['last_words']}")
        return

    rule = "base rule" if limit is None else f"pass limit {limit}"
    print(f"K = {args.k}, {args.nr} repair, {name} stream of {len(ops)} ops, {args.slices} slices, {rule}")
    print(f"{'depth':>5} {'ops/cycle':>9} {'replay':>7} {'interval':>8} {'wait':>5}")
    for depth in depths:
        result = measure(ops, depth, args.k, args.nr, args.slices, words=words, passed_limit=limit)
        print(f"{depth:>5} {result['rate']:>9.3f} {result['replay_cycles']:>7} {result['slice_interval']:>8} "
              f"{result['longest_wait']:>5}")


if __name__ == "__main__":
    main()
