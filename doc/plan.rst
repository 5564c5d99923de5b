Tonlesap-FEC specification
==========================

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of the mobile-broadcast head-end chip. The chip carries two
of them, one per multiplex. Software loads the random-number tables and writes K (4 to 256 source symbols), the
systematic index J(K) and the repair count NR over APB. A solver turns the constraint matrix of that K into a list of
symbol XORs, the schedule, and stores it. Every 32-bit slice of a source block is then streamed in, the schedule is
replayed on that slice in four symbol banks, and the repair slices are streamed out. The schedule depends on K alone,
so it is built once for each change of K and replayed T/4 times for a block of T-byte symbols.

The block is one flat level, ``tonlesap_fec``, in IHP SG13G2 at 101.25 MHz (15/4 of the 27 MHz transport
reference, a period of 9.876 ns). What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_apb``
     - ``fec_apb_regs``
     - pclk
     - APB3 slave, local registers, V0 staging, starts commands
   * - ``u_cdc``
     - ``fec_cdc``
     - both
     - toggle request and acknowledge crossing of commands and their answers
   * - ``u_regs``
     - ``fec_core_regs``
     - clk
     - core registers, acceptance of commands, solver start, table writes, counters
   * - ``u_tuple``
     - ``fec_tuple_gen``
     - clk, gated
     - code parameters, Trip, Rand and Deg, LT rows, LDPC rows, Gray codes of the half rows
   * - ``u_solver``
     - ``fec_solver``
     - clk, gated
     - peeling with inactivation, dense elimination, op emission into the schedule
   * - ``u_replay``
     - ``fec_replay``
     - clk, gated
     - slot sequencing; contains ``u_fetch`` (``fec_sched_fetch``), ``u_issue`` (``fec_issue``) and ``u_lanes``
       (``fec_lanes``)
   * - ``u_ingress``, ``u_egress``
     - ``fec_ingress``, ``fec_egress``
     - clk
     - AXI4-Stream in and out, bank port requests
   * - ``u_rst_*``, ``u_cg_solver``
     - ``fec_reset_sync``, ``fec_clock_gate``
     -
     - reset synchronizers and the solver's clock gate

The command crossing and the core registers differ from the first plan, in which the register file sat in the pclk
domain. Acceptance of a command needs the state of the encoder in the same cycle, so it is decided in the clk domain
(second review, cases R1 to R3 in ``doc/design_review.rst``).

Memories
--------

Every macro sits behind a wrapper of its own (``rtl/fec_sram_*.sv``) that ties DLY to 1, BIST_EN to 0 and the bit
mask to all ones, and registers DOUT in a capture register with no logic in front of it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - symbol slices, bank = id[1:0], row = {slot[2:0], id[8:2]}
   * - ``u_sched0``, ``u_sched1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - schedule, three 21-bit ops a word, 6,144 op slots
   * - ``u_rng``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - V0 in bits 31:0 and V1 in bits 63:32, loaded over APB
   * - ``u_peel``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - solver working state (memory map in the solver section)
   * - ``u_dense``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - dense core, one row of up to 64 inactive columns a word

Timing budget of an SRAM read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow-corner clock-to-DOUT of the 1024-word macros is 7.25 to 7.41 ns, and 7.78 ns with the 5% late derate. The
period is 9.876 ns and the setup uncertainty 0.30 ns, which leaves 1.80 ns for the DOUT wire, the capture
register's setup and the skew between the macro's clock pin and the capture register. We hold wire and setup to
1.0 ns, so the macro-to-capture skew must stay within about 0.2 ns in the late direction, or the macro is clocked
early. The capture register therefore sits in the wrapper and is placed at the macro's pin edge. Address, enable and
data pins are driven from registers through at most one mux, because the macros' setup times are large at the slow
corner.

RTL freeze
----------

The RTL is frozen at commit 64b1514, the RTL of the whole sign-off run signoff-01. From there on every change to
``rtl/`` names, in its commit message, the report, review or failing test that needs it. Every functional
change after the freeze is a patch in ``eco/`` and leaves this RTL as it is. ECO 1 and ECO 2 (revision B) and
ECO 3 (revision D1) and ECO 4 (revision E1) are made as scripts on a routed database, and revisions C, D and E
are laid out anew from their patched copies.

Revision B
----------

Revision B is the base with two functional changes, ECO 1 in the replay engine and ECO 2 in the core registers.
Each is made by a script on the routed base database, and that netlist is proved equal, register by register, to
the base RTL with the ECO's patch applied. ``eco/eco1.patch`` holds the RTL and testbench changes of ECO 1, and
``eco/eco2.patch`` those of ECO 2 on top of it. ``make eco-src`` (``eco/eco.mk``) copies ``rtl/`` and ``tb/`` to
``build/eco1/src`` and ``build/eco2/src``, applies ECO 1's patch to both and ECO 2's to the second, and writes a
``design.json`` for each copy. A patch that does not apply exactly, with no fuzz, stops the build and leaves no
copy. Revision eco1 has ECO 1 alone, and eco2 has both, which is revision B. Each has its own sign-off
configuration, ``signoff/tonlesap_fec_eco1.toml`` and ``signoff/tonlesap_fec_eco2.toml``, with the base's limits.

