Replay engine
-------------

The replay engine (``fec_replay``) runs the schedule on each 32-bit slice of a block. The slice sits in the four
symbol banks, and the engine reads the schedule from word 0 to END, issues up to two ops a cycle from a window of
``WINDOW_DEPTH`` entries, and writes every result back into the banks. Two slots take turns, so that while one slot
is replayed the other first gives the previous slice to egress and then takes the next one from ingress. The engine
has three parts below its own slot control: ``u_fetch`` (``fec_sched_fetch``), ``u_issue`` (``fec_issue``) and
``u_lanes`` (``fec_lanes``). The cycle model is ``model/replay_model.py``, and it follows the RTL register for
register.

A symbol of slot s lives in bank ``id[1:0]`` at row ``{s[2:0], id[8:2]}``. Only slots 0 and 1 are used.

Slots
~~~~~

Each slot is free, filled, replaying or done. Three pointers walk the slots in turn, one for each step.

.. list-table::
   :header-rows: 1

   * - event
     - condition
     - effect
   * - ``ing_fill_done``
     - slot at the fill pointer is free
     - slot becomes filled, fill pointer moves on
   * - replay start
     - slot at the replay pointer is filled
     - slot becomes replaying, fetch starts at word 0
   * - replay done
     - fetch has seen END, the queue, the window and the pipeline are empty
     - slot becomes done, replay pointer moves on
   * - ``egr_send_done``
     - slot at the send pointer is done
     - slot becomes free, send pointer moves on

``ing_slot_free`` is high while the slot at the fill pointer is free, and ``egr_slot_ready`` while the slot at the
send pointer is done. Ingress writes go to the fill slot and egress reads to the send slot, so neither ever meets
an address that replay uses. ``replay_idle`` is high when both slots are free and no ingress write or egress read
is in flight.

Fetch, window and lanes run on a clock gated through ``fec_clock_gate``, enabled while a slot is filled or
replaying (test enable ``scan_en``). The slot control, the port grants and the SRAM pin multiplexers stay on
``clk``. The replay is done only after the last write-back edge, so the gate closes on an empty pipeline.

Schedule fetch
~~~~~~~~~~~~~~

While ``sched_valid`` is low, the solver's writes are registered and driven onto the schedule memories. While it is
high, fetch reads word w from ``u_sched(w[10])`` at row ``w[9:0]``. A read requested at edge n is sampled by the
macro at n+1 and captured at n+2, and its ops are pushed into a 12-entry queue at n+3. NOPs are dropped, and END
stops the fetch, so words already requested behind it are discarded. A word is requested only while the queue holds
at most 12 - 3 (p + 1) ops, where p is the number of words in flight. The window takes up to two ops a cycle from
the head of the queue.

Pipeline
~~~~~~~~

Edges are counted from the edge that loads the issue registers.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - action
   * - 0
     - IS
     - the picker chooses up to two ops; issue registers load, with read ports, write ports and forward selects
   * - 1
     - RA
     - bank pins are one AND-OR mux of the issue registers; the banks sample the read addresses
   * - 2
     - RD
     - read data captured at the macro pins
   * - 3
     - EX
     - crossbar, forwarding mux and XOR; the result register loads
   * - 4
     - WB
     - result register on DIN; the banks write

Lane 0 carries the older op of a pair. Every bank pin is driven from registers through a single AND-OR mux whose
selects are registers too: the read selects of the issue registers, the write selects of the WB stage and the
ingress and egress registers. The egress data is the same kind of mux after the capture registers, four cycles
after the grant.

Hazards and readiness
~~~~~~~~~~~~~~~~~~~~~

An entry is ready only when no older entry still in the window reads or writes its destination or writes its
source. Read-after-write alone is not enough. At K = 256 an older op 34 ^= 39 can wait while a younger op 39 ^= 120
issues. Without the rule the younger op issues first, and the older one is then forwarded the new value of 39. With
it, the younger op waits until the older one has issued, so every op in flight that writes a symbol which a window
entry reads is older than that entry. The cycle model checks this on every forward and stops on a forward from a
younger op. In a trial with the rule cut back to read-after-write and write-after-write, that check failed.

Write-after-write and write-after-read are safe in flight, because a later issue always writes at a later edge and
every read comes three edges before the reader's own write. Two ops of one pair are independent by the same rule.

Forwarding
~~~~~~~~~~

An op issued one to three cycles after an older op that writes one of its operands reads a stale word. At distance
three the read meets the write at the same edge, which the macro does not resolve. The operand is then taken from
the older op's result register instead.

.. list-table::
   :header-rows: 1

   * - issue distance
     - the older result is in
   * - 1
     - EX result register (``result_ex``)
   * - 2
     - WB result register (``result_wb``)
   * - 3
     - WB+1 result register (``result_wb1``)

The selects are found at issue by comparing the chosen ops' operands with the destinations in the issue registers,
the RA stage and the EX stage, the youngest match first, and they travel with the op. A forwarded operand still
takes its read slot. The EX stage only muxes.

Port slots
~~~~~~~~~~

