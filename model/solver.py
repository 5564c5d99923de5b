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
ROW_BASE = 0
ROW_TOP = 600
PATTERN_BASE = 0
STREAM_BASE = 560
DENSE_ID_BASE = 600
PIVOT_BASE = 664
COLUMN_BASE = 728
PEEL_TOP = 1024

# A streamed row is kept one column a word at STREAM_BASE once the row store is free
ROW_LIMIT = 40

# Row store word: three 9-bit columns, an empty slot holds NO_COLUMN; the first word of a row also
# holds the pivoted flag and the row's word count
COLUMNS_PER_WORD = 3
NO_COLUMN = 0x1FF
PIVOTED_BIT = 31
WORD_COUNT_SHIFT = 27

# u_dense memory map, 64-bit words: the peel log (four 16-bit ESI fields a word) until the dense
# rows are built, then one pattern a dense row, then one pattern a repair row
DENSE_WORDS = 64
LOG_FIELDS = 4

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
        self.row_words = 0
        self.phase_ops = {}

        self.n_inactive = 0
        self.n_peeled = 0
        self.n_dense = 0
        self.sweeps = 0
        self.row_visits = 0
        self.row_streams = 0
        self.dense_ids = []

    # Memories
    def peel_write(self, address, value):
        if not 0 <= address < PEEL_TOP:
            raise AssertionError(f"u_peel address {address} outside the memory map")
        self.peel[address] = value & 0xFFFFFFFF
        self.peel_peak = max(self.peel_peak, address + 1)

    def peel_read(self, address):
        if address not in self.peel:
            raise AssertionError(f"u_peel address {address} read before written")
        return self.peel[address]

    def dense_write(self, address, value):
        if not 0 <= address < DENSE_WORDS:
            raise AssertionError(f"u_dense address {address} outside the memory map")
        self.dense[address] = value

    def lt_row(self, esi):
        self.row_streams += 1
        return rfc5053.lt_row(self.k, esi, self.j, self.v0, self.v1)

    def stream_row(self, esi):
        columns = self.lt_row(esi)
        if len(columns) > ROW_LIMIT:
            raise AssertionError(f"K = {self.k}: LT row of ESI {esi} has {len(columns)} columns")
        for index, column in enumerate(columns):
            self.peel_write(STREAM_BASE + index, column)
        return [self.peel_read(STREAM_BASE + index) for index in range(len(columns))]

    # Op emission with the zero-flag rule; the op that leaves no slot for END aborts at once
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

    # Column words
    def column(self, column):
        word = self.peel_read(COLUMN_BASE + column)
        return word & 3, word >> 2 & 0x1FF, word >> 11 & 0x3F, word >> 17 & 0xFF

    def set_column(self, column, state, symbol=0, inactive_index=0, order=0):
        self.peel_write(COLUMN_BASE + column, column_word(state, symbol, inactive_index, order))

    def inactivate(self, column):
        if self.n_inactive == MAX_INACTIVE:
            raise SolveError(RESULT_INACTIVE, f"K = {self.k}: more than {MAX_INACTIVE} inactive columns")
        self.set_column(column, INACTIVE, inactive_index=self.n_inactive)
        self.n_inactive += 1

    # Contribution of one column to a row being accumulated: an op for a peeled column, a pattern
    # bit for an inactive one
    def contribute(self, column, dst, pattern):
        state, symbol, inactive_index, order = self.column(column)
        if state == PEELED:
            self.emit(dst, symbol)
            return pattern ^ (self.peel_read(PATTERN_BASE + 2 * order)
                              | self.peel_read(PATTERN_BASE + 2 * order + 1) << 32)
        return pattern ^ 1 << inactive_index

    # Row store: every source LT row once, three columns a word
    def store_rows(self):
        for column in range(self.l):
            self.set_column(column, ACTIVE)
        address = ROW_BASE
        for esi in range(self.k):
            columns = self.lt_row(esi)
            count = -(-len(columns) // COLUMNS_PER_WORD)
            if address + count > ROW_TOP:
                raise SolveError(RESULT_INACTIVE, f"K = {self.k}: LT rows overflow the row store")
            for index in range(count):
                group = columns[COLUMNS_PER_WORD * index:COLUMNS_PER_WORD * (index + 1)]
                group += [NO_COLUMN] * (COLUMNS_PER_WORD - len(group))
                word = group[0] | group[1] << 9 | group[2] << 18
                if index == 0:
                    word |= count << WORD_COUNT_SHIFT
                self.peel_write(address + index, word)
            address += count
        self.row_words = address

    def stored_row(self, address):
        first = self.peel_read(address)
        count = first >> WORD_COUNT_SHIFT & 0xF
        columns = []
        for index in range(count):
            word = self.peel_read(address + index)
            for slot in range(COLUMNS_PER_WORD):
                column = word >> (9 * slot) & 0x1FF
                if column != NO_COLUMN:
                    columns.append(column)
        return first, count, columns

    def log_esi(self, order, esi):
        address = order // LOG_FIELDS
        field = order % LOG_FIELDS
        word = self.dense.get(address, 0) if field else 0
        self.dense_write(address, word & ~(0xFFFF << (16 * field)) | esi << (16 * field))

    def pivot(self, esi, address, first, column):
        self.set_column(column, PEELED, self.source_base + esi, 0, self.n_peeled)
        self.peel_write(address, 1 << PIVOTED_BIT | (first >> WORD_COUNT_SHIFT & 0xF) << WORD_COUNT_SHIFT)
        self.log_esi(self.n_peeled, esi)
        self.n_peeled += 1

    # Peeling decisions: sweeps over the stored rows, one inactivation at each stall. A row is
    # left as soon as it can be neither a pivot nor the sparsest row.
    def peel_rows(self):
        while True:
            self.sweeps += 1
            progress = False
            best = None
            best_degree = 0
            address = ROW_BASE
            for esi in range(self.k):
                self.row_visits += 1
                first, count, columns = self.stored_row(address)
                if not first >> PIVOTED_BIT & 1:
                    active = 0
                    last = None
                    for column in columns:
                        if self.column(column)[0] == ACTIVE:
                            active += 1
                            last = column
                        if active >= 2 and best is not None and active >= best_degree:
                            break
                    if active == 1:
                        self.pivot(esi, address, first, last)
                        progress = True
                    elif active >= 2 and (best is None or active < best_degree):
                        best = (esi, address)
                        best_degree = active
                address += count
            if progress:
                continue
            if best is None:
                break

            # Stall: keep the last active column of the sparsest row and inactivate the others
            esi, address = best
            first, count, columns = self.stored_row(address)
            active = 0
            for column in columns:
                if self.column(column)[0] == ACTIVE:
                    active += 1
                    if active == best_degree:
                        self.pivot(esi, address, first, column)
                        break
                    self.inactivate(column)

        for column in range(self.l):
            if self.column(column)[0] == ACTIVE:
                self.inactivate(column)

        # Unpivoted LT rows become dense rows after the LDPC and half rows
        address = ROW_BASE
        dense_row = self.source_base
        for esi in range(self.k):
            first, count, _ = self.stored_row(address)
            if not first >> PIVOTED_BIT & 1:
                if dense_row >= DENSE_WORDS:
                    raise AssertionError(f"K = {self.k}: more dense rows than u_dense words")
                self.peel_write(DENSE_ID_BASE + dense_row, self.source_base + esi)
                dense_row += 1
            address += count
        self.n_dense = dense_row

    # Pivot ops, in peel order: each pivot row's symbol becomes Y of its pivot column
    def pivot_rows(self):
        for order in range(self.n_peeled):
            esi = self.dense[order // LOG_FIELDS] >> (16 * (order % LOG_FIELDS)) & 0xFFFF
            dst = self.source_base + esi
            pattern = 0
            for column in self.stream_row(esi):
                state, _, _, column_order = self.column(column)
                if state == PEELED and column_order == order:
                    continue
                pattern = self.contribute(column, dst, pattern)
            self.peel_write(PATTERN_BASE + 2 * order, pattern & 0xFFFFFFFF)
            self.peel_write(PATTERN_BASE + 2 * order + 1, pattern >> 32)

    # Dense rows: LDPC and half rows in one pass over the columns, then the unpivoted LT rows
    def build_dense(self):
        s = self.s
        h = self.h
        k = self.k
        for row in range(self.source_base):
            self.dense_write(row, 0)
            self.peel_write(DENSE_ID_BASE + row, row)

        # One pass over the columns: the LDPC rows of column j, then the prefix P, which is added
        # to every half row whose bit differs between m[j] and m[j+1]
        codes = rfc5053.gray_codes(k) + [0]
        prefix_pattern = 0
        for column in range(k + s):
            rows = rfc5053.ldpc_rows(k, column) if column < k else [column - k]
            for row in rows:
                self.dense_write(row, self.contribute(column, row, self.dense[row]))
            prefix_pattern = self.contribute(column, self.prefix, prefix_pattern)
            change = codes[column] ^ codes[column + 1]
            for row in range(h):
                if change >> row & 1:
                    self.emit(s + row, self.prefix)
                    self.dense_write(s + row, self.dense[s + row] ^ prefix_pattern)
        for row in range(h):
            self.dense_write(s + row, self.contribute(k + s + row, s + row, self.dense[s + row]))
        self.phase_ops["ldpc_half"] = len(self.ops)

        for dense_row in range(self.source_base, self.n_dense):
            dst = self.peel_read(DENSE_ID_BASE + dense_row)
            pattern = 0
            for column in self.stream_row(dst - self.source_base):
                pattern = self.contribute(column, dst, pattern)
            self.dense_write(dense_row, pattern)
        self.phase_ops["lt_dense"] = len(self.ops)

        if self.n_dense != self.n_inactive:
            raise AssertionError(f"K = {k}: {self.n_dense} dense rows for {self.n_inactive} inactive columns")
        self.dense_ids = [self.peel_read(DENSE_ID_BASE + row) for row in range(self.n_dense)]

    # Gauss-Jordan elimination of the dense core, one pivot for each inactive column in index order
    def eliminate(self):
        m = self.n_inactive
        done = [False] * m
        self.pivot_ids = []
        for column in range(m):
            pivot = None
            for address in range(m):
                if not done[address] and self.dense[address] >> column & 1:
                    pivot = address
                    break
            if pivot is None:
                raise SolveError(RESULT_NO_PIVOT, f"K = {self.k}: no pivot for dense column {column}")
            done[pivot] = True
            pivot_id = self.peel_read(DENSE_ID_BASE + pivot)
            self.peel_write(PIVOT_BASE + column, pivot_id)
            self.pivot_ids.append(pivot_id)
            for address in range(m):
                if address != pivot and self.dense[address] >> column & 1:
                    self.dense_write(address, self.dense[address] ^ self.dense[pivot])
                    self.emit(self.peel_read(DENSE_ID_BASE + address), pivot_id)
        self.phase_ops["dense"] = len(self.ops)

    # Repair rows: the peeled columns row by row, then the solved inactive symbols column by
    # column over all 64 rows, so that consecutive ops write different repair symbols
    def repairs(self):
        for r in range(N_REPAIR):
            dst = REPAIR_BASE + r
            pattern = 0
            for column in self.stream_row(self.k + r):
                pattern = self.contribute(column, dst, pattern)
            self.dense_write(r, pattern)
        self.phase_ops["repair_peeled"] = len(self.ops)
        for column in range(self.n_inactive):
            pivot_id = self.peel_read(PIVOT_BASE + column)
            for r in range(N_REPAIR):
                if self.dense[r] >> column & 1:
                    self.emit(REPAIR_BASE + r, pivot_id)
        self.phase_ops["repair"] = len(self.ops)

    def run(self):
        self.store_rows()
        self.peel_rows()
        self.pivot_rows()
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
        "row_words": solver.row_words,
        "sweeps": solver.sweeps,
        "row_visits": solver.row_visits,
        "row_streams": solver.row_streams,
        "phase_ops": dict(solver.phase_ops),
        "source_base": solver.source_base,
    }


def inactive_abort_tables():
    """V0 and V1 that make the solve of every K from 46 to 256 abort with result 1.

    With both tables zero, every LT row is column 0 alone, so only column 0 is peeled and the
    other L - 1 columns are inactivated, more than 64 of them once K is 46 or more. (Below 46 the
    same tables give result 3.)
    """
    return [0] * 256, [0] * 256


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