Held oldest entry (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

In the base, younger pairs can issue past the oldest window entry for as long as they fit the ports (see the issue
policy), which gives the oldest entry up to 18 cycles of wait in the workload. ECO 1 bounds how often it is passed
over. ``fec_issue`` counts in ``oldest_passed`` the cycles in which lane 0 issues an op while the oldest entry
stays. The count clears when the oldest entry issues and stops at ``PASSED_LIMIT``, which is 4 until the operator
approves another value. While the count is at the limit, an entry other than the oldest is not ready when its bank
set meets the oldest entry's.

The bank set of an entry is the banks it reads (``need1_q``) plus the bank of its destination, which a COPY writes
without reading. The destination bank is decoded from the entry's destination id, so the only new flops are the
three of the count.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Next state or value
   * - ``oldest_passed``
     - 0 on ``rst_n``. Then 0 when the oldest entry issues (``sel0[0]``), else one more when position 0 is valid,
       lane 0 issues (``pick_valid[0]``) and the count is not at ``PASSED_LIMIT``, else held.
   * - ``entry_banks[k]``
     - ``need1_q[k] | (4'b0001 << dst_q[k][1:0])``
   * - ``blocked[k]``, k >= 1
     - count at ``PASSED_LIMIT`` and ``entry_banks[k] & entry_banks[0]`` not zero
   * - ``ready[k]``
     - as in the base, and for k >= 1 also not ``blocked[k]``

For example, take an oldest entry ``34 ^= 39`` (banks 2 and 3) that younger pairs have passed in four cycles.
``101 ^= 120`` (banks 1 and 0) can still issue, but ``COPY 42 <- 8`` cannot, because it writes bank 2 even though
it only reads bank 0.

The cycle model carries the same rule (``passed_limit`` in ``model/replay_model.py``). Its figures, with ingress
always valid and egress always ready, are in ``tests/cases/slice_cycles.hex``.

.. list-table::
   :header-rows: 1

   * - K
     - slices
     - slice interval, base
     - slice interval, ECO 1
     - longest wait of the oldest entry, base
     - longest wait, ECO 1
   * - 256
     - 10
     - 2,296
     - 2,308
     - 18
     - 7
   * - 10
     - 4
     - 263
     - 264
     - 10
     - 7
   * - 255
     - 4
     - 2,807
     - 2,806
     - 18
     - 7

The 2,308 cycles at K = 256 stay well within the 3,400 of the specification. The wait is in cycles of the gated
engine clock, from the cycle an entry reaches position 0 to the cycle in which it issues.

Inactive-overflow bit (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds ``inactive_overflow`` to ``fec_core_regs``, read as ``STATUS[6]``. The software view is in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - ``rst_n``
     - cleared. ``presetn`` does not reach the core registers, so it leaves the bit.
   * - ``solve_done`` with ``solve_result`` 1 and ``solve_inactive`` 64
     - set. This is the abort for needing more than 64 inactivated columns. A row-store overflow ends with result 1
       and 0 inactivated columns, and leaves the bit.
   * - accepted ``STATUS`` write with ``cmd_wdata[6]`` set
     - cleared, unless a set comes in the same cycle, which wins
   * - any other cycle
     - held

``STATUS`` writes are accepted in every state (``write_ok`` is 1 for ``STATUS``), where the base refuses them with
``apb_pslverr``. The other ``STATUS`` bits stay read-only, so a write changes nothing else.

Testbench of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command takes at most twelve runs, and the base bench uses all of them, so the patches add their
checks to existing runs. ECO 1's patch adds ``tb/eco1_tests.svh`` and ECO 2's adds ``tb/eco2_tests.svh``. Both are
included by the top-level testbench and called when a run has finished. The ``design.json`` of each copy adds
``+eco1`` to the workload run, which then compares its intervals with the model's ECO 1 column.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run (revision)
     - What it checks
   * - every run (eco1, eco2)
     - Assertion ``oldest_banks_held`` in the patched ``fec_issue``: while the count is at the limit, no younger op
       whose source or destination bank is a bank of the oldest entry issues. It takes the banks from the symbol
       ids, not from the entry's bank set, so a COPY's destination is checked too.
   * - ``test=workload +eco1`` (eco1, eco2)
     - Every interval case equals the model's ECO 1 figure, and the run prints ``FIGURE slice_cycles`` for
       K = 256. It also prints ``FIGURE oldest_wait``, the model's longest wait at K = 256, because the bench
       cannot see the window. A run without ``+eco1`` fails.
   * - ``test=config_errors`` (eco2)
     - A ``STATUS`` write is accepted
   * - ``test=solve_abort`` (eco2)
     - After the base's aborts: the bit kept over a good solve and by writes of 0 and of every other bit, cleared
       by writing 1, a ``STATUS`` write accepted with a slice in flight, no set by a row-store overflow (V0 all
       ones, V1 zero, K = 64) or by a missing pivot after exactly 64 inactivated columns (table words 0 to 200
       zeroed, K = 56), set by the corrupt table at K = 64, kept over a ``REPAIR`` write of 64, a clear accepted
       during a solve with the abort unchanged, a clear after the solver clock has stopped, a set and a clear in
       one cycle, kept over ``presetn`` alone with a refused clear in the first cycle after it, and cleared by
       ``rst_n`` alone with a ``STATUS`` read in the first cycle after it

The set and the clear in one cycle need a ``STATUS`` write decided in exactly the cycle of ``solve_done``. A
command is decided a fixed number of ``clk`` edges after the first edge that follows its request toggle, and the
toggle flips three ``pclk`` edges after the edge from which the bench starts the access. The bench knows the times
of both clocks' edges, so it can start a ``CONFIG`` write and a later ``STATUS`` access a chosen number of core
cycles apart, and it checks on every access that the crossing took the predicted edge.

Whole ``pclk`` periods alone cannot reach every cycle. Two accesses started c ``pclk`` periods apart (period p)
cross floor(x + c p / T) core cycles apart for a start phase x, so with p / T above 2 some counts are never met.
The bench's ``pclk`` is 19.994 ns with seed 1, and at ``clk`` 9.260 ns (the 9.259 ns clock in 1 ps steps) 7.4% of
the counts up to 5,000 are out of reach, 3,974 among them. The bench therefore stretches one low phase of ``pclk``
between the two accesses, by less than one ``pclk`` period, as a free-running clock drifts against ``clk``. The
stretch puts the ``STATUS`` toggle in the middle of the core period that ends on the chosen edge.
``make placement-reach`` shows that this reaches every count from 1 to 5,000 for each seed's ``pclk`` at seven
core periods from 8 to 12 ns, and that the launch-edge search alone misses some. Counts below the length of the
``CONFIG`` transfer cannot be placed by one APB master, and the bench stops if asked for one. With the all-zero table at
K = 46, which aborts after about 4,000 cycles, reads placed by bisection find the last cycle in which ``STATUS``
still shows solve busy, which is the cycle of ``solve_done``. Writes of bit 6 placed one cycle before it, in it
and one cycle after must leave the bit at 1, 1 and 0.

Each check was seen to fail on a changed copy of the patched RTL, built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Seen
   * - ECO 1 bank set without the destination bank
     - ``oldest_banks_held`` fails in eight runs, not in ``workload``, whose intervals stay equal to the model's
   * - ``blocked`` always 0
     - ``oldest_banks_held`` fails in every run
   * - count never cleared, count not stopped at the limit, limit 5
     - ``workload`` fails on the interval (3,194, 2,307 and 2,299 cycles against 2,308 at K = 256)
   * - clear before set in priority
     - ``solve_abort`` fails on the clear in the cycle of the set (also with the stretched ``pclk`` phase, on
       eco2 and revc, ``make clear-wins-negative``)
   * - set without the inactivated-column term, or without the result term
     - ``solve_abort`` fails on the row-store overflow, or on the missing pivot after 64 columns
   * - set without ``solve_done``
     - ``solve_abort`` fails on the clear after the solve
   * - clear without the ``STATUS`` term, without ``cmd_wdata[6]``, or without ``accept``
     - ``solve_abort`` fails (a table write clears the bit, a write of 0 clears it, the held command clears it
       again after the set)
   * - ``STATUS`` write refused as in the base
     - ``config_errors`` and ``solve_abort`` fail on ``apb_pslverr``
   * - bit without its reset
     - ``solve_abort`` fails after ``rst_n`` alone

The function-level sign-off runs of the two copies (``--only lock,design,bench`` for eco1, and with coverage and
mutants for eco2) pass every check. Both print ``FIGURE slice_cycles 2308`` and ``FIGURE oldest_wait 7``. The eco2
run reaches 98.23% of lines and 96.52% of branches, and catches 29 of 30 mutants over all modules and 18 of 20 in
control logic. The three survivors are the base's own (``u_replay.port_busy`` without its reset, the read enable
of ``u_rng`` stuck at 1, and the solver's start stuck at 1 in the cone of ``solve_result``), which the testbench
section explains. The draw picked no mutant in the ECO logic, so the changed copies above stand in for it.

A change that drops the destination bank from the bank set is caught only by ``oldest_banks_held``, which the
mutant runs and the netlist simulations leave out, because the three interval cases keep their intervals. At
K = 11 with four slices and NR = 64 the RTL's interval moves from 304 to 303 cycles, and the cycle model gives 304,
so an interval case there would show it at the ports. It is not in ``slice_cycles.hex`` yet.

.. include:: plan/solver.rst

.. include:: plan/replay.rst

.. include:: plan/models.rst

Revision C
----------

Revision C is the next stepping at 108 MHz (9.259 ns), four times the 27 MHz transport reference. It carries
revision B's function in RTL and is synthesized and laid out anew, in the outline, pins and supply straps of
revisions A and B, so that it drops into the same slot of the chip. Its sources are the frozen RTL with
``eco/eco1.patch``, ``eco/eco2.patch`` and its own ``eco/revc.patch`` applied (``make revc-src``, into
``build/revc/src``), its constraints are ``flow/constraints/tonlesap_fec_revc_func.sdc`` with the shared ones, and
its sign-off configuration is ``signoff/tonlesap_fec_revc.toml``. The limit of ECO 1 stays 4, so revision C's
ports behave as revision B's, cycle for cycle. Another limit would need a counter sized for it and bench
intervals taken from the model at that limit, which is a later change with a review of its own.

Why 108 MHz
~~~~~~~~~~~

The grade above it, 121.5 MHz (8.230 ns), cannot be met with these SRAMs. At the slow corner the 2P bank's
clock-to-DOUT is about 7.50 ns at a 0.19 ns clock slew and 10 fF, 7.87 ns with the 5% late derate. With 0.30 ns
of uncertainty, 8.230 ns leaves about 0.06 ns for the DOUT wire, the capture setup and any lateness of the macro
clock. At 9.259 ns that budget is 1.09 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Path
     - at 101.25 MHz
     - at 108 MHz
   * - base, worst (``bank_half`` to the forward selects)
     - +1.135 ns
     - about +0.52 ns in the same layout
   * - issue loop with ECO 1 as a patch (revision B)
     - +0.467 ns
     - about -0.15 ns
   * - SRAM DOUT to capture register: wire, setup, macro lateness
     - 1.71 ns budget
     - 1.09 ns budget
   * - core reset recovery
     - +4.35 ns
     - about +3.7 ns

Registered oldest entry
~~~~~~~~~~~~~~~~~~~~~~~

In revision B the oldest entry's bank set and the limit flag are decoded from registers in the same cycle and
broadcast to 14 entries, which took 0.67 ns of the issue loop. In revision C both are flops of their own,
``oldest_banks`` and ``at_limit``, loaded at every edge from the window's next state (``entry_d[0]`` and the
next count), so the mask of each younger entry is one gate level on flops. They reset to the values of an empty
window (flag clear, bank set of symbol 0). The assertion ``oldest_copies`` checks from the second edge after
reset that they equal revision B's decoded values in every cycle.

The egress queue's last flags are a packed vector in revision C, so synthesis and the sign-off command's RTL reader
name each flag alike, and revision C's configuration has no ``[[retimed]]`` entry.

``fec_issue`` also counts, in simulation only, the edges at which a valid entry 0 is not picked
(``oldest_wait``), and the assertion ``oldest_wait_bound`` holds it to ``WAIT_BOUND``, 49 edges, derived from
``PASSED_LIMIT`` and ``IDLE_RUN`` = 9 as in Wait of the oldest entry. Every bench run of revision C checks it.

Layout at 9.259 ns
~~~~~~~~~~~~~~~~~~

The flow variant ``revc`` (``make revc``, ``flow/config_revc.mk``) differs from the base in these settings.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Revision C
   * - Pins
     - Every signal pin is copied, layer, shape and place, from revision A's routed DEF
       (``flow/pins_from_def.tcl``), since the base's pin script spaces pins between macro edges.
   * - SRAMs
     - The base's places. No timing report has called for a move.
   * - Issue window
     - No padding for a change after freeze. The window's part of the channel keeps the base's 55% density
       limit for routing alone (run revc-01).
   * - Capture registers
     - At each macro's DOUT edge, as in the base. DOUT wire and capture setup are held to 0.9 ns and reported
       at every stage (``flow/dout_report.tcl``).
   * - SRAM clocks
     - No macro clock pin later than its capture registers. A macro leaf that comes within 20 ps of its
       first capture register at a corner is fed one level up the tree (``flow/macro_clock.tcl``), and a macro may
       be early only by what the 0.6 ns skew limit leaves over the spread at the flops.
   * - Core reset
     - A planned buffer tree from the synchronizer ``u_rst_core``, built by location after global placement
       (``flow/reset_tree.tcl``): groups of at most eight loads by bisection, ``sg13g2_buf_4`` at the leaves,
       ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above, and a root buffer beside the synchronizer. About 3,340 loads
       sit four buffers deep, where timing repair had built chains of up to 22 buffers in the base. The tree's
       cells and nets are kept from repair. Recovery and removal are reported at every stage
       (``flow/reset_report.tcl``).

The chip balances the packet buffer's and packetizer's trees against revision A's insertion at the port registers
(1.81, 1.16 and 0.79 ns at the slow, typical and fast corners in revision A's timing views). Revision C's mean
arrival there is held within 0.1 ns of those figures, which the project's clock check measures. Where that cannot
be met, the integration notes give revision C's figures and the chip must re-balance.

Revision D1
-----------

Revision D carries revision C's function on a new base-layer stepping. It is laid out anew with a reserve of
spare cells, in revision C's outline, macro places and pins, and its sources are revision C's with
``eco/revd.patch``, which changes only the ``ID`` constant (``make revd-src``). Revision D1 is revision D with
ECO 3, made on revision D's routed layout on the metal and via masks alone, so every cell keeps its place and the
new logic is mapped onto spare cells. Its sources are revision D's with ``eco/eco3.patch`` (``make revd1-src``,
into ``build/revd1/src``), and its sign-off configuration is ``signoff/tonlesap_fec_revd1.toml``. The ``ID``
value of each revision is given in the interface specification (Register map, ID values).

Drop count clear (ECO 3)
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3 lets software clear ``DROP_COUNT`` by writing it, and sets ``ID`` to 0x5246_0201. It adds no flop and no
port, because it must fit the spare cells, and it changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Revision D1
   * - ``write_ok``
     - 1 for ``REG_DROP_COUNT``, as for ``REG_STATUS``. A ``DROP_COUNT`` write then raises ``accept``, and
       ``error_q`` loads 0.
   * - ``drop_count``
     - ``{15'd0, slice_dropped}`` when ``accept`` is high and ``cmd_reg`` is ``REG_DROP_COUNT``, else as in
       revision D (one more on ``slice_dropped`` below 0xFFFF, else held)
   * - ``ID_VALUE`` in ``fec_apb_regs``
     - 32'h5246_0201

The clear is therefore ``pending && cmd_write && cmd_reg == REG_DROP_COUNT``, and it takes effect at the ``clk``
edge that ends the cycle in which ``pending`` is high, the cycle in which the core decides the command. Counted
from the first ``clk`` edge after the request toggle flips, which starts cycle 1, ``cmd_valid`` is high in
cycle 3 and ``pending`` in cycle 4. ``ingress_hold`` keeps ``s_axis_tready`` low in cycle 4, but a TLAST taken
at the edge that starts it raises ``slice_dropped`` in cycle 4, so a drop and a clear can meet. The new count is
then 1, also from 0xFFFF.

Testbench of revision D1
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3's patch raises the testbench's ``ID`` value, turns the base's refused ``DROP_COUNT`` write in
``test=config_errors`` into an accepted one that leaves the count at 0, and adds ``tb/eco3_tests.svh``, which
runs at the end of ``test=config_errors``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What is seen
   * - ``ID``
     - 0x5246_0201
   * - counted drops
     - five and then three drops, each cleared by a write (of 0, of all ones) without ``apb_pslverr``, and a
       write at 0 leaves 0
   * - drop and clear in one cycle
     - With ingress idle, ``s_axis_tready`` is low only in the cycle of the decision, which the bench finds as
       cycle 4. Drops placed in cycles 3, 4 and 6 then leave 0, 1 and 1, with two earlier drops cleared each
       time. Cycle 5 cannot take a word, because ingress is held in cycle 4.
   * - saturation
     - 65,535 one-word slices with TLAST, one a cycle, and one more leave 0xFFFF, and a clear gives 0. After
       0xFFFF again, a clear with a drop in its cycle gives 1.
   * - clear with a slice in flight
     - clears decided while a slice of K = 40 is in ingress, in replay and in egress, each checked against the
       times of the slice's first and last words at both ports. Every slice comes out right and
       ``SLICE_COUNT`` counts it.
   * - clear during a solve
     - a clear while K = 5 solves, with solve busy still read after it and the schedule and ``SOLVE_INFO`` as
       without it

The drop, unlike the ``solve_done`` of the set-and-clear test, comes from the bench, which can put it on any
``clk`` edge. The bench starts the ``DROP_COUNT`` write from a ``pclk`` edge whose toggle is clear of the ``clk``
edges, as that test does, takes the first ``clk`` edge after the toggle, and queues a one-word slice with TLAST so
that the driver offers it two edges before the chosen cycle. No ``pclk`` stretch is needed. The bench numbers the
cycles from that first edge, checks that the decision came in cycle 4, and prints both numbers, for example
``drop in the cycle of the clear: slice dropped in core cycle 4, DROP_COUNT clear decided in core cycle 4,
DROP_COUNT 1``.

The two saturating runs of drops take about 131,000 cycles, 1.2 ms of simulated time. ``test=config_errors`` grows
from 3.2 ms to 4.6 ms of its 6 ms watchdog, and the twelve runs together from 24.0 ms to 25.4 ms. Saturation is
therefore checked at the ports, where the sign-off's netlist simulations repeat it, rather than by a proof on the
RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change (``make eco3-negative``)
     - Seen
   * - the clear loads 0 and loses the drop of its cycle
     - ``config_errors`` fails on the drop in the cycle of the clear
   * - ``DROP_COUNT`` write refused as in revision D
     - ``config_errors`` fails on ``apb_pslverr`` of the write to ``DROP_COUNT``

The function-level sign-off run of revision D1 (run eco3-func, ``--only lock,design,bench,coverage,mutants``) passes every
check, with 98.34% of lines and 96.70% of branches, and catches 29 of 30 mutants over all modules and 18 of 20
in control logic. The survivors are the three of revision B, and the draw picked no mutant in the ECO 3 logic,
so the changed copies above stand in for it.

Revision E, the compact derivative
----------------------------------

Revision E carries revision D1's function, ECO 3 included, in RTL, and is laid out anew at revision C's speed
grade (9.259 ns) in an outline of its own, smaller than that of revisions A to D1. Its sources are revision D's
with ``eco/eco3.patch`` and ``eco/reve.patch``, which sets ``ID`` to 0x5246_0300, the first value of its own
base-layer stepping, in the RTL and in the bench's two expected values (``make reve-src``, into
``build/reve/src``). Its constraints are revision C's. Its sign-off configuration is
``signoff/tonlesap_fec_reve.toml``, with revision C's limits and a die goal of at most 4,100,000 um2
(``signoff/tonlesap_fec_reve.limits.toml``). ``make reve`` synthesizes it and lays it out with revision D's
settings, revision A's macro arrangement and pin script, and spare cells placed by logic
(``flow/config_reve.mk``).

The floorplan was settled by the placement and global-route trials of run reve-01 before the outline was fixed.
Run reve-fp is revision E's floorplan check (``flow/check_floorplan_reve.py``, as ``make floorplan-reve`` runs
it) on the final DEF of ``make reve`` (05fa61c5). The sign-off figures of that layout (setup, hold, power and drop)
are recorded in run reve-02.

Outline
~~~~~~~

``flow/outline.py`` derives the outline from the synthesized netlist and writes the die and core for the flow
(``build/reve/pnr/floorplan.mk``). Standard cells without spares and the macros give a starting utilization of
60% of the core, and the die is 1.5:1. For each whole number of rows the script takes the die height with
revision A's margins (11.52 um at the west and east edges, 11.34 um at the north and south edges), sets the width
to 1.5 times that height on the site grid, and keeps the row count whose utilization lies nearest 60%. For
example, 427 rows give 60.31%, 428 rows 60.03% and 429 rows 59.76%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells (synthesized netlist of revision E, 33,302 cells, no spares)
     - 499,221 um2
   * - macros (the nine SRAMs of revision A)
     - 1,868,414 um2
   * - core area for 60%
     - (499,221 + 1,868,414) / 0.60 = 3,946,058 um2
   * - core
     - 2,437.92 x 1,617.84 um (428 rows of 5,079 sites, 3,944,164 um2), 60.03% starting utilization
   * - die
     - 2,460.96 x 1,640.52 um (4,037,254 um2, 1.5001:1)
   * - die goal
     - at most 4,100,000 um2, so 62,746 um2 are left

These are the figures of run reve-01, and run reve-fp finds the same die, core and utilization in the final DEF.
The die is 23% smaller than revision A's 5,252,253 um2. The script fails when the utilization is more than half a
percent off 60%, when the die is over the goal, or when the macros leave less room than the minimums below.

The macros keep revision A's arrangement, so the rest of the floorplan follows from the outline:

- Spine width: 2 x 685.49 + 784.48 + 2 x 80 = 2,315.46 um. The east strip is what is left of the core,
  2,437.92 - 2,315.46 = 122.46 um, against 468.5 um in revision A. The script asks for at least 100 um.
- Spine height: 2 x 385.37 + 400 = 1,170.74 um with the 400 um channel.
- South of the spine: 1,617.84 - 1,170.74 = 447.10 um. With ``u_peel`` (336.46 um) and two halos taken off,
  30.64 um of rows remain over ``u_peel``, room for the eight rows that the script asks for.
- South edge: 2,460.96 - 11.52 - 2,145.60 - 40 - 40 = 223.84 um between ``u_dense``'s halo and a halo's width
  from the east edge of the die, for the 102 south pins at 2 um or more (204 um).

Floorplan and densities
~~~~~~~~~~~~~~~~~~~~~~~

The arrangement is revision A's. The bank quad and the schedule pair lie north and south of one channel, the east
strip lies beyond the schedule pair, the solver's three memories lie along the south edge, and the solver band
fills the room between them and the spine. What changes is where the logic sits. A region's density is its placed
standard-cell area over the row area left after macros and halos. The limited parts of the channel keep revision
A's partial blockages, which bind at global placement only, so the check holds the final DEF to the same limits.

.. list-table::
   :header-rows: 1

   * - Region (run reve-fp)
     - Cells (um2)
     - Rows (um2)
     - Density
     - Limit
   * - issue window
     - 149,594
     - 323,221
     - 0.463
     - 0.55
   * - bank channel
     - 170,350
     - 448,049
     - 0.380
     - 0.45
   * - west channel mouth
     - 13,537
     - 51,106
     - 0.265
     - 0.30
   * - east channel mouth
     - 9,102
     - 33,211
     - 0.274
     - 0.30
   * - east strip
     - 56,897
     - 132,923
     - 0.428
     -
   * - south band
     - 251,381
     - 479,329
     - 0.524
     -
   * - south-east corner
     - 2,474
     - 68,709
     - 0.036
     -

With the spares, the placed cells come to 655,085 um2, a utilization of 0.640 with the macros (run reve-fp).

Revision A's pin script (``flow/pins.tcl``) places the pins at this outline's coordinates: ingress on the west
edge and egress on the east edge over the bank channel, the other 102 pins on the south edge east of ``u_dense``.
Every signal pin keeps revision A's edge, layer, shape and order along its edge (172 of 172, run reve-fp). The
coordinates are tabled in the integration notes.

Channel
~~~~~~~

The channel between the bank rows is 400 um, 80 um more than revision A's, and 400.9 um in the layout once the
macros sit on the row grid. Between the schedule macros it is 495.1 um (run reve-fp). In revisions C and D about
half of the issue window's cells, and egress, sat beside the window in the east strip, which is 468.5 um wide
there and 122.46 um here. In revision E they sit in the channel, and the extra 80 um give about 185,000 um2 of
rows along the spine (80 x 2,315.46 um).

The floorplan trial (run reve-01) showed what the narrow strip does when nothing holds that logic in the channel.
At revision A's settings the placer, which starts from the middle of the die in the lower macro row here, spread
issue and fetch cells from the channel down the east strip into the south band and the south-east corner. Global
routing then overflowed by 2,116 tracks on 1,316 edges, nearly all vertical and beside the lower schedule macro.
With the channel region of the next section (attempt r4) the issue logic stood 72% in the window and 20% west of
it, egress stood in the bank channel and fetch in the east strip beside the upper schedule macro, and global
routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Unit and attempt (run reve-01)
     - Issue window (um2)
     - Channel west of it (um2)
     - East strip (um2)
     - South band and corner (um2)
   * - ``u_issue``, trial
     - 64,950
     - 14,004
     - 19,260
     - 29,016
   * - ``u_issue``, r4
     - 91,872
     - 25,489
     - 9,408
     - 0
   * - ``u_egress``, trial
     - 191
     - 24,449
     - 0
     - 3,438
   * - ``u_egress``, r4
     - 0
     - 28,100
     - 0
     - 0

Solver memories
~~~~~~~~~~~~~~~

``u_peel``, ``u_rng`` and ``u_dense`` stay in one row along the south edge, mirrored so that their pins face
north, as in revision A. Every SRAM's pin edge then faces four free capture rows beyond its halo, and every DOUT
capture register can stay within 48 um of its pin, the halo included. Stacking two of them would shorten the row
but leave ``u_dense``'s capture registers far from its pins (design review, case C1). The band over ``u_peel`` is
30.64 um, eight rows, which holds its four capture rows. In the final layout the 542 capture registers lie at most
47.97 um from their pins (``u_rng``), those of ``u_dense`` at most 45.69 um and those of ``u_peel`` at most
45.75 um (run reve-fp).

Placement
~~~~~~~~~

Global placement keeps the channel's logic in a placement region (``flow/floorplan_reve.tcl``). Its members are the
cells of replay, ingress, egress and the bank and schedule wrappers (``CHANNEL_UNITS``), and the top-level cells
that connect mostly to them. A top-level cell joins the side that most of its neighbours are on, over up to four
rounds so that chains of glue follow, which took in 1,259 top-level cells in run reve-01. The region spans the
core's width from the top of ``u_sched1`` to the top of the core, and the east strip beside ``u_sched1`` down to
the bottom of its halo.

The region holds at global placement only. It is removed before the spare clusters, the clock tree and repair
(``flow/place_global_reve.tcl``), because their new cells belong to no group and would be kept out of it. Kept
through the clock tree (attempt r2 of run reve-01), it kept the tree's buffers out, and the skew rose to 1.37 ns.
Without the top-level cells (attempt r1), the glue between the lanes and ingress stayed in the south, and the
placed slack fell to -5.4 ns.

The target density of global placement is 0.80, not 0.60. The channel's partial blockages cap each bin at its
share of the target density, so at 0.60 the issue window's bins took cells only to 0.55 x 0.60 = 0.33, the bank
channel's to 0.27 and the mouths' to 0.18, and the channel held about 60,000 um2 less than its logic (run
reve-01). At 0.80 the caps are 0.44, 0.36 and 0.24, under the limits. There is no routing corridor, because a hard
blockage beside the lower schedule macro tripled the trial's overflow (6,531 tracks, attempt t2).

Clocking
~~~~~~~~

The placer leaves a clock gate where its enable logic is, since it does not weigh the gated clock's fanout. In the
trial the engine's gate stood in the south band, about 1,300 um from its 1,537 registers in the channel, and with
the spares in, the tree came out at 2.54 to 2.81 ns, over the 2.7 ns limit and later than revision A's, which root
buffers cannot mend (attempt p0 of run reve-01). ``flow/clock_gates.tcl`` therefore moves every clock gate to the
median of its loads' places before the tree, and detailed placement makes it legal.

The tree builder's skew bound is 0.3 ns, where revision A's is 0.2 ns. At 0.2 ns, with the gates beside their
loads, the builder padded the ungated branches to the gated ones, and in run reve-01 the SRAM leaf step found no
net with room one level up and stopped. The step now hands such a leaf to a sibling net with room within 400 um, or
leaves it where it is with a warning (run reve-03). On revision E's placement a 0.2 ns bound fills no such net, but
the tree misses the 2.7 ns insertion limit (2.817 ns at slow), so the bound stays 0.3 ns. At 0.3 ns the tree was
1.71 to 1.96 ns (attempt c10 of run reve-01), earlier than revision A's, so buffers at the root can set the
balance. The own clock check's limit stays 0.6 ns, with revision C's SRAM bounds.

As in revision D, buffers in front of the ``clk`` root bring the mean clock arrival at the registers, at the
clock-tree stage on estimated wires at the slow corner, to a target. The target is chosen so that the port
registers' extracted mean lies as near revision A's as the three corners allow. It comes from revision E's own
first extracted trees, in two passes. Run reve-p1 had no balance, and run reve-p2a had three root buffers, which
added 0.371 ns at the stage.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival (ns)
     - Revision A
     - reve-p1
     - reve-p2a
     - Added per stage ns
   * - clock-tree stage, slow, estimated wires
     -
     - 1.544
     - 1.544 + 0.371
     -
   * - port registers, slow, extracted
     - 1.829
     - 1.382
     - 1.787
     - 1.092
   * - port registers, typ, extracted
     - 1.150
     - 0.904
     - 1.154
     - 0.674
   * - port registers, fast, extracted
     - 0.772
     - 0.642
     - 0.810
     - 0.453

With x ns added at the stage, the slow corner is 0.447 - 1.092 x ns early and the fast corner 0.453 x - 0.130 ns
late. The two are equal at x = 0.374 ns, where each is 0.039 ns off and typ is 0.006 ns late, so the target is
1.544 + 0.374 = 1.918 ns. A first target of 1.950 ns, from the design review's buffer delays, stopped at 1.969 ns and
left the port registers 0.032, 0.050 and 0.068 ns late at slow, typ and fast (run reve-p2c).

Whole ``sg13g2_buf_4`` buffers, about 0.12 ns each, go in while the mean stays at or below the target
(``flow/clock_balance_fine.tcl``). A fine last step then tries the last buffer as ``sg13g2_buf_1``, ``_2``,
``_8`` or ``_16``, one more buffer of one of those cells, and each pair of the two, and keeps the choice that
brings the mean nearest the target, if any does. Its steps are a few hundredths of a nanosecond. The clock figures
of the final layout are recorded in run reve-02.

Spare cells
~~~~~~~~~~~

Revision E has revision D's cluster contents, 16 cells and two ties, with the flop on the ``clk`` tree, the core
reset tree and a scan chain. The clusters are placed by logic rather than on a grid, after global placement
(``flow/spares_logic.tcl`` with ``flow/spare_points.py``). The macros' places cut the core into four regions: the
spine (the channel between the bank and schedule rows), the east strip beside the schedule pair, the south band
over the solver memories as far as ``u_dense``'s halo, and the south-east corner east of it. Spares are 2% of the
placed cells in clusters of 16, which gives 50 clusters. They are shared out among the regions by placed
standard-cell area, largest remainder first, and a region with cells gets at least one. Inside each region the
clusters go to the centres of an area-weighted k-means of its cells, started by k-means++ from a fixed seed so that
a rerun gives the same points. A centre that falls in a macro or halo moves to the nearest point 12 um outside it.
The macros cut the rows into pieces, so each of the cluster's two lines of cells takes the piece at its height that
lies nearest the point.

.. list-table::
   :header-rows: 1

   * - Region (run reve-fp)
     - Placed cells (um2)
     - Share of 50
     - Clusters
   * - spine
     - 338,632
     - 26.31
     - 25
   * - east strip
     - 55,778
     - 4.33
     - 5
   * - south band
     - 247,165
     - 19.20
     - 19
   * - south-east corner
     - 2,079
     - 0.16
     - 1

The spine gives one cluster to the south-east corner, which has cells but less than one share. The 900 spare
cells are 2.11% of the 42,587 standard cells, fill, decap and antenna cells aside. From a register the nearest
cluster centre is at most 117 um away at the 95th percentile, against a limit of 150 um, and at most 463 um, for a
capture register of ``u_peel`` (run reve-fp).

Checks
~~~~~~

``make floorplan-reve`` holds the final DEF to all of this: the outline and starting utilization, the macro rows
and halos, the capture rows and the 48 um rule, revision A's pin edges, layers, shapes and order, the channel's
densities, scan, and the spare clusters' contents, ties, share by region and reach. ``make
floorplan-reve-negative`` runs it on a copy with a capture register of ``u_rng`` moved 16 rows (60.48 um) north and
a spare cell moved into ``u_rng``'s halo, and requires it to fail on both.

Revision E1
-----------

Revision E1 is revision E with ECO 4, made on revision E's routed layout on the metal and via masks ``Metal1`` to
``Metal4`` and ``Via1`` to ``Via3`` only. Every cell keeps its place, and every base layer and every layer from
``Via4`` up is held. Its sources are revision E's with ``eco/eco4.patch`` (``make reve1-src``, into
``build/reve1/src``), its sign-off configuration is ``signoff/tonlesap_fec_reve1.toml``, and it is built in
``build/reve1``. ``ID`` reads 0x5246_0301.