Each bank has ports A and B, one access each an edge. An XOR reads its destination and source, a COPY its source,
and every op writes its destination at WB. An op whose destination equals its source reads once. Two ops of a pair
with the same source share that read. For the read edge of the ops it picks, the picker sees the ports already
taken there, and it reads them from registers.

The ports are therefore given out one cycle ahead. In cycle n, ingress and egress are granted against the edge at
the end of cycle n + 1, where the ops now in the RA stage write back. Those write ports, the ingress port and the
egress port are registered at the end of cycle n (``port_busy``, with ``bank_full`` and ``bank_half`` for each
bank), and in cycle n + 1 the picker chooses ops whose reads fall on that same edge.

.. list-table::
   :header-rows: 1

   * - order
     - access at an edge
     - port
   * - 1
     - write-back of lane 0 (op in the RA stage at the grant)
     - A of its bank
   * - 2
     - write-back of lane 1 (op in the RA stage at the grant)
     - A, or B where lane 0 writes the same bank
   * - 3
     - ingress write
     - the first port the write-backs leave; granted only if one is left
   * - 4
     - egress read
     - the first port left; granted only if one is left
   * - 5
     - reads of the picked ops, in the order op 0 source, op 0 destination, op 1 source, op 1 destination
     - the first port left in the bank, the second read of a bank on B

Ingress and egress are still granted in the cycle of their request and never take a port that a write-back needs,
so a write-back is never displaced. A granted ingress write waits one cycle in ``ing_sel_ahead`` and reaches its
bank at the second edge after the grant. A granted egress read is sampled at that edge and returned
(``egr_rd_data_valid``) four cycles after the grant, and ``fec_egress`` counts four cycles for each read in
flight. The ingress sees no change, because its queue holds the word until the grant. The picker only chooses ops
whose reads fit the ports left. Assertions in ``fec_replay`` check at every edge that no port has two accesses and
no bank more than two.

The extra cycle keeps the ingress and egress requests out of the issue loop. Before, the grant was decided in the
picker's own cycle, so the worst path into the window registers started at the ingress queue count, ran through
``wr_valid``, both grants and the port count, and only then through the picker.

Issue policy
~~~~~~~~~~~~

The window is a queue in age order, position 0 the oldest, that closes up behind the issued entries and takes new
ops at its tail. Each entry holds its op, its bank needs (banks read at least once, banks read twice), a row of
dependence bits against every older entry and a row of shared-source bits. The rows are written when the op enters
and move with the queue.

The picker issues the oldest compatible ready pair, meaning the pair whose older member is oldest and then whose
younger member is oldest. If there is none it issues the oldest ready op that fits alone. An entry fits when no
bank it reads is full and no bank it reads twice is half taken. A pair fits when both members fit and no bank
overflows. A bank overflows when one member reads it and the other already takes what is left (or both read it
twice), unless the one read in question is their shared source. The oldest entry can therefore be passed over while
younger pairs issue.

The loop from the window registers back to them is the ready mask, the pair select and the close-up. Its only
inputs from outside the window are the registered port figures. The forward selects and the port assignment are
derived from the pick but feed only the issue registers.

The placed timing at the slow corner with ideal clocks (the flow's ``placed_timing.txt``, window depth 15) gives
the following worst setup slack.

.. list-table::
   :header-rows: 1

   * - unit
     - grant in the picker's cycle
     - grant a cycle ahead
   * - ``u_replay.u_issue``
     - 0.972 ns (from ``u_ingress.count``)
     - 1.664 ns (from ``bank_half``)
   * - ``u_replay.u_fetch``
     - 1.304 ns (from ``u_ingress.count``)
     - 1.954 ns (within the engine)
   * - ``u_ingress``
     - 1.177 ns
     - 1.859 ns
   * - ``u_egress``
     - 1.906 ns
     - 2.190 ns

Every path into ``u_issue`` now starts in the engine. The worst from the window registers themselves has 1.679 ns,
and from the fetch queue 1.771 ns. After the clock tree and routing (5% OCV, propagated clocks) the design's worst
setup slack at the slow corner is 1.352 ns, on the path from ``bank_half`` to the forward selects of the issue
registers, against 0.70 ns before. Synthesis trades unused time for area, and it sized the loop down to its own
layout estimate in each trial, so the placed slack of the loop is set by that estimate rather than by the depth of
the logic. A version that also registered each entry's ready-and-fits bit a cycle ahead placed at 1.673 ns with
1,600 more cells and was dropped.

Measured rate and slice interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``python3 model/replay_model.py --depths 8-24 --slices 4`` at K = 256 with 64 repair
symbols, on the solver model's schedule (3,972 ops at K = 256), with ingress always valid and egress always
ready. Ingress writes one symbol a cycle from the cycle after it sees a free slot and pulses ``ing_fill_done`` the
cycle after its last grant. Egress follows ``fec_egress`` state for state: it requests one repair symbol a cycle
while the slot is done, and pulses ``egr_send_done`` two cycles after the last word returns (one cycle to see no
read in flight, one for the registered pulse). The rate is ops over the cycles from replay start to replay done.
The slice interval is the largest number of cycles between the TLAST transfers of consecutive slices on
``m_axis``, which the bench measures the same way and compares exactly (bench section of the specification).

.. list-table::
   :header-rows: 1

   * - depth
     - ops a cycle
     - replay cycles
     - slice interval
   * - 8
     - 1.644
     - 2,416
     - 2,417
   * - 9
     - 1.663
     - 2,388
     - 2,389
   * - 10
     - 1.672
     - 2,376
     - 2,377
   * - 11
     - 1.680
     - 2,364
     - 2,365
   * - 12
     - 1.697
     - 2,341
     - 2,342
   * - 13
     - 1.711
     - 2,322
     - 2,323
   * - 14
     - 1.731
     - 2,294
     - 2,295
   * - 15
     - 1.731
     - 2,295
     - 2,296
   * - 16
     - 1.741
     - 2,282
     - 2,283
   * - 17
     - 1.744
     - 2,278
     - 2,279
   * - 18
     - 1.736
     - 2,288
     - 2,289
   * - 19
     - 1.760
     - 2,257
     - 2,258
   * - 20
     - 1.761
     - 2,255
     - 2,256
   * - 21
     - 1.770
     - 2,244
     - 2,245
   * - 22
     - 1.788
     - 2,221
     - 2,222
   * - 23
     - 1.780
     - 2,232
     - 2,233
   * - 24
     - 1.780
     - 2,232
     - 2,233

Every depth meets the specification's 3,400-cycle slice interval, and every depth from 9 up meets the rate of 1.65
ops a cycle. In a trial run of the model with the port limits lifted, the same stream issues 1.98 ops a cycle at 16
entries. The ports rather than the dependences therefore set the rate, and the rate follows how well the solver's
order spreads consecutive ops over the banks. The model's stand-in stream (``--synthetic``, 5,182 ops in runs of
one source) gives 1.838 ops a cycle and a 2,821-cycle interval at 16 entries.

