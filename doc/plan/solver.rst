Solver
------

The solver (``fec_solver``) turns the constraint matrix of K into the schedule. It works on the matrix structure
only and writes every symbol operation as an op, so that replaying the schedule on a slice solves A C = D for that
slice and sums the 64 repair rows. The bit-exact model is ``model/solver.py``. The RTL walks the matrix in exactly
the model's order and writes the same op stream, and ``model/check_all_k.py`` checks the model for every K.

Only LT rows are used as pivots. The LDPC and half rows are never peeled, and together with the LT rows left over
they form the dense core. Because the core has one row for each inactive column, the number of inactive columns is
L minus the number of peeled LT rows, at least S + H (40 at K = 256).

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

Peeling
~~~~~~~

Peeling runs in sweeps over the unpivoted LT rows of ESI 0 to K-1, in ESI order. For each row the tuple generator
streams its columns into a 40-entry row buffer, and the row's active degree is counted from the column words. A row
with exactly one active column is pivoted at once on that column, and the sweep goes on. A sweep that pivots at
least one row is followed by another. After a sweep without a pivot we take the first row of the smallest active
degree (at least 2), inactivate all of its active columns but the last one in RFC order, pivot the row on that
last column and start a new sweep. Peeling ends after a sweep in which no row has an active column left, and the
columns still active are then inactivated in index order. Inactive columns are numbered 0 to 63 in the order they
are inactivated.

When LT row ESI i is pivoted on column c, its symbol (id S+H+i) is XORed with the symbol of every earlier peeled
column in the row, in RFC order. It then holds Y(c), which is C(c) plus a combination of inactive columns. That
combination, the row's 64-bit inactive pattern, is the XOR of the patterns of those earlier columns and the bits of
the row's own inactive columns, and it is stored in ``u_peel`` for the later phases.

Dense core
~~~~~~~~~~

The dense rows are built in this order, each op from a peeled column's Y and each pattern bit from an inactive
column:

1. LDPC rows, from the tuple generator's LDPC rows of source column i for i = 0 to K-1 (rows 0, 1 and 2 in that
   order), then column K+s into row s.
2. Half rows, by a prefix symbol P at id L. For j = 0 to K+S-1, Y(j) is added to P, and P is then added to every
   half row h whose bit differs between m[j] and m[j+1] (m[K+S] is taken as zero). A run of columns j = a to b
   with bit h set therefore adds P(a-1) and P(b) to row h, which is exactly the sum over the run. This costs about
   three ops a column instead of the six that row-by-row accumulation takes. Column K+S+h is then added to row h.
3. Unpivoted LT rows, in ESI order, summed in place.

The core is then solved by Gauss-Jordan elimination. For inactive column 0 to m-1 in turn, the first unpivoted
dense row holding that column becomes its pivot and is XORed into every other dense row holding it. A column with
no pivot aborts the solve (a wrong J or a corrupt table). Afterwards the pivot row of inactive column n holds C of
that column.

Repair rows
~~~~~~~~~~~

Repair symbol r is the LT row of ESI K+r. Its peeled columns are added from their Y symbols, and their patterns
and the row's own inactive columns give a 64-bit pattern over the inactive columns. Each set bit n then adds the
pivot row of inactive column n. This reaches the repair rows without recovering C for the peeled columns, which
would cost more, because the peeled rows' patterns grow dense. All 64 repair rows are always computed.

Zero flags
~~~~~~~~~~

The solver tracks which ids have been written in the slice: the source ids always, the LDPC, half and prefix ids
once an op has written them, and the repair id being built. An op whose source has not been written is dropped,
and the first op into an unwritten id becomes a COPY. No op can therefore read an unwritten symbol, and the model's
replay fails on any op that would.

Op counts
~~~~~~~~~

The figures of every K are in ``doc/plan/solver_ops.csv``, which ``model/check_all_k.py --csv`` generates. One op slot
is the END op.

.. list-table::
   :header-rows: 1

   * - K
     - largest op slots (at K)
     - largest inactive count (at K)
   * - 4 to 63
     - 1,517 (63)
     - 25 (56)
   * - 64 to 127
     - 2,504 (113)
     - 34 (113)
   * - 128 to 191
     - 3,451 (191)
     - 39 (185)
   * - 192 to 256
     - 4,664 (255)
     - 50 (255)