Drop cause (ECO 4)
~~~~~~~~~~~~~~~~~~

``DROP_COUNT`` counts a truncated slice (TLAST before word K-1) and a run-on one (word K-1 without TLAST) alike.
The two point at different faults upstream, and operators need to tell them apart, so ECO 4 records the cause in
``STATUS[7]`` (early TLAST seen) and ``STATUS[8]`` (late TLAST seen). The software view is in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Revision E1
   * - ``slice_late``, new output of ``fec_ingress``
     - a flop that loads ``dropping`` at every edge, 0 on ``rst_n``. In the cycle of the ``slice_dropped`` pulse
       it holds the dropping state of the accept cycle, 1 for a late drop and 0 for an early one.
   * - ``early_tlast_seen``
     - 0 on ``rst_n``. Then 1 on ``slice_dropped`` with ``slice_late`` low, else 0 when ``accept`` is high,
       ``cmd_reg`` is ``REG_STATUS`` and ``cmd_wdata[7]`` is 1, else held.
   * - ``late_tlast_seen``
     - the same with ``slice_late`` high and ``cmd_wdata[8]``
   * - ``STATUS`` read data
     - ``{23'd0, late_tlast_seen, early_tlast_seen, inactive_overflow, ...}``
   * - ``ID_VALUE`` in ``fec_apb_regs``
     - 32'h5246_0301

Both flags are in ``fec_core_regs`` on the ungated ``clk`` and are written like ``inactive_overflow``. A flag is
set in the cycle in which ``DROP_COUNT`` counts the drop, also when the count is saturated at 0xFFFF, and a late
drop is counted when its TLAST arrives. A set wins over a clear decided in the same cycle, as for bit 6. Bits 7 and
8 of a ``STATUS`` write each clear their own flag alone, and the write is accepted in any state. A ``DROP_COUNT``
write leaves both flags, and ``presetn`` alone keeps them.

The layout maps this onto 22 spare cells of revision E: 3 flops, 1 ``sg13g2_buf_4`` and 18 gates. The flop of
``slice_late``, the cause flop, sits beside ingress and the two flags beside the core registers. A spare ``buf_4``
beside ingress drives the cause net, the one new net that crosses the lower macro row to the core registers
(2,164 um routed). Spare gates make the set and clear terms, the ``STATUS`` write decode, the OR into read data
bits 7 and 8 at ``rdata_q``, and bit 0 of ``ID``, as revision D1 did for 0x5246_0201. Run record reve1-01 gives the list.

Metal-only step
~~~~~~~~~~~~~~~

The step may rip up and reroute the ``Metal1`` to ``Metal4`` wiring of any other signal net that stands in the way.
Nets with wiring on a held layer and clock nets are never ripped up. They are listed from revision E's DEF before
mapping (3,926 nets with held-layer wiring and 974 clock nets), and a spare is skipped only where one of them
covers one of its pins, which skips 74 spares. A net that is never ripped up and takes a new pin is joined at the
nearest pin that its wiring reaches. Routing then runs in rounds of cut and route. Each round rips up the fixed
neighbours that the router ran into, and a join whose faults remain moves to its next nearest anchor pin.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Target
     - Check
   * - Only ``Metal1`` to ``Metal4`` and ``Via1`` to ``Via3`` differ from revision E's GDS
     - ``make reve1-masks``, with ``make reve1-masks-negative``
   * - Every spare used, the cause net's driver aside, lies within 250 um of every pin of each net that the
       change creates, and of the nearest pin that each existing net it joins had in revision E (for a net that
       is never ripped up, of the pin where the new wiring joins it)
     - ``make eco-reach``, with ``make eco-reach-negative``
   * - Every new net is at most 1.5 times the shortest rectilinear path around the macros' ``Metal1`` to
       ``Metal4`` blockages plus 20 um, and every rerouted neighbour at most 1.2 times its length in revision E
       plus 20 um
     - ``make eco-lengths``
   * - Setup and hold slack at least 0 at 9.259 ns
     - revision E1's sign-off
   * - Clock tree and port-register means as in revision E
     - the project's clock check

An existing net is measured to its nearest pin because the length bound already covers the new wire on it. A
net that spans the lower macro row is then tapped at its near end. ``net5249``, the buffered copy of
``slice_dropped``, runs from ``rebuffer5249`` north of the row to ``u_regs`` south of it, and the dropping net
``_1521_`` also feeds ``u_regs``. Both have held-layer wiring and are never ripped up, so the two set gates join
``net5249`` at ``u_regs._1165_`` and ``u_regs._1121_`` (56 and 136 um away) and the cause flop joins ``_1521_`` at
``u_ingress.closing`` (47 um). The rule as first planned measured every pin of such a net, 943, 988 and 434 um,
which no spare position could meet. ``make reve1`` records each join pin in its changes file, and ``make
eco-reach`` passes all 22 spares. Its negative run fails on a small layout with one spare too far from a created
net, one too far from every earlier pin of an existing net, one joined too far away on a net that is never ripped
up, and one such join with no pin recorded.

Testbench of revision E1
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 4's patch raises the testbench's ``ID`` values and adds ``tb/eco4_tests.svh``, which runs at the end of
``test=apb_reset``. The drops and ``STATUS`` writes are placed as in the tests of revision D1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What is seen
   * - ``ID``
     - 0x5246_0301
   * - each cause alone
     - an early and a late drop each set their own bit alone, which a good slice then leaves
   * - writes that leave both bits
     - a ``STATUS`` write of 0, one of every other bit, and a ``REPAIR`` write with bits 7 and 8 set
   * - clears
     - bit 7 alone (twice), bit 8 alone, both together, and a write of all ones
   * - set and clear in one cycle
     - Each cause is placed one cycle before, in and after the cycle in which a clear of its own bit is decided,
       which leaves the bit at 0, 1 and 1, and in the cycle of a clear of the other bit. A late slice has its words
       0 to K-1 taken first, so that only its TLAST word is placed.
   * - clear with a slice in flight, clear during a solve
     - a clear in mid-slice at K = 40 with the stream going on, and a clear while K = 5 solves with the solve and
       ``SOLVE_INFO`` unchanged
   * - saturation
     - with ``DROP_COUNT`` at 0xFFFF each cause still sets its bit, and a ``DROP_COUNT`` write leaves both
   * - a drop in the cycle of a ``DROP_COUNT`` write
     - An early and a late drop are each placed in the cycle in which a ``DROP_COUNT`` write is decided, with
       their own bit clear and the other set. ``DROP_COUNT`` reads 1, the drop's bit is set and the other bit is
       unchanged. The run stops unless the write's decision and the drop's count fell in the same cycle.
   * - resets
     - ``presetn`` alone keeps both bits, and ``rst_n`` alone clears them, with a ``STATUS`` read in the first cycle
       after it
   * - a clear in the first cycle after ``presetn``
     - With both bits set, a ``STATUS`` write of bit 7, of bit 8 and of both, started in the first ``pclk`` cycle
       after ``presetn`` rises, ends with ``apb_pslverr``. No command reaches the core (``s_axis_tready`` stays high
       on the idle ingress until the crossing is up), and both bits stay set. The same write once the crossing is
       up clears the bits it names.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change (``make eco4-negative``)
     - Seen
   * - bits 7 and 8 swapped
     - ``apb_reset`` fails with ``early TLAST drop alone: STATUS ..., late and early TLAST bits 01 expected``
   * - a clear of bit 7 that wins over its set
     - ``apb_reset`` fails with ``the set must win over the clear of bit 7``
   * - a clear of bit 8 that wins over its set
     - ``apb_reset`` fails with ``the set must win over the clear of bit 8``
   * - a drop in the cycle of a ``DROP_COUNT`` write sets neither bit
     - ``apb_reset`` fails with ``the drop in the cycle of a DROP_COUNT write must set bit``

The function-level sign-off run of revision E1 with these tests (run reve1-func2, ``--only
lock,design,bench,coverage,mutants``) passes 16 of 16 bench runs, with 98.35% of lines and 96.73% of branches, and
catches 29 of 30 mutants over all modules and 17 of 20 in control logic. Control mutant 102 holds bit 2 of
``fetch_return`` at 0 in the branch at line 1030 of ``fec_solver.sv``. The sign-off command proved it equivalent in
revision E's run, and its proof timed out on revision E1, so the command counts it as a survivor; ECO 4 does not
touch the solver. ``make reve1-proofs`` decides it with the project's mutant proofs on revision E1's copy: every
output and every register other than ``fetch_return`` is equal in both copies, and ``fetch_return`` is equal
wherever it can still be read (the column-fetch states, and ``S_WAIT`` or ``S_ROW_STREAM`` returning into them),
because every way into a column fetch writes it in both copies. PDR proves the pair equal, and the claim is
inductive. The negative run, which also claims that no column fetch is ever reached, fails at frame 32. The claim
names the state codes as numbers, so a reordered ``state_t`` needs a new claim.

Revision F, the power recovery
------------------------------

Revision F carries revision E1's function, ECO 4 included, in RTL, with wider and finer clock gating, and is laid
out anew in revision E's die, rows, macro places, pins, supply grid and channel region, so that it drops into
revision E's slot in the chip floorplan. Its sources are revision E1's with ``eco/revf.patch`` (``make revf-src``,
into ``build/revf/src``), which adds the gates and their enables and sets ``ID`` to 0x5246_0400, the first value of
its own base-layer stepping, in the RTL and in the bench's expected values. The bench is the locked one with
ECO 4's tests. Its sign-off configuration is ``signoff/tonlesap_fec_revf.toml``, which includes the locked limits of
``signoff/tonlesap_fec_revf.limits.toml``: revision E's, with a goal ``power_mw`` of at most 15.0. ``make revf``
synthesizes it and lays it out in ``build/revf``. Every port behaves as revision E1's, cycle for cycle, ``ID``
aside, so the slice interval stays 2,308 cycles.

Revision E's sign-off power at the workload is 21.52 mW at the typical corner, and 92% of it is clock: 6.06 mW in
the tree and 13.78 mW at the registers' clock pins (run reve-power-01). Revision F stops the clock where registers
hold.

Power plan
~~~~~~~~~~

Before the RTL changed, ``make revf-power-plan`` ran the workload on revision E1's RTL with a monitor that counts,
for every candidate group of registers, the ``clk`` edges on which any of them changes. The forecast credits a group
with 4.36 uW a flop at its clock pin and 1.3 uW a flop for the tree below its gate, in proportion to the edges that
it no longer takes, and charges 3.5 uW for each gate (review F3). The edges that a group changes on are a lower
bound on the edges that its gate passes, so the forecast is a lower bound too:

===============================  =====  ============  ==============  ==============================
Group                            Flops  Change share  Clocked before  Saving mW
===============================  =====  ============  ==============  ==============================
Egress                           300    0.0019        1.000           1.695
``u_replay`` outside the engine  252    0.0590        1.000           1.342
``u_regs``                       204    0.1463        1.000           0.986
Ingress                          186    0.0054        1.000           1.047
Bank capture                     256    0.0489        1.000           1.378
Schedule, table, peel, dense     288    0.2892        1.000           1.159
``u_tuple``                      496    0.1137        0.938           2.314
Solver row generation            77     0.0042        0.938           0.407
Solver peeling and inactivation  150    0.4562        0.938           0.409
Solver elimination               501    0.0740        0.938           2.450
Solver, live in every phase      344    0.7958        0.938           none, stays on the solver gate
===============================  =====  ============  ==============  ==============================

The forecast is 21.52 - 13.19 + 0.04 = 8.37 mW. No group is under 8 flops or changes on more than 70% of edges, so
every one is gated. No register changes only in the inactivation states, so inactivation shares the peeling gate.
The RTL splits the solver finer than these phases, by the states in which each register is written, and gates the
tuple generator by block. The crossing's synchronizers, the reset synchronizers and the 50 spare flops stay on
``clk``.

Clock gates
~~~~~~~~~~~

Every gate is the project's ``fec_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on its test enable, so the
RTL, the netlist and the sign-off's logic checks see the same clocks, and scan shift opens every gate. Every enable
includes the domain's synchronized reset (the unit's ``rst_n``, which is ``core_rst_n``), so each gate is open while
that reset is asserted: the simulator starts the reset synchronizers low and never lowers them, so a register takes
its reset value only at a clock edge (review F1). Revision E1's solver and engine gates get the same term. Each
enable comes from registers or shallow logic in the ``clk`` domain, and a command from the APB side enters only
through the crossing's synchronized ``cmd_valid``. The solver's and the tuple generator's gates take ``clk`` with
the solver gate's enable ANDed into their own, so that no register sits two gates below ``clk``, which would lengthen
the tree. The capture gates open on the edge after a read, since an SRAM's ``DOUT`` changes only on an edge with
``MEN`` high and ``WEN`` low; a register ``read_q`` on ``clk`` holds that condition for each port. ``u_replay``'s two
new gates compare their registers with the values that they would load, so they do not rest on how the neighbouring
units drive their inputs.

