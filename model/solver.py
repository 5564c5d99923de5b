"""Bit-exact model of fec_solver: peeling with inactivation, dense elimination and the schedule it writes.

The loops below run in exactly the order in which the RTL walks the matrix, so the op stream, the
schedule words, the memory addresses and the abort codes are the ones the RTL produces.
"""

import numpy as np

import rfc5053

# Op format
OP_NOP = 0
OP_XOR = 1
OP_COPY = 2
OP_END = 3
OPS_PER_WORD = 3
SCHEDULE_WORDS = 2048
MAX_OP_SLOTS = OPS_PER_WORD * SCHEDULE_WORDS

# Symbol ids
REPAIR_BASE = 320
N_REPAIR = 64
SYMBOL_IDS = REPAIR_BASE + N_REPAIR

# Solver limits
MAX_INACTIVE = 64
RESULT_OK = 0
RESULT_INACTIVE = 1
RESULT_OPS = 2
RESULT_NO_PIVOT = 3

# Column states in a column word
ACTIVE = 0
PEELED = 1
INACTIVE = 2

# u_peel memory map, 32-bit words
PEEL_WORDS = 1024
PATTERN_BASE = 0
COLUMN_BASE = 512
FLAG_BASE = 808
DENSE_ID_BASE = 816
PIVOT_BASE = 880
PEEL_TOP = 944

# u_dense memory map, 64-bit words
DENSE_WORDS = 64

# Gray-code prefix symbol, the first scratch id
PREFIX_OFFSET = 0


def pack_op(opcode, dst, src):
    return (opcode << 18) | (dst << 9) | src


def unpack_op(op):
    return op >> 18 & 7, op >> 9 & 0x1FF, op & 0x1FF


def pack_words(ops):
    """Three ops a word, op0 in bits 20:0, NOP after END."""
    words = []
    for base in range(0, len(ops), OPS_PER_WORD):
        word = 0
        for slot, op in enumerate(ops[base:base + OPS_PER_WORD]):
            word |= op << (21 * slot)
        words.append(word)
    return words


def column_word(state, symbol, inactive_index, order):
    return state | symbol << 2 | inactive_index << 11 | order << 17


class SolveError(Exception):
    def __init__(self, result, message):
        super().__init__(message)
        self.result = result