Over every K from 4 to 256 (``--every-k --slices 3``), the largest slice interval is 2,770 cycles at 16 entries (K
= 250) and 2,843 at 12 entries (K = 255), from the model before its egress followed the RTL exactly, and 2,807
at 15 entries (K = 255) from the exact model.

The design uses 15 entries. Synthesis at depths 12, 14, 15 and 16 gave 27,991, 29,739, 30,631 and 32,170 cells
without buffers and ties, and 15 comes nearest the specification's 31,000 (run record ``runs/syn-01-depth.rst``).
At 15 entries the slice interval is 2,296 cycles at K = 256 and 2,807 at worst (K = 255), against 2,283 at K = 256
at 16.

Checks run
~~~~~~~~~~

The model replays every slice with values and checks that the repair words equal the op stream replayed directly.
Reads that meet a write of the same word at the same edge return random data in the model, so forwarding is checked
too. It also checks the port count at every edge and stops on a forward from a younger op.

The RTL was run in Verilator in a harness outside the repository, with the schedule and bank wrappers on
behavioural macros whose read beside a write of the same word returns random data. The harness loads the schedule
through the solver's write port, streams four slices of random source words through ingress and egress stand-ins
that behave as described above, and checks every repair word against the op stream replayed in Python. It passed at
K = 256 with 64 repair symbols at depths 8, 16 and 24 on the solver's and the stand-in stream, at K = 5 and at K =
100 with 10 repair symbols (16 entries), and at K = 250 (12 entries). Random streams with dense hazards on 14
symbols, XORs of a symbol into itself, NOPs inside words and END at each of the three positions passed the same way
at depths 8, 16 and 24. After the port grants moved a cycle ahead, the same runs passed again, together with K =
255 and K = 256 at 15 entries. In every run the cycle of each slice's last repair word equalled the model's exactly.
Two deliberate faults were caught: without the source forward selects the repair words differ, and an ingress grant
that ignores the write-backs trips the port assertions.

Cells
~~~~~

The table gives ``fec_replay`` with its three parts by window depth. The generic count comes from yosys ``synth``,
and the library count from synthesis with the IHP slow library at 9.876 ns, before layout.

.. list-table::
   :header-rows: 1

   * - depth
     - generic cells
     - library cells
     - of which ``fec_issue``
   * - 8
     - 17,176
     - 10,973
     - 4,770
   * - 12
     - 21,885
     - 14,484
     - 8,003
   * - 16
     - 26,598
     - 18,192
     - 11,825
   * - 20
     - 35,470
     - 23,174
     - 16,488
   * - 24
     - 39,283
     - 28,879
     - 21,945

The table was made before the port grants moved a cycle ahead. In the flow's synthesis at 15 entries that change
took the engine from 16,699 to 16,270 cells (``fec_issue`` from 9,087 to 8,813) and the design from 33,164 to
32,745.

At 16 entries the engine takes some 18,200 library cells against the 15,000 planned for fetch, issue and lanes. The
window's dependence and shared-source rows, which close up with the queue, and the pair check are most of
``fec_issue``.
At 12 entries it takes 14,500, close to the plan, and on the present solver stream still meets the rate (1.697 ops
a cycle) and the slice interval (2,341 cycles at K = 256, 2,843 at worst over K).