Next to each gate the RTL asserts that it is open while its reset is asserted and closed in its idle state. The
table below is generated from the gate table of ``make revf-gate-check``:

.. include:: revf_gates.rst

Function unchanged
~~~~~~~~~~~~~~~~~~

A gate is safe when its enable is high on every edge on which revision E1's logic would change a register behind
it. Four checks stand for that:

- ``make revf-gate-check`` finds every gate and its registers in revision F's RTL, and runs the twelve runs of the
  locked bench with revision E1's design beside revision F's, driven from the same ports. At every edge on which a
  gate is closed, revision E1's registers must take the values that revision F's hold, the registers behind the
  gates must agree in lockstep from power-on, and the RTL's assertions are active. Revision E1's copy gets the reset
  term on its own two gates, as revision F has: without it ``u_replay.u_issue.oldest_banks`` keeps the simulator's
  start value in revision E1, where silicon and revision F give it its reset value.
- ``make revf-equiv`` proves revision F's RTL equivalent to revision E1's unit by unit at the unit's ports, with
  ``ID`` forced equal and ``scan_en`` low: every output and register is equal on every cycle. An SRAM is its
  ``DOUT`` register, loaded from one free value shared by both copies on an edge with ``MEN`` high and ``WEN`` low,
  as the kit's model behaves (review F2). Three exceptions are intended and stated as claims: ``u_regs``'s
  ``solver_clk_en`` equals revision E1's OR ``!rst_n``, ``u_solver`` and ``u_tuple`` are clocked while ``rst_n``
  is low, and a wrapper issues no read in reset (a lemma on the top). Revision E1's copy has its engine gate open in
  reset here too. Revision F's engine then shifts the lane registers without a reset (``result_ex``,
  ``result_wb``) during reset, where revision E1's hold, and against revision E1 as written that unit is not
  proved at its ports.