class Solver:
    """One solve for K. Memories are modelled as dicts so that the peak address use can be checked."""

    def __init__(self, k, j=None, v0=None, v1=None):
        self.k = k
        self.j = j
        self.v0 = v0
        self.v1 = v1
        p = rfc5053.params(k)
        self.s = p["S"]
        self.h = p["H"]
        self.l = p["L"]
        self.source_base = self.s + self.h
        self.prefix = self.l + PREFIX_OFFSET

        self.ops = []
        self.written = set(range(self.source_base, self.source_base + k))
        self.peel = {}
        self.dense = {}
        self.peel_peak = 0
        self.phase_ops = {}

        self.state = [ACTIVE] * self.l
        self.symbol = [0] * self.l
        self.inactive_index = [0] * self.l
        self.order = [0] * self.l
        self.pivoted = [False] * k
        self.n_inactive = 0
        self.n_peeled = 0
        self.sweeps = 0
        self.row_streams = 0
        self.dense_ids = []
        self.pivot_row = []

    # Memories
    def peel_write(self, address, value):
        if not 0 <= address < PEEL_TOP:
            raise AssertionError(f"u_peel address {address} outside the memory map")
        self.peel[address] = value & 0xFFFFFFFF
        self.peel_peak = max(self.peel_peak, address + 1)

    def dense_write(self, address, value):
        if not 0 <= address < DENSE_WORDS:
            raise AssertionError(f"u_dense address {address} outside the memory map")
        self.dense[address] = value

    def lt_row(self, esi):
        self.row_streams += 1
        return rfc5053.lt_row(self.k, esi, self.j, self.v0, self.v1)

    # Op emission with the zero-flag rule
    def emit(self, dst, src):
        if src not in self.written:
            return
        if dst in self.written:
            self.ops.append(pack_op(OP_XOR, dst, src))
        else:
            self.ops.append(pack_op(OP_COPY, dst, src))
            self.written.add(dst)
        if len(self.ops) + 1 > MAX_OP_SLOTS:
            raise SolveError(RESULT_OPS, f"K = {self.k}: schedule passes {MAX_OP_SLOTS} op slots")

    # Column state
    def set_column(self, column):
        self.peel_write(COLUMN_BASE + column,
                        column_word(self.state[column], self.symbol[column],
                                    self.inactive_index[column], self.order[column]))

    def pattern(self, column):
        return self.peel[PATTERN_BASE + 2 * self.order[column]] | \
            self.peel[PATTERN_BASE + 2 * self.order[column] + 1] << 32

    def inactivate(self, column):
        if self.n_inactive == MAX_INACTIVE:
            raise SolveError(RESULT_INACTIVE, f"K = {self.k}: more than {MAX_INACTIVE} inactive columns")
        self.state[column] = INACTIVE
        self.inactive_index[column] = self.n_inactive
        self.n_inactive += 1
        self.set_column(column)

    # Contribution of one column to a row being accumulated
    def contribute(self, column, dst, pattern):
        if self.state[column] == PEELED:
            self.emit(dst, self.symbol[column])
            return pattern ^ self.pattern(column)
        return pattern ^ 1 << self.inactive_index[column]

    def pivot(self, esi, columns, pivot_column):
        dst = self.source_base + esi
        pattern = 0
        for column in columns:
            if column != pivot_column:
                pattern = self.contribute(column, dst, pattern)
        order = self.n_peeled
        self.n_peeled += 1
        self.peel_write(PATTERN_BASE + 2 * order, pattern & 0xFFFFFFFF)
        self.peel_write(PATTERN_BASE + 2 * order + 1, pattern >> 32)
        self.state[pivot_column] = PEELED
        self.symbol[pivot_column] = dst
        self.order[pivot_column] = order
        self.set_column(pivot_column)
        self.pivoted[esi] = True
        flag_address = FLAG_BASE + esi // 32
        self.peel_write(flag_address, self.peel.get(flag_address, 0) | 1 << (esi % 32))

    # Peeling: sweeps over the unpivoted LT rows, one inactivation at each stall
    def peel_rows(self):
        for column in range(self.l):
            self.set_column(column)
        for word in range((self.k + 31) // 32):
            self.peel_write(FLAG_BASE + word, 0)
        while True:
            self.sweeps += 1
            progress = False
            best_esi = None
            best_degree = 0
            for esi in range(self.k):
                if self.pivoted[esi]:
                    continue
                columns = self.lt_row(esi)
                active = [c for c in columns if self.state[c] == ACTIVE]
                if len(active) == 1:
                    self.pivot(esi, columns, active[0])
                    progress = True
                elif len(active) >= 2 and (best_esi is None or len(active) < best_degree):
                    best_esi = esi
                    best_degree = len(active)
            if progress:
                continue
            if best_esi is None:
                break

            # Stall: keep the last active column of the sparsest row and inactivate the others
            columns = self.lt_row(best_esi)
            active = [c for c in columns if self.state[c] == ACTIVE]
            for column in active[:-1]:
                self.inactivate(column)
            self.pivot(best_esi, columns, active[-1])

        for column in range(self.l):
            if self.state[column] == ACTIVE:
                self.inactivate(column)

    # Dense rows: LDPC rows, half rows by Gray-code prefix, then the unpivoted LT rows
    def build_dense(self):
        s = self.s
        h = self.h
        k = self.k
        ldpc_patterns = [0] * s
        for i in range(k):
            for row in rfc5053.ldpc_rows(k, i):
                ldpc_patterns[row] = self.contribute(i, row, ldpc_patterns[row])
        for row in range(s):
            ldpc_patterns[row] = self.contribute(k + row, row, ldpc_patterns[row])
        self.phase_ops["ldpc"] = len(self.ops)

        half_patterns = [0] * h
        codes = rfc5053.gray_codes(k) + [0]
        prefix_pattern = 0
        for column in range(k + s):
            prefix_pattern = self.contribute(column, self.prefix, prefix_pattern)
            change = codes[column] ^ codes[column + 1]
            for row in range(h):
                if change >> row & 1:
                    self.emit(s + row, self.prefix)
                    half_patterns[row] ^= prefix_pattern
        for row in range(h):
            half_patterns[row] = self.contribute(k + s + row, s + row, half_patterns[row])
        self.phase_ops["half"] = len(self.ops)

        rows = [(row, ldpc_patterns[row]) for row in range(s)]
        rows += [(s + row, half_patterns[row]) for row in range(h)]
        for esi in range(k):
            if self.pivoted[esi]:
                continue
            dst = self.source_base + esi
            pattern = 0
            for column in self.lt_row(esi):
                pattern = self.contribute(column, dst, pattern)
            rows.append((dst, pattern))
        self.phase_ops["lt_dense"] = len(self.ops)

        if len(rows) != self.n_inactive:
            raise AssertionError(f"K = {k}: {len(rows)} dense rows for {self.n_inactive} inactive columns")
        for address, (symbol, pattern) in enumerate(rows):
            self.dense_write(address, pattern)
            self.peel_write(DENSE_ID_BASE + address, symbol)
            self.dense_ids.append(symbol)

    # Gauss-Jordan elimination of the dense core, one pivot for each inactive column in index order
    def eliminate(self):
        m = self.n_inactive
        done = [False] * m
        for column in range(m):
            pivot = None
            for address in range(m):
                if not done[address] and self.dense[address] >> column & 1:
                    pivot = address
                    break
            if pivot is None:
                raise SolveError(RESULT_NO_PIVOT, f"K = {self.k}: no pivot for dense column {column}")
            done[pivot] = True
            self.pivot_row.append(self.dense_ids[pivot])
            self.peel_write(PIVOT_BASE + column, self.dense_ids[pivot])
            for address in range(m):
                if address != pivot and self.dense[address] >> column & 1:
                    self.dense_write(address, self.dense[address] ^ self.dense[pivot])
                    self.emit(self.dense_ids[address], self.dense_ids[pivot])
        self.phase_ops["dense"] = len(self.ops)

    # Repair rows: peeled columns directly, inactive ones from the solved dense rows
    def repairs(self):
        for r in range(N_REPAIR):
            dst = REPAIR_BASE + r
            pattern = 0
            for column in self.lt_row(self.k + r):
                pattern = self.contribute(column, dst, pattern)
            for column in range(self.n_inactive):
                if pattern >> column & 1:
                    self.emit(dst, self.pivot_row[column])
        self.phase_ops["repair"] = len(self.ops)

    def run(self):
        self.peel_rows()
        self.phase_ops["peel"] = len(self.ops)
        self.build_dense()
        self.eliminate()
        self.repairs()
        self.ops.append(pack_op(OP_END, 0, 0))
        return self.ops


def solve(k, j=None, v0=None, v1=None):
    """Return a dict with result, ops (END included), words, inactive count and the memory figures."""
    solver = Solver(k, j, v0, v1)
    result = RESULT_OK
    message = ""
    try:
        solver.run()
    except SolveError as error:
        result = error.result
        message = str(error)
    return {
        "k": k,
        "result": result,
        "message": message,
        "ops": solver.ops if result == RESULT_OK else [],
        "words": pack_words(solver.ops) if result == RESULT_OK else [],
        "op_slots": len(solver.ops) if result == RESULT_OK else 0,
        "inactive": solver.n_inactive,
        "peeled": solver.n_peeled,
        "dense_rows": len(solver.dense_ids),
        "peel_words": solver.peel_peak,
        "sweeps": solver.sweeps,
        "row_streams": solver.row_streams,
        "phase_ops": dict(solver.phase_ops),
        "source_base": solver.source_base,
    }


def replay(k, ops, source):
    """Run a schedule on one slice of source data; return the 64 repair slices.

    Raises if an op reads a symbol that nothing has written in the slice.
    """
    p = rfc5053.params(k)
    base = p["S"] + p["H"]
    symbols = np.zeros(SYMBOL_IDS, dtype=np.uint32)
    written = np.zeros(SYMBOL_IDS, dtype=bool)
    symbols[base:base + k] = source
    written[base:base + k] = True
    ended = False
    for position, op in enumerate(ops):
        opcode, dst, src = unpack_op(op)
        if opcode == OP_END:
            ended = True
            break
        if opcode == OP_NOP:
            continue
        if dst >= SYMBOL_IDS or src >= SYMBOL_IDS:
            raise AssertionError(f"op {position}: symbol id out of range")
        if not written[src]:
            raise AssertionError(f"op {position}: reads symbol {src}, which nothing has written")
        if opcode == OP_XOR:
            if not written[dst]:
                raise AssertionError(f"op {position}: XOR into symbol {dst}, which nothing has written")
            symbols[dst] ^= symbols[src]
        elif opcode == OP_COPY:
            symbols[dst] = symbols[src]
            written[dst] = True
        else:
            raise AssertionError(f"op {position}: opcode {opcode}")
        if base <= dst < base + k and opcode == OP_COPY:
            raise AssertionError(f"op {position}: COPY over source symbol {dst}")
    if not ended:
        raise AssertionError("schedule has no END")
    if not written[REPAIR_BASE:].all():
        raise AssertionError("a repair symbol is never written")
    return symbols[REPAIR_BASE:].copy()


if __name__ == "__main__":
    import sys
    for k_value in [int(arg) for arg in sys.argv[1:]] or [256]:
        figures = solve(k_value)
        print(k_value, figures["result"], figures["op_slots"], figures["inactive"], figures["phase_ops"])
