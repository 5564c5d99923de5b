Solver
------

The solver (``fec_solver``) turns the constraint matrix of K into the schedule. It works on the matrix structure
only and writes every symbol operation as an op, so that replaying the schedule on a slice solves A C = D for that
slice and sums the 64 repair rows. The bit-exact model is ``model/solver.py``. The RTL walks the matrix in exactly
the model's order and writes the same op stream, and ``model/check_all_k.py`` checks the model for every K.

Only LT rows are used as pivots. The LDPC and half rows are never peeled, and together with the LT rows left over
they form the dense core. Because the core has one row for each inactive column, the number of inactive columns is
L minus the number of peeled LT rows, at least S + H (40 at K = 256).

A solve runs in these steps: the row store, the peeling decisions, the pivot pass, the dense rows, the
elimination and the repair rows. Only the last four write ops.

Symbol ids
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ids
     - contents
     - at the start of a slice
   * - 0 to S-1
     - LDPC rows
     - zero
   * - S to S+H-1
     - half rows
     - zero
   * - S+H+i
     - source symbol i, i = 0 to K-1
     - written by ingress
   * - L
     - Gray-code prefix
     - zero
   * - L+1 to 319
     - unused
     - zero
   * - 320+r
     - repair symbol of ESI K+r, r = 0 to 63
     - zero

``source_base`` is S + H and is valid from ``param_done`` on.

Row store and peeling
~~~~~~~~~~~~~~~~~~~~~

The LT rows of ESI 0 to K-1 are streamed from the tuple generator once and packed into the row store in ``u_peel``,
three 9-bit columns a word in RFC order, with 0x1FF in an empty slot. The first word of a row also holds the number
of words of the row (bits 30:27) and the row's pivoted flag (bit 31). The largest store is 538 words (K = 250).

Peeling then runs in sweeps over the stored rows in ESI order. For each unpivoted row the column words are read one
a cycle, and the row's active degree is counted as the words come back. A row with exactly one active column is
pivoted at once on that column, and the sweep goes on. A sweep that pivots at least one row is followed by another.
After a sweep without a pivot we take the first row of the smallest active degree (at least 2), inactivate all of
its active columns but the last one in RFC order, pivot the row on that last column and start a new sweep.
Peeling ends after a sweep in which no row has an active column left, and the columns still active are then
inactivated in index order. Inactive columns are numbered 0 to 63 in the order they are inactivated.

A row is left as soon as it has two active columns and at least as many as the sparsest row found so far in the
sweep, because it can then be neither a pivot nor the new sparsest row. This halves the column reads and does not
change any decision. A pivot writes the column word (peeled, its symbol id S+H+i and its peel order n), sets the
pivoted flag and appends the ESI to the peel log in ``u_dense``. No op is written in this step.

Pivot pass
~~~~~~~~~~

The pivot rows are then streamed again from the tuple generator in peel order, ESI from the peel log. When LT row
ESI i, peeled n-th on column c, comes through, its symbol (id S+H+i) is XORed with the symbol of every other
peeled column in the row, in RFC order. It then holds Y(c), which is C(c) plus a combination of inactive columns.
That combination, the row's 64-bit inactive pattern, is the XOR of the patterns of those columns and the bits of
the row's own inactive columns, and it is stored at 2n and 2n+1 in ``u_peel``. Every other column of the row was
already peeled (earlier) or inactive when the row was pivoted, so the final column words give exactly the pattern
of that moment.

Dense core
~~~~~~~~~~

The LDPC and half rows are built in one pass over the columns j = 0 to K+S-1, with the column's Y fetched once:

1. Y(j) is added to LDPC rows b, (b+a) mod S and (b+2a) mod S from the tuple generator (for j < K), or to row
   j-K (for j >= K).
2. Y(j) is added to the prefix symbol P at id L, and P is then added to every half row h whose bit differs between
   m[j] and m[j+1] (m[K+S] is taken as zero). A run of columns j = a to b with bit h set therefore adds P(a-1) and
   P(b) to row h, which is exactly the sum over the run. This costs about three ops a column instead of the six
   that row-by-row accumulation takes.

Column K+S+h is then added to half row h, and the unpivoted LT rows are summed in place in ESI order. The inactive
patterns of these rows go to ``u_dense``, one word a row, in the same order (LDPC, half, LT).

The core is then solved by Gauss-Jordan elimination. For inactive column 0 to m-1 in turn, the first unpivoted
dense row holding that column becomes its pivot and is XORed into every other dense row holding it. A column with
no pivot aborts the solve (a wrong J or a corrupt table). Afterwards the pivot row of inactive column n holds C of
that column.

Repair rows
~~~~~~~~~~~