- ``make revf-gate-check-negative`` drops one enable term from a capture gate and one from ``u_regs``, and the reset
  term of ``u_regs``; ``make revf-equiv-negative`` drops a capture gate's read term, a ``u_regs`` term, one of
  ``u_replay``'s compare terms and the reset term of ``solver_clk_en``. Each copy must fail.
- ``make revf-gate-activity`` takes each surviving mutant of the sign-off that only holds an enable high, applies it
  to a copy and requires a gate-activity assertion to fail in one bench run. ``make revf-proofs`` decides the other
  survivors with the project's proof scripts.

Clock tree
~~~~~~~~~~

The tree builder puts an H-tree of its own below each gate, five levels for 63 registers, and delays the rest of the
tree to match. With revision E's settings the clock-stage tree came out 0.6 to 1.0 ns later than revision E's (runs
revf-t3 and revf-x2), with the port registers 0.3 to 1.0 ns later than revision A's. ``flow/gate_trees.tcl`` builds
the tree below every gate before the tree step, with the fewest levels that the fanout limit of 8 allows: leaf
groups of up to 8 loads within 120 um, a second level where a gate has more than 8 groups, and a driver beside the
gate where it would drive more than two buffers, since the gate's own output is weak. A gate stands at the mean of
the buffers that it drives, which stand at the means of their groups, and not at the median of its loads, which
``flow/clock_gates.tcl`` gives revision E's two gates. The builder then makes the
trees of ``clk`` and ``pclk`` above the gates from ``sg13g2_buf_8``, ``sg13g2_buf_16``, ``sg13g2_inv_8`` and
``sg13g2_inv_16`` only; its default mix put ``sg13g2_inv_4`` stages of 0.17 to 0.27 ns at the top of the tree.