At K = 256 the schedule holds 3,973 op slots (1,325 words): 686 for peeling, 691 for the LDPC rows, 827 for the
half rows, 3 for the one unpivoted LT row, 798 for the dense core and 967 for the repair rows, with 41 inactive
columns. The worst K is 255 with 4,664 slots and 50 inactive columns, which leaves 1,480 slots to the 6,144 limit.
At the planned 1.65 ops a cycle, 3,973 ops take about 2,410 replay cycles.

The ops are emitted in phase order. Within a pivot row or repair row consecutive ops share their destination, and
within the LDPC and half phases they share their source, so their bank spread comes only from the window's
reordering across rows. A bank-balanced emission order has not been worked out yet.

Memory maps
~~~~~~~~~~~

``u_peel`` (1024 x 32), every address fixed:

.. list-table::
   :header-rows: 1

   * - addresses
     - contents
     - used
   * - 0 to 511
     - inactive pattern of the n-th peeled column, bits 31:0 at 2n and 63:32 at 2n+1
     - 2 x peeled columns (at most 510)
   * - 512 to 807
     - column word of column c at 512+c: state in bits 1:0 (0 active, 1 peeled, 2 inactive), symbol id in 10:2,
       inactive number in 16:11, peel order n in 24:17
     - L (at most 296)
   * - 808 to 815
     - pivoted flag of LT row i, bit i mod 32 of word 808 + i/32
     - ceil(K/32)
   * - 816 to 879
     - symbol id of dense row d at 816+d
     - inactive count
   * - 880 to 943
     - symbol id of the pivot row of inactive column n at 880+n
     - inactive count
   * - 944 to 1023
     - unused
     -

The check computes the highest address used for every K. It is 930 at K = 255, so the map fits for every K.

``u_dense`` (64 x 64) holds the pattern of dense row d at address d: the LDPC rows at 0 to S-1, the half rows at S
to S+H-1 and the unpivoted LT rows after them, one bit for each inactive column. At most 50 words are used.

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
     - more than 64 inactive columns
   * - 2
     - more than 6,144 op slots
   * - 3
     - a dense column without a pivot

``solve_inactive`` holds the inactive count in every case. After an abort ``solve_ops`` is 0 and the schedule is
invalid. The RTL detects an op overflow at the next repair row or at END rather than at the op itself, which gives
the same result code unless another abort falls in between. No K from 4 to 256 comes near any of the three aborts
with the correct tables.

Solve time
~~~~~~~~~~

Every memory access is sequential in the RTL (three cycles from the read to its data), and a sweep streams every
unpivoted row again. With the project's tuple generator, K = 256 takes 1,441,166 cycles from ``solve_start`` to
``solve_done`` and the slowest K measured (250) takes 1,721,504, about 17 ms at 101.25 MHz. Nearly all of it is
peeling, which streams 14,490 rows at K = 256 in 111 sweeps. The figure is well above the 400,000 cycles wanted to
keep the testbench fast. Pipelining the column-word reads of the degree count (one a cycle) and shortening the wait
for each row are the planned fixes.

Size
~~~~

Synthesis of ``fec_solver`` alone to generic gates, before mapping to the IHP library, gives 7,183 cells, of which
1,321 are flip-flops (360 of them the row buffer). This is an estimate until the block's own synthesis run.

Verification
~~~~~~~~~~~~

``model/check_all_k.py`` runs every K from 4 to 256 in about 30 seconds and fails on any of the following: a limit
passed (op slots, inactive columns, dense rows, ``u_peel`` words, schedule words), an abort, an op that reads an
unwritten symbol, or repair slices that differ from a direct encoder. The direct encoder (``model/rfc5053.py``)
solves A C = D by Gaussian elimination on the slices, so it also fails when A is singular for the table's J(K).
Two random slices are replayed for each K. The check was seen to fail with ``--corrupt-table 5`` (one bit of V0[5]
flipped in the solver's tables, K = 100: repair ESI 100 differs) and with ``--corrupt-j 256`` (no pivot for dense
column 43, result 3).

The RTL was compared with the model in a Verilator testbench, first with a behavioural tuple generator that plays
back the model's rows, for K = 4, 5, 6, 7, 8, 9, 10, 13, 20, 31, 32, 33, 40, 64, 100, 101, 128, 129, 200, 230, 240, 250 to
256. Every schedule word, ``solve_ops``, ``solve_inactive`` and ``source_base`` matched, and the memory-map
assertions in the RTL held (they had caught a wrong offset into the dense-id table during bring-up). It was then run with ``fec_tuple_gen`` and the tables loaded into ``u_rng``
for K = 4, 5, 7, 8, 13, 40, 100, 101, 250, 251, 255 and 256, and matched again. The abort paths have not been
simulated in RTL.