Repair symbol r is the LT row of ESI K+r, in two steps. First each row is streamed, its peeled columns are added
from their Y symbols, and its 64-bit pattern over the inactive columns (the patterns of those peeled columns and
the row's own inactive columns) goes to word r of ``u_dense``, which the elimination no longer needs. Then, for
inactive column n = 0 to m-1, the pivot row of column n is added to every repair row whose pattern holds bit n,
in the order r = 0 to 63. This reaches the repair rows without recovering C for the peeled columns, which would cost
more, because the peeled rows' patterns grow dense. All 64 repair rows are always computed.

Zero flags
~~~~~~~~~~

The solver tracks which ids have been written in the slice: the source ids always, the LDPC, half, prefix and
repair ids once an op has written them. An op whose source has not been written is dropped, and the first op into
an unwritten id becomes a COPY. No op can therefore read an unwritten symbol, and the model's replay fails on any
op that would.

Op order
~~~~~~~~

The replay engine issues up to two ops a cycle from a 16-entry window, a pair only on different bank ports
(bank = id[1:0]) and never two ops with a dependence between them. A run of ops into one destination is a chain
that issues at most once a cycle and keeps both ports of its bank busy. The op order is chosen so that the window
usually holds independent work:

- the LDPC ops of column j, the prefix op and the half-row ops share one pass, so the LDPC ops fill the cycles in
  which the half-row ops wait for P;
- the inactive part of the repair rows, about three quarters of the repair ops, runs column by column, so that
  consecutive ops write different repair symbols in rotating banks and share their source read;
- the elimination already writes a different dense row with every op.

The pivot ops stay in peel order, where a pivot row often reads the row peeled just before it, and they are now the
slowest part (about 1.3 to 1.4 ops a cycle). The cycle model of the replay engine (``model/replay_model.py``,
window depth 16, three slices) gives these figures for the schedules, before and after the reordering. The op
count is the same in both.

.. list-table::
   :header-rows: 1

   * - schedule
     - K = 256: ops a cycle, replay cycles, slice interval
     - longest slice interval (K)
   * - phase order (rows one after the other)
     - 1.536, 2,586, 2,587
     - 3,219 (250)
   * - interleaved order (this design)
     - 1.738, 2,285, 2,286
     - 2,780 (250), 1.631 ops a cycle

The issue rate is at least 1.57 ops a cycle for every K. ``model/check_all_k.py --replay`` prints the figures for
every K and writes them to ``doc/plan/solver_ops.csv``.

Op counts
~~~~~~~~~

The figures of every K are in ``doc/plan/solver_ops.csv``, which ``model/check_all_k.py --csv`` generates. One op slot
is the END op.

.. list-table::
   :header-rows: 1

   * - K
     - largest op slots (at K)
     - largest inactive count (at K)
     - longest slice interval (at K)
   * - 4 to 63
     - 1,517 (63)
     - 25 (56)
     - 912 (63)
   * - 64 to 127
     - 2,504 (113)
     - 34 (113)
     - 1,522 (122)
   * - 128 to 191
     - 3,451 (191)
     - 39 (185)
     - 2,100 (191)
   * - 192 to 256
     - 4,664 (255)
     - 50 (255)
     - 2,780 (250)

At K = 256 the schedule holds 3,973 op slots (1,325 words): 686 for the pivot pass, 1,518 for the LDPC and half
rows, 3 for the one unpivoted LT row, 798 for the dense core, 230 for the peeled part of the repair rows and 737 for
their inactive part, with 41 inactive columns. The worst K is 255 with 4,664 slots and 50 inactive columns, which
leaves 1,480 slots to the 6,144 limit.

Memory maps
~~~~~~~~~~~

``u_peel`` (1024 x 32), every address fixed. The row store is only needed until the peeling decisions end, so the
patterns and the streamed row reuse its space.

.. list-table::
   :header-rows: 1

   * - addresses
     - contents
     - used
   * - 0 to 599
     - row store, until the peeling decisions end
     - at most 538 words (K = 250)
   * - 0 to 511
     - inactive pattern of the n-th peeled column, bits 31:0 at 2n and 63:32 at 2n+1, from the pivot pass on
     - 2 x peeled columns (at most 512)
   * - 560 to 599
     - the row being streamed, one column a word, from the pivot pass on
     - at most 40
   * - 600 to 663
     - symbol id of dense row d at 600+d
     - inactive count
   * - 664 to 727
     - symbol id of the pivot row of inactive column n at 664+n
     - inactive count
   * - 728 to 1023
     - column word of column c at 728+c: state in bits 1:0 (0 active, 1 peeled, 2 inactive), symbol id in 10:2,
       inactive number in 16:11, peel order n in 24:17
     - L (at most 296)

``u_dense`` (64 x 64) holds, in turn:

.. list-table::
   :header-rows: 1

   * - step
     - contents
   * - peeling decisions and pivot pass
     - peel log, the ESI of the n-th pivot in bits 16(n mod 4)+8 to 16(n mod 4) of word n/4
   * - dense rows and elimination
     - pattern of dense row d at d (LDPC rows at 0 to S-1, half rows at S to S+H-1, then the unpivoted LT rows),
       at most 50 words
   * - repair rows
     - pattern of repair row r at r

``u_rng`` (256 x 64) belongs to the tuple generator: V0[w] in bits 31:0 and V1[w] in bits 63:32 of word w
(RFC 5053, section 5.6).

Schedule format
~~~~~~~~~~~~~~~

An op is 21 bits: opcode in bits 20:18 (0 NOP, 1 XOR dst ^= src, 2 COPY dst = src, 3 END), destination id in 17:9
and source id in 8:0. A 64-bit schedule word holds op 0 in bits 20:0, op 1 in 41:21 and op 2 in 62:42, with bit 63
zero. Words are written from address 0 up, and ``sched_wr_addr[10]`` selects the second macro. The slots after END
in its word are NOP.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``solve_result``
     - meaning
   * - 0
     - schedule complete, ``solve_ops`` holds the op slots including END
   * - 1
     - more than 64 inactive columns, or source LT rows that overflow the 600-word row store
   * - 2
     - more than 6,144 op slots
   * - 3
     - a dense column without a pivot

``solve_inactive`` holds the inactive count in every case. After an abort ``solve_ops`` is 0 and the schedule is
invalid. The op-slot abort is taken at the op that leaves no slot for END, whatever step is running. A row-store
overflow needs rows far denser than the tables give (the correct tables need at most 538 words). No K from 4 to 256
comes near any of the aborts with the correct tables.

For the testbench, ``solver.inactive_abort_tables()`` returns V0 and V1 set to zero. Every LT row is then column 0
alone, so L - 1 columns are inactivated and every K from 46 to 256 ends with result 1 (64 inactive columns). A wrong
J gives result 3 (for example J = 0 at K = 33, or J(256) + 1 at K = 256).

Solve time
~~~~~~~~~~

Measured in the Verilator testbench with the project's tuple generator, from ``solve_start`` to ``solve_done``:

.. list-table::
   :header-rows: 1

   * - K
     - cycles before
     - cycles now
   * - 256
     - 1,441,166
     - 299,888
   * - 250
     - 1,721,504
     - 317,993
   * - 255 (slowest now)
     -
     - 330,227

The slowest K now is 255, about 3.3 ms at 101.25 MHz. The old solver streamed every unpivoted row again in every
sweep (14,490 rows at K = 256) and read memory sequentially, three cycles a read. Now each source row is streamed
once into the row store, a pivoted row is stepped over with one header read, the column words of a row are read
one a cycle, and a row is left early when it cannot matter. The sweeps still make up most of the time.

Size
~~~~

Synthesis of ``fec_solver`` alone to generic gates, before mapping to the IHP library, gives 7,798 cells, of which
1,031 are flip-flops. The 40-entry row buffer of flip-flops was dropped in favour of the streamed row in
``u_peel``, and one 64-bit pattern register serves the row, the prefix and the elimination pivot. This is an
estimate until the block's own synthesis run.

Verification
~~~~~~~~~~~~

``model/check_all_k.py`` runs every K from 4 to 256 in about 15 seconds (100 seconds with ``--replay``) and fails
on any of the following: a limit passed (op slots, inactive columns, dense rows, ``u_peel`` words, row-store words,
schedule words), an abort, an op that reads an unwritten symbol, or repair slices that differ from a direct
encoder. The direct encoder (``model/rfc5053.py``) solves A C = D by Gaussian elimination on the slices, so it also
fails when A is singular for the table's J(K). Two random slices are replayed for each K. The check was seen to fail
with ``--corrupt-table 5`` (one bit of V0[5] flipped in the solver's tables, K = 100: repair ESI 100 differs) and
with ``--corrupt-j 256`` (no pivot for dense column 43, result 3).

The RTL was compared with the model in a Verilator testbench with ``fec_tuple_gen`` and the tables loaded into
``u_rng``, for every K from 4 to 256. Every schedule word, ``solve_result``, ``solve_ops``, ``solve_inactive`` and
``source_base`` matched, and the memory-map assertions in the RTL held. The abort paths were run the same way and
matched the model: zero tables at K = 64 and 256 (result 1, 64 inactive columns), V0 all ones at K = 64 (result 1,
row-store overflow), J = 0 at K = 33 and J(256) + 1 at K = 256 (result 3), and K = 256 with the op-slot limit set
to 2,000 and to 3,972 through the ``OP_SLOTS`` parameter (result 2). With the limit at 3,973 the K = 256 schedule
just fits and matched word for word.