A capture register is a gate and one or two buffers below the tap of its SRAM's clock pin, which left each SRAM
clocked 0.25 to 0.33 ns before its capture registers (run revf-x12), more than the skew limit leaves over the spread
at the flops. ``flow/sram_clock_delay.tcl`` puts a buffer in front of an SRAM's clock pin, one at a time, until the
SRAM is clocked at most 0.10 ns before its first capture register at every corner on the stage's estimate. A buffer
that would leave the SRAM less than 0.03 ns before that register at some corner is taken out, and a shorter one
tried: an SRAM clocked after its capture registers would lose its read data at the fast corner.

The balance with revision A starts from revision E's target, 1.918 ns on the stage estimate. On the first layout of
revision F's final netlist (run revf-rec1) the port registers' extracted means were 0.078, 0.091 and 0.092 ns later
than revision A's at slow, typ and fast. With revision E's figures of 1.092, 0.674 and 0.453 ns a stage nanosecond,
0.110 ns less leaves the worst corner nearest revision A, so the second pass takes 1.808 ns, and its port
registers came out 0.004 ns early and 0.038 and 0.053 ns late (run revf-rec). An earlier pass at 1.930 ns, on the
netlist before ``u_replay``'s enables changed (run revf-p2), took 52 detailed-routing iterations and missed setup
by 0.23 ns. ``make revf-tree-report`` reports the tree above the gates at the clock-tree stage, which runs on every
edge.

Global routing keeps a reserve of 0.10 on ``Metal4`` to ``TopMetal1`` instead of revision E's 0.15: the east strip
below ``u_sched0`` overflowed by 2 tracks on two gcell edges (run revf-x12).

Checks
~~~~~~

Revision F's own checks are revision E's, scan through every chain, the four-state check, the clock check and the
floorplan check, with revision F's own: ``floorplan-revf`` holds die, rows, macro places, pins and supply grid to
revision E's final DEF and reports the starting utilization in that outline, and ``make signoff`` runs checks (a) to
(c) above. The clock check lists port logic that reaches a clock gate's enable, with the arrival at the gate's
clock pin, and leaves it out of the port registers' mean.

Revision G, the smaller symbol banks
------------------------------------

Every bank port's row is ``{2'b00, slot, symbol[8:2]}``: two slots of 128 rows, from the lanes' write-back and
reads, ingress and egress alike. Rows 256 to 1,023 of the four 1024x32 banks are never addressed. Revision G carries
revision F's function, clock gates included, with each bank on the kit's two-port 256x32 macro, and is laid out
anew in a smaller outline at 9.259 ns. It is a base-layer stepping with ``ID`` 0x5246_0500. Its sources are revision
F's with ``eco/revg.patch`` (``make revg-src``, into ``build/revg/src``), which changes the bank wrapper, the ``ID``
constant and the bench's expected ``ID``. The bench is the locked one with ECO 4's tests, on the kit's model of the
new macro. Its sign-off configuration is ``signoff/tonlesap_fec_revg.toml``, which includes the locked limits of
``signoff/tonlesap_fec_revg.limits.toml``: revision F's, with the die at most 3,100,000 um2 and the sign-off power
at most 7.8 mW. ``make revg`` synthesizes it and lays it out in ``build/revg``. Every port behaves as revision F's,
cycle for cycle, ``ID`` aside, so the slice interval stays 2,308 cycles.

Memories
~~~~~~~~

==============================  ======================================  ======================================
\                               ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``
==============================  ======================================  ======================================
Size                            685.49 x 385.37 um (264,167 um2)        702.83 x 136.97 um (96,267 um2)
Clock to ``DOUT``, slow corner  7.41 to 7.55 ns                         5.25 to 5.39 ns
Signal pins                     lower edge                              lower edge
==============================  ======================================  ======================================

The schedule pair, ``u_peel``, the table and the dense core stay as they are: the schedule pair holds over 6,000 of
its 6,144 op slots at some K, ``u_peel`` is addressed over all 1,024 words, and the table and dense core are used
whole. The nine macros come to 1,196,811 um2, 671,603 um2 less than revision F's.

The wrapper keeps its name, its 10-bit row ports, revision F's pin ties, capture registers and capture gates, and
drives the macro's 8-bit address from the row's lower bits. It asserts that both upper bits are 0 on a port whose
``MEN`` is high. A bank's ``DOUT`` arrives about 2.1 ns earlier than the 1024-row macro's, so it leaves 9.259 -
0.30 - 5.66 = 3.30 ns at the slow corner with the 5% derate, against the 0.9 ns that wire and capture setup need.

Outline
~~~~~~~

``flow/outline_revg.py`` starts from 60% starting utilization and adds rows of the 1.5:1 outline until every macro
row of the chosen arrangement fits the core's width and the stack of macros, halos, channel and a solver band of at
least 24 rows fits its height, and stops with an error when that takes the die over 3,100,000 um2. With revision G's
netlist (506,212 um2 of cells, 1,196,811 um2 of macros) the first outline already fits arrangement A:

==============================  =========================================
Die                             2,092.32 x 1,394.82 um, 2,918,410 um2
Core                            2,069.28 x 1,372.14 um, 363 rows of 4,311 sites
Starting utilization            59.98%
Widest macro row                2,065.60 um (``u_peel``, the schedule pair, 40 um apart)
Macros, halos and channel       1,216.74 um of height, leaving a solver band of 155.40 um
South pin segment               380.32 um, for 102 pins at 2 um
==============================  =========================================

``make outline-revg-negative`` runs the script with the macros of a row 120 um apart and with a 600 um channel, and
it must fail on both arrangements.

Floorplan
~~~~~~~~~

A row holds at most two of the wide macros (banks 703 um, schedule, table and dense core 784 um), and ``u_peel``
(417 um) fits as a third only beside two banks, so revision A's spine of two banks and a schedule macro per row does
not fit. Rows share space instead. North to south:

- ``u_bank0`` and ``u_bank1`` on the north edge, facing south onto the replay channel;
- the channel, 400 um between the bank rows, with ingress at its west end and egress at its east end;
- ``u_peel`` at the west end, then ``u_bank2`` and ``u_bank3`` facing north onto the channel; ``u_peel`` hangs
  199 um below the banks, its pins facing the solver band;
- the schedule pair back to back under the lower banks, 7.56 um from them, east of ``u_peel``, facing south;
- the solver band with the fetch, the solver and the tuple generator;
- the table (``u_rng``) and the dense core along the south edge facing north, with the south pins east of them.

The gap between the east and west bank columns stands over the gap between the two schedule macros, so that the
solver band's nets reach the channel through one straight passage as well as past ``u_peel``. The fetch reads the
schedule pair from the band and reaches the issue window across the bank row and the schedule pair, about 500 um,
registered at both ends. Global placement holds ``u_replay``, ingress, egress and the bank wrappers in the channel,
but not the fetch and ``u_replay``'s schedule access (its registers, gate and muxes), which talk to the schedule
pair and the solver. Ingress is held within 200 um of the west edge, beside its pins, and egress east of the middle
of ``u_bank3``; the regions leave 20 um strips along the west and east edges for the port buffers, which the placer
adds in no group. Held in mid-channel, ingress's input wires took 0.40 mW against revision F's 0.08 mW (run
revg-rec1). The west and east pins lie inside the bank rows' halos. The issue window is the channel from the west
edge to the middle of ``u_bank2``, where the issue logic gathers at the fetch's end, placed at a density of at most
55%, and the south-east corner by the south pins at 60%, since global routing overflowed at its edge when it was
full (run revg-p3).

A second arrangement, B, swaps the schedule pair with the table and dense core: the table and dense core back to
back under the lower banks, facing south, and the schedule pair along the south edge facing north. It needs a
larger outline (2,965,760 um2 at 59.0%), since ``u_peel`` hangs below the thinner row into the band. Both were placed
and routed globally with revision G's netlist (runs revg-fpA7 and revg-fpB5, in the run record):

=======================================  ===============  ===============
Trial                                    A                B
=======================================  ===============  ===============
Die                                      2,918,410 um2    2,965,760 um2
Global route overflow                    0                0
Worst edge usage                         103%             96%
Placed setup, slow, ideal clocks         +0.954 ns        +0.733 ns
Setup after global route, slow           +0.955 ns        +0.816 ns
Hold after global route, fast            +0.150 ns        +0.087 ns
Wire length at global route              4.709 m          4.670 m
Issue window density                     0.237            0.230
=======================================  ===============  ===============

Arrangement A is taken: it fits the smaller outline, its timing is better, and the fetch sits under the schedule
pins. B's wire is 0.8% shorter, and in B the flow left four of ``u_peel``'s capture registers unfixed, up to 239 um
from their pins.

Spares and routing
~~~~~~~~~~~~~~~~~~

The 50 spare clusters are placed by logic after global placement (``flow/spare_points_revg.py``): the channel, the
solver band and the south-east corner each get a share by the cell area placed there (25, 20 and 5), and the
clusters go to the area-weighted centres of each region's cells, clear of the macros, their halos and the capture
rows. Each cluster is fixed on legal sites when it is made, so legalization, repair and the clock tree leave it,
and the floorplan check judges the shares and places on the final DEF. Global routing keeps a reserve of 0.15 on
``Metal4`` to ``TopMetal1``.

Clocking
~~~~~~~~

Revision F's gate trees and tree settings apply. The SRAM leaf step, which feeds a macro within 0.02 ns of its first
capture register one level higher up the tree, runs ahead of the SRAM clock delay step here: run after it, it
stopped on a bank whose two ports share a leaf where only one of them had a delay buffer. The delay step puts
buffers in front of all 13 SRAM clock pins until each is at most 0.10 ns before its first capture register. A buffer
stays only if it leaves the SRAM a margin before that register at every corner. The banks need no margin for their
``DOUT``, which has 2.4 ns to spare, and keep the leaf step's 0.02 ns. The other ports were to keep 0.06 ns, but with
it ``u_dense`` and ``u_sched1`` got no buffer, and were 0.267 and 0.284 ns early at the slow corner against the
bound of 0.267 ns (run revg-rec1), so they take revision F's 0.03 ns.

The balance with revision A starts from revision F's target of 1.808 ns on the stage estimate. On revision G's first
layout (run revg-rec1) the port registers' extracted means were 0.047 ns early, 0.001 and 0.024 ns late at slow, typ
and fast. With revision E's figures of 1.092, 0.674 and 0.453 ns a stage nanosecond, 0.015 ns more leaves the worst
corners nearest revision A, so the second pass takes 1.823 ns.

Function unchanged
~~~~~~~~~~~~~~~~~~

Four checks, each with a copy that must fail, stand for the claim that revision G behaves as revision F does
(``eco/revg/checks.mk``, output in ``build/revg-checks``):

- ``make revg-row-proof`` proves on revision F's RTL, and again on revision G's, that the row's two upper bits are 0
  at every port of every bank in every cycle in which that port's ``MEN`` is high, with no bound. The claim is
  written on the wrappers' own ports, so the top's wiring is covered. The model keeps ``u_replay`` and its units,
  the reset synchronizers, the clock gates, the wrappers and the top; every other unit and every macro is a black
  box with free outputs, and every clock may tick or not on each step, so the model allows more than the design
  does. ``scan_en`` is low, both resets are low at the first edge, and registers without a reset start anywhere.
  The same model must reach an enabled bank port, so the proof is not vacuous. The negative copy loads bit 8 of
  the ingress row from the symbol number.
- ``make revg-wrapper-check`` simulates revision F's wrapper on the kit's 1024x32 model, addressed with
  ``{2'b00, row}``, beside revision G's on the 256x32 model, with random traffic on both ports over rows 0 to 255,
  one cycle in eight reading and writing one row on the two ports, and compares both ports' read data cycle for
  cycle with each other and with the last word written. Eight seeds of 200,000 cycles pass with no mismatch. A read
  of a row never written is skipped, and two writes of one row in one cycle are not issued, since the macro leaves
  that row undefined. The negative copy addresses port A with ``{1'b0, a_addr[6:0]}``.
- ``make revg-patch-files`` shows that ``eco/revg.patch`` changes only the wrapper and the ``ID`` lines and that
  ``build/revg/src`` equals ``build/revf/src`` but for them; a patch that also edits ``fec_lanes.sv`` fails it. No
  caller changed, so ``u_replay`` needs no proof against revision F.
- ``make revg-gate-check``, ``revg-gate-check-negative``, ``revg-gate-activity`` and ``revg-proofs`` run revision
  F's gate check, gate-activity check and proofs on revision G's copy: 12 of 12 runs and 43 gates, the three
  gate-activity mutants caught, and revision F's four proofs with their negatives. The sign-off's bench passes 16
  of 16 items, with coverage and mutants at revision F's figures.

The row proof is close to structural, since the RTL builds the rows with the two zero bits, and the negative's
counterexample is found in the loose model and not shown reachable in the whole design. The wrapper check is
simulation of the kit's behavioral models over the traffic drawn.

Checks
~~~~~~

Revision G's own checks are revision F's (scan through every chain, the four-state check, the clock check with the
macro bounds and the balance with revision A) with ``floorplan-revg``, which holds die, core, macros, pins, capture
registers, the issue window's density and the spare clusters to the plan on the final DEF, and its negative, the
outline script's negative, and the function checks above, all in ``make signoff``.

Revisions A1 and G1, ECO 5
--------------------------

ECO 5 mends two faults of the frozen RTL, which every revision from A to G carries. It is made on the routed
layouts of revision A, which still ships without the later changes, and of revision G, the latest. The levels in
between are not laid out again. The patch is ``eco/eco5.patch`` on revision A's sources and
``eco/eco5_revg.patch`` on revision G's (``make reva1-src``, ``make revg1-src``), and neither changes ``ID``.

Slices sent
~~~~~~~~~~~

``SLICE_COUNT`` counts ``slice_sent``, which the top now takes from the egress port itself: ``m_axis_tvalid``,
``m_axis_tready`` and ``m_axis_tlast`` high at a ``clk`` edge. The egress unit's ``send_done``, which frees the
slot once the slice's last word is back from the bank and may still wait in the eight-word queue, goes to the
replay engine alone. In revision G1 the core registers' clock gate opens on the same event, since ``slice_sent`` is
in its enable.

Resets across the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizers that bring a reset port into the other clock's domain (``u_rst_core_pclk`` for ``rst_n``,
``u_rst_apb_clk`` for ``presetn``) pass the port through a falling-edge flop and then a rising-edge flop, both
when it falls and when it rises (``fec_reset_sync`` with ``OTHER_DOMAIN``). The far end of the crossing is then
cleared right after a rising edge of its own clock, so the registers that it feeds in the other reset domain (the
APB slave's ``state``, ``pready_q``, ``pslverr_q`` and ``prdata_q`` under ``rst_n``, the core's ``pending`` under
``presetn``) never sample it while it changes. The ports' own synchronizers still assert at once.

The far end's clear must also come before its toggle synchronizer can show what the same reset did to the toggle at
the near end. ``rst_n`` returns the acknowledge toggle to 0 at once, and a waiting access must not take that as an
answer. The first stage samples the port half a period earlier than the toggle synchronizer's first flop samples the
toggle, so the order holds whenever the port reaches the first stage less than half a period (minus the flops' setup
and hold window) after the toggle's change reaches its synchronizer. In revision G1 every path from the reset ports
is held to 9.259 ns, below half a ``pclk`` period, so this holds for ``rst_n`` by the constraints, with 0.74 ns left
for the window. In revision A1 the bound is 9.876 ns, so there it rests on the layout, which
``make eco5-reset-paths`` checks. For ``presetn`` the command pulse is cleared with the clk end, so a request taken at the
edge at which the clear arrives ends right after that edge, and the core, which samples the pulse one edge later,
never sees it. That needs the port less than one and a half ``clk`` periods (13.89 ns in G1, 14.81 ns in A1) behind
the toggle, which the constraints give in both. The crossing model checks both orders (Protocol models, Command
crossing).

At the APB port, an access that waits for the core when ``rst_n`` falls now ends with ``apb_pslverr`` at the second
or third rising ``pclk`` edge rather than the first, and an answer that the core sent before the reset can still
end it without an error. The interface specification gives the edges.

Changes on the layouts
~~~~~~~~~~~~~~~~~~~~~~

``make reva1`` and ``make revg1`` run ``flow/eco/eco5.tcl`` on the routed databases of revisions A and G with their
sign-off parasitics (``flow/eco/eco5.mk``), in the way of ECO 1 and ECO 2 (ECO steps on the routed database).

* One ``sg13g2_and3_1`` beside the slice counter takes the three port signals inside their buffers, and the core
  registers' loads of ``u_egress.send_done`` move to it: two pins in revision A, three in revision G with the clock
  gate's enable.
* In each synchronizer into the other domain, the first flop's D moves from its tie cell to the port's reset net,
  both flops' asynchronous clears move to that tie cell, an ``sg13g2_inv_2`` beside the first flop gives it the
  falling edge, and both flops take the names that synthesis gives registers with no reset.
* The changed nets are repaired and routed incrementally, and no cell of the start database moves.

The sign-off configurations (``signoff/tonlesap_fec_reva1.toml``, ``signoff/tonlesap_fec_revg1.toml``) include
the locked limits of revisions A and G, and their ``[frozen]`` tables keep ports, pins, pin order, outline,
placement and clock tree of the start, except the four synchronizer flops and their inverters.

Checks
~~~~~~

* The bench copy runs the held-egress test at the end of ``test=small_blocks``, since the twelve runs are taken:
  K = 17, NR of 1, 4, 8, 9, 16 and 64, one slice each, ``m_axis_tready`` held low until ``m_axis_tvalid`` has
  been high for 200 cycles, then one transfer at a time, 50 cycles apart, with ``SLICE_COUNT`` and ``STATUS`` read
  before the first and after each. With only the test on revisions A and G it fails six times, one for each NR.
* In ``test=reset_crossing``, an access may now end without ``apb_pslverr`` up to two and a half ``pclk`` periods
  after the core reset falls, as the interface specification allows, rather than one.
* ``make reset-crossing LEVEL=reva1`` (and ``revg1``) reads the synthesized netlist and fails on any register that
  a reset port clears asynchronously and that feeds, through logic alone and on the same clock, a register that
  the port does not clear (``signoff/scripts/reset_crossing.py``). ``make reset-crossing-negative`` runs it on the
  syntheses of revisions A and G, where it must fail on ``u_cdc.c_valid_q`` feeding ``u_regs.pending`` and on
  ``p_busy`` or ``p_ack_seen`` feeding the APB slave (115 and 246 pairs).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Use
   * - ``clk``
     - ``clk``
     - 9.876 ns
     - 50 ns
     - core
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - 50 ns
     - APB, asynchronous to ``clk``

In mode ``func`` both clocks run at speed and ``scan_en`` is 0. In mode ``shift`` both run at 20 MHz, ``scan_en`` is
1 and the eight chains shift (chains 0 to 6 on ``clk``, chain 7 on ``pclk``). The clock gates open when ``scan_en``
is 1. Setup uncertainty is 0.30 ns on ``clk`` and 0.60 ns on ``pclk``, hold uncertainty 50 ps, with 5% derates early
and late on cells and nets.

Each reset has its own synchronizer in each domain, and the synchronizer flops are not scanned. In the port's own
domain it asserts at once and releases after two edges. Into the other domain it passes a falling-edge and a
rising-edge flop both ways (revisions A1 and G1; revisions A to G assert at once there too). The behaviour of each reset, its minimum length and the schedule rebuild after
a core reset alone are given in the interface specification.

Port budgets count from the mean clock arrival at the registers, because the core tree is balanced with the packet
buffer and packetizer trees. The core clock's insertion delay is at most 2.7 ns and its skew at most 0.6 ns over every
sink, macro clock pins included.

.. include:: plan/floorplan.rst

.. include:: plan/eco.rst

.. include:: plan/bench.rst

.. include:: plan/signoff.rst
