Design review
=============

The plan was reviewed against the requirements alone before any design work, and again when the command crossing
and the acceptance rules changed. Each finding below is a concrete case that fails on the plan as it stood, with the
fix that the specification now carries and the test or run that covers it. Figures in the first column come from the
review's own small models, not from this project's runs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - K = 5: ingress writes only ids 10 to 14, yet the schedule reads LDPC row 1 before any op writes it, so a COPY
       from it spreads the previous slice's data. K = 7 and 8 fail the same way.
     - high
     - The solver keeps a zero flag per symbol. An op from a zero source is dropped, the first op into a zero symbol
       is a COPY, and no op reads a symbol that nothing has written in the slice.
     - ``model/check_all_k.py`` rule check over every K; bench run ``small_blocks`` (two slices of different data back to
       back at K = 5, 7 and 8)
   * - O2
     - K = 256: the picker pairs op 3102 with the younger op 3120 (39 ^= 120); op 3108 (34 ^= 39) then issues and is
       forwarded the result of op 3120, so symbol 34 is wrong.
     - high
     - An entry is ready only when no older entry in the window reads or writes its destination or writes its
       source. Forwarding takes results only from older ops.
     - Murphi pipeline model (and its read-after-write-only variant, which must fail); bench run ``replay_hazards`` at the
       K values that ``model/find_cases.py`` selects; bench run ``workload``
   * - O3
     - Peeling as first planned needs 5,115 to 5,252 ops at K = 256 and 6,082 to 6,235 at K = 250, over the 6,144
       op slots of the schedule memories. The half rows alone cost about 1,600 XORs.
     - high
     - The op count is design work settled in the model over every K: the half rows are accumulated along the
       Gray-code order and the inactivation rule keeps the dense core small.
     - ``model/check_all_k.py`` op count for K = 4 to 256, run in CI
   * - O4
     - K = 256 solved with NR = 32, then NR = 64 written alone: egress sends ids 352 to 383, which no op wrote.
     - medium
     - The schedule always computes 64 repair symbols. NR only limits what egress sends.
     - bench run ``small_blocks`` (NR changed between blocks without a K write)
   * - O5
     - A pair reading banks 1, 2, 1, 0 writes bank 1 twice four edges later, while ingress writes bank 1 in the
       same edge: three accesses on two ports, and a word is lost.
     - medium
     - Ingress and egress take a port slot only where the accesses already due leave one free.
     - RTL assertion of at most two accesses per bank per edge; bench run ``workload`` with overlapped ingress and
       egress

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After an odd number of commands, ``presetn`` alone clears the request toggle, and the core sees a toggle and
       runs a command of reset values. A core reset alone replays the last command.
     - high
     - Both ends of the crossing are reset by either reset, each synchronized into the other domain, and no request
       is accepted until both sides are out of reset.
     - Murphi crossing model; bench runs ``reset_crossing`` (each reset alone and both together, at minimum length, at 60
       offsets across each command) and ``core_reset``; gate-level runs from random start states
   * - L2
     - K = 256 written at slice 200 of a K = 255 block: the solver rewrites the schedule being replayed.
     - high
     - K and J are written together and accepted only while the encoder is idle and the tables are loaded, else
       ``apb_pslverr``. ``s_axis_tready`` stays low until a schedule is valid.
     - bench run ``config_errors`` (a K and J write in mid-stream expects the error and an undisturbed
       stream)
   * - L3
     - A core reset at word 100 of a slice: every later slice is offset by 156 words and no solve restarts.
     - high
     - Ingress is framed by TLAST and drops a slice whose TLAST is misplaced. A core reset invalidates the schedule
       and the tables, and the specification gives the rebuild sequence.
     - bench run ``core_reset`` (core reset in mid-slice, then correct traffic; an access in the first cycle after
       the reset ends); bench runs ``stream`` and ``large_blocks`` (misplaced TLAST)
   * - L4
     - K = 256 with J = 0 gives a singular matrix. Neither abort fires, and dense elimination finds no pivot.
     - medium
     - The solver aborts on a dense column without a pivot. K is range-checked, and no solve starts before the
       whole table is loaded.
     - bench run ``solve_abort`` (a wrong J and a corrupted table each end with no valid schedule and the cause
       in STATUS)
   * - L5
     - The limits state neither the 2.7 ns insertion nor the 0.6 ns skew cap, allow 62,000 synthesized cells, state
       no ECO limits, and tie 3,400 cycles to 16 entries while the depth follows the cell count.
     - high
     - The limits are left as they are. The project's clock script measures insertion delay, skew (macro clock pins
       included) and macro-to-capture skew on the final layout and fails ``make signoff`` over the caps. The ECO
       configurations state the ECO limits. The slice interval is reported at each depth before a depth other than
       16 is adopted.
     - project clock script in ``make signoff`` (not yet written); ECO configurations (not yet written); synthesis
       cell count in the run records

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - K = 250 inactivates 42 to 44 columns and needs 6,257 to 6,421 ops under three inactivation rules.
     - high
     - As O3. The schedule memories are fixed by the requirements, so the op count is cut instead.
     - as O3
   * - B2
     - At 16 entries the pipeline issues 1.65 ops a cycle, and a K = 256 slice with ingress and egress takes 3,219 to
       3,404 cycles. At 12 entries it takes 3,365 to 3,582.
     - high
     - A pair shares a read of one word, the solver emits ops in a bank-balanced order, and the slice interval is
       reported at every depth.
     - cycle model ``model/replay_model.py``; ``FIGURE slice_cycles`` of bench run ``workload``
   * - B3
     - A 200 um spine with 40 um halos has 0.278 mm2 of rows for 15,000 cells needing 0.29 mm2, and the issue area
       between the schedule macros is at 145%.
     - high
     - The spine is 320 um wide, issue sits at the west end of the schedule channel, and egress with the rest of
       fetch takes the strip east of the schedule macros.
     - floorplan script's utilization by region; placement density map of the first placed run
   * - B4
     - Clock-to-DOUT with a 5% late derate is 7.87 ns. With 1.4 ns of wire and setup, 0.3 ns is left for skew while
       the tree may spread 0.6 ns.
     - medium
     - The derated figure is budgeted, DOUT goes straight into a capture register in the SRAM wrapper, and the
       macro-to-capture skew is held to 0.2 ns or the macro is clocked early.
     - placed and routed timing of every DOUT path; project clock script (not yet written)
   * - B5
     - At K = 256 the LT column lists need 1,066 entries and 296 inactive-column vectors 592 words, over the 1,024
       words of ``u_peel``.
     - medium
     - LDPC and half-row incidences are computed, not stored. The model checks the memory map word by word for every
       K.
     - ``model/check_all_k.py`` memory-map check; RTL assertions on the solver's addresses

Second review: acceptance, reset and repair count
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset asserts while the solver reads ``u_rng``. The macro's address and enable change inside its setup
       and hold window and can corrupt stored words, yet the tables still count as loaded, so a new solve can use
       damaged V0 or V1 words and give wrong repair symbols without an error.
     - high
     - A core reset clears the tables-loaded state. A K and J write is refused until all 256 words are loaded again.
     - bench run ``core_reset`` (after a core reset, a K and J write is refused until the tables are
       reloaded)
   * - R2
     - A second K and J write during a solve is accepted, because "idle" meant only "no slice in flight". A write
       accepted on the APB side can also meet a slice that starts while the command crosses.
     - high
     - Acceptance is decided in the clk domain, where idle also means no solve running. The core holds
       ``s_axis_tready`` low while it decides and returns the result with the acknowledge. Table writes follow the
       same rule.
     - bench run ``config_errors`` (K and J write during a solve and during a slice; table write during a
       solve); Murphi crossing model
   * - R3
     - NR is written while egress is in the middle of a slice, so TLAST is missed or a block has slices of different
       lengths. Read straight from pclk registers, NR can be sampled torn, and ``presetn`` alone resets it while the
       core streams.
     - medium
     - NR goes through the command crossing under the idle rule, and its active copy is held in the clk domain,
       untouched by ``presetn`` alone.
     - bench run ``small_blocks`` (NR between blocks); bench run ``apb_reset`` (APB reset alone in
       mid-traffic)

Later changes to the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Metal5 core straps, each joined to the Metal1 rails along its length, put a via stack through Metal2 to
       Metal4 every 75.6 um across the die. Global routing overflowed by 18,792 tracks, nearly all vertical.
     - high
     - The core grid is Metal1 rails and TopMetal1 straps every 75.6 um, with Metal5 only across the SRAMs' Metal4
       supply pins. Wider TopMetal1 pitches raised the drop, so the pitch stays.
     - run grt-01 and final-01 (zero overflow); the sign-off command's grid and IR checks
   * - P2
     - With 16 entries the issue window alone is 9,600 cells and the block 32,170, against the estimate of 31,000.
     - low
     - The window has 15 entries, which brings the block to 30,631 cells. The slice interval grows from 2,286 to
       2,297 cycles at K = 256, well inside 3,400.
     - runs syn-01 and syn-02; bench run ``workload`` (``FIGURE slice_cycles``)

Late changes
------------

The plan's section on ECO 1 and ECO 2 was reviewed against the design as built at the RTL freeze, in the same
way. Each case is covered in the revision that carries the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ECO 2's flop, placed in the south band, joins the nearest leaf, which is on the solver's gated clock. The
       abort sets it while that clock runs; the solver then idles, a write of 1 to clear finds no edge, and the
       next read still returns 1. ECO 1's counter could likewise land on an ungated leaf while its RTL clocks it
       from the engine clock, and a flop near the crossing could join chain 7 on ``pclk``.
     - high
     - A new flop joins the nearest leaf with fewer than 8 sinks of the clock that clocks it in the patched RTL
       (the engine clock for the counter, ``clk`` for the status bit), never a leaf of another root, and the
       nearest of chains 0 to 6.
     - ECO 2 bench: clear after the solver's clock has stopped, on the patched RTL and the eco2 netlist;
       equivalence of each step (sign-off and the equivalence tool); scan shift simulation of each step
   * - E2
     - ECO 1 changes every ready bit, which feeds the pair select, the close-up and about 750 registers of
       ``fec_issue``. Copying their fan-in cones from a new synthesis replaces about 8,000 placed and repaired
       cells while the moved-cell figure stays near zero, and the loop loses the slack that placement repair gave
       it.
     - high
     - The ready nets are found in the routed netlist by their function, and only the counter, its limit decode,
       the oldest entry's bank set and one masking gate per younger entry are inserted, then the changed nets are
       repaired by sizing and buffering alone. Removed cells count against the 150.
     - the eco1 step's ``[frozen]`` figures (cells added, removed, moved) and its record with the issue loop's
       slack before and after (``runs/eco-ready.rst``, ECO step records)
   * - E3
     - The base reports an overflow of the 600-word row store with the same result code as a need for more than
       64 inactivated columns. V0 all ones at K = 64 ends with that code and no inactive column, so a bit set from
       the result code alone reports an overflow that never happened.
     - medium
     - The bit is set only when the aborted solve ends with all 64 columns inactivated.
     - ECO 2 bench: a row-store overflow leaves the bit clear, an inactivation overflow sets it
   * - E4
     - At K = 256 the bench measured 2,296 cycles and the cycle model 2,299, so an exact comparison of revision B
       fails before the new rule ever acts.
     - medium
     - The model's egress follows the RTL's state machine (``send_done`` two cycles after the last return, not
       one), so both agree by construction. The bench compares the interval exactly with the model at K = 256, 10
       and 255, on the base and on revision B.
     - bench run ``workload`` on base and eco2 (``tests/cases/slice_cycles.hex``)
   * - E5
     - The window's bank needs record reads only, and a COPY reads only its source. With the counter at the limit
       and the oldest XOR 46 ^= 50 (bank 2, both ports) blocked by an ingress write, a younger pair of COPYs into
       bank 2 from bank 1 is not masked and issues, and its write-backs take both ports of bank 2 four edges later.
     - medium
     - The mask compares banks read or written on both sides. The destination bank of each entry is decoded from
       its registered destination id, which the entry already holds, rather than kept in a second register: the
       function is the same, the mask still uses registered state only, and the ECO adds no 60 flops to the
       engine clock's full leaves (P3).
     - RTL assertion ``oldest_banks_held`` in the patched issue window; Murphi model ``issue_wait``, whose
       variant with the mask on read banks alone must fail
   * - P3
     - The plan keeps a registered destination-bank vector in each of the 15 entries, which shifts with the
       close-up. In the routed base, 138 of the engine clock's 204 leaves are full, the rest have 103 free sink
       places in all, and the vector would add 60 flops and their shift multiplexers to the ECO.
     - low
     - Decoded from the entry's destination id bits (``dst_q[k][1:0]``), which are registered and shift with the
       entry already.
     - equivalence of the eco1 netlist with its patched RTL

The plan's section on revision C at 108 MHz was reviewed against revisions A and B as released, in the same way.
Rows S1 to S4 are the faults found in the plan; S5 and S6 were found while laying out revision C, and S7 and S8
while signing it off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The operator approves a limit of 6. The cycle model gives 2,305 cycles at K = 256, but the testbench
       compares with the limit-4 column (2,308), so revision C fails, and regenerating that column breaks revision
       B, which reads the same file. A limit of 8 wraps the 3-bit constant to 0 and masks every younger op on the
       oldest entry's banks from the first cycle.
     - high
     - Revision C is built at limit 4 and matches revision B cycle for cycle. Another limit is a later change
       with a counter sized for it, intervals from the model at that limit and its own review.
     - testbench on revision C (exact intervals at K = 256, 10, 255); equivalence of revision C with revision B
   * - S2
     - The pin script spaces the 35 ingress and egress pins between ``u_bank2``'s top and ``u_bank0``'s bottom,
       and the south pins from ``u_dense``'s east edge, so any macro move moves pins and revision C no longer fits
       revision A's slot.
     - medium
     - Revision C's pins are copied from revision A's final DEF whatever the macros do.
     - floorplan check of revision C against every pin of revision A's final DEF
   * - S3
     - At a 0.19 ns clock slew and 10 fF the bank's DOUT delay is 7.87 ns derated, which leaves 1.09 ns, while
       the base allows 1.0 ns of wire and setup plus 0.2 ns of macro lateness. A macro clocked 0.3 ns early
       against a spread of 0.305 ns gives 0.605 ns of skew.
     - medium
     - No macro later than its capture registers, wire and setup within 0.9 ns, early clocking only within what
       the 0.6 ns limit leaves over the spread.
     - clock report of every stage and the project's clock check of revision C; DOUT report of every stage
   * - S4
     - The chip balances its trees against revision A's insertion. A tree for revision C that is 0.31 ns later
       makes packet-buffer data change before revision C's mean clock, a hold case that revision C's own
       sign-off never sees, and the packetizer loses 0.31 ns of its 4.4 ns.
     - low
     - Revision C's mean arrival at the port registers is held within 0.1 ns of revision A's at each corner, or
       the integration notes give the new figures and require the chip to re-balance.
     - the project's clock check of revision C against revision A at three corners
   * - S5
     - Without the issue window's padding and density limit, a layout of revision B's sources at 9.259 ns
       overflowed global routing by 9 tracks in the window's part of the channel, and with a 65% limit there by
       23 tracks at the channel's east mouth.
     - medium
     - The window keeps the base's 55% density limit for routing alone, without the padding.
     - global-route check of every revision C layout
   * - S6
     - The registered oldest-entry copies reset to an empty window's values, but the simulator resets a flop
       of the gated engine clock only at an edge of ``rst_n``, so a run that starts with ``rst_n`` low can leave
       them unreset for a cycle.
     - low
     - ``oldest_copies`` is checked from the second edge after reset; the proofs start from reset.
     - assertion ``oldest_copies``; sequential proof of the issue window
   * - S7
     - The oldest entry's wait bound of 24 edges took one ingress or egress slot at most every other edge. After
       a dropped slice ingress starts again at word 0 and can take one bank at six edges in a row, so a run of
       edges with nothing issued can last 9 edges, not 4.
     - medium
     - The bound is re-derived with the two streams as the design has them: L (R + 1) + R = 49 edges with R = 9.
       Revision C asserts 49. The ECO 1 rule and its limit are unchanged.
     - Murphi model ``issue_wait`` with both streams (the exact longest wait, 37, fails at 36); assertion
       ``oldest_wait_bound``, which fails at a bound of 6
   * - S8
     - The set-and-clear test started both of its accesses from ``pclk`` edges, so with ``pclk`` above twice
       the core period some core cycles could not be reached. At 9.260 ns, the simulated 9.259 ns clock, the
       cycle of ``solve_done`` (3,974) was one of them, and ``solve_abort`` failed.
     - high
     - The testbench stretches one low phase of ``pclk`` between the two accesses by less than a ``pclk``
       period. Only the bench hunks of ECO 2's patch change.
     - ``make placement-reach`` (every cycle up to 5,000 at seven core periods and every seed's ``pclk``);
       ``make clear-wins-negative``

The plan's section on spare cells and a metal-only change, revisions D and D1, was checked against revision C as
released. Rows M1 to M4 are the faults found in it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Laying revision C out again with spares under its own name and ``ID`` (0x5246_0100) would give a chip
       built from release 1.1's revision C metal masks for ECO 3 that connect to spare cells its base layers
       lack, and nothing in the hand-off or in ``ID`` would tell the two layouts apart.
     - medium
     - The spared layout is a new stepping, revision D (``revd``, ``ID`` 0x5246_0200), and the metal change is
       revision D1 (``revd1``, 0x5246_0201). Revision C stays as released. The integration notes say that a change
       to revisions A, B or C needs every mask and that D1 applies to D alone.
     - revision C's final DEF rebuilt byte for byte; the bench's ``ID`` check in both patched copies; the
       floorplan check and views of revision D; records revd-01 and revd1-01
   * - M2
     - The ECO routing of revision B rebuilt every net with a moved pin from scratch. ECO 3 adds a load to
       ``slice_dropped``, which revision D routes on ``Metal5`` across the bank row, so rerouting it below
       ``Metal5`` would remove shapes of a held mask. The decode inputs carry the same risk.
     - medium
     - The wires of a touched net are kept. Wire is cut only where a pin leaves a net, back to the wiring that
       still joins two pins, and added only on ``Metal1`` to ``Metal4``, from the new pin to the nearest pin that
       the net's wiring reaches, in a router session in which every other shape is fixed. The step lists each
       touched net's held-layer wiring from revision D's DEF before it routes. The tie nets of the clusters used
       are the exception: their trunks run over the inputs that leave them, so they are routed afresh on
       ``Metal1`` to ``Metal4``, which none of them leaves.
     - ``[frozen]`` layers in revision D1's sign-off; ``make revd1-masks``; held-layer listing and layer table
       in revd1-01
   * - M3
     - A 250 um grid over the core has 77 points. Moving the points that fall in an SRAM or its halo to the
       nearest rows would put about 4% of the cells into spares and crowd the bank channel and the issue window,
       whose density limit is 55%.
     - low
     - Points in an SRAM or halo are dropped, not moved: 48 clusters, 2.1% of the cells.
     - ``make floorplan-revd`` (clusters per region, none in a halo, window density), which fails on a spare
       cell moved into a halo (``make floorplan-revd-negative``)
   * - M4
     - The plan asks for a clear while a solve and a slice are in flight, but a ``CONFIG`` write is accepted
       only while no slice is in flight, and ``s_axis_tready`` stays low until the solve ends, so the two never
       overlap.
     - low
     - Two cases: a clear during a solve, and a clear with a slice in ingress, in replay and in egress.
     - ECO 3's bench tests in ``test=config_errors`` (specification, Testbench of revision D1)

Rows C1 to C4 are the faults found in the plan of revision E, the compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``u_rng`` stacked over ``u_dense`` to save south edge, the 80 um between them is two halos with no
       rows, so ``u_dense`` (pins up) finds its first capture rows east of the stack: ``A_DOUT[0]`` gets its
       register about 855 um away, 148 fF against the pin's 64 fF limit, and 40 of its 64 DOUT pins lie more than
       358 um from their registers.
     - high
     - Every SRAM's pin edge faces four free capture rows beyond its halo, and every capture register stays
       within 48 um of its pin. The three solver memories therefore stay in one row along the south edge, pins
       up, and the outline must leave eight rows over ``u_peel``.
     - ``make floorplan-reve`` (capture rows and the 48 um rule at every SRAM), which fails on a capture
       register of ``u_rng`` moved 60.48 um (``make floorplan-reve-negative``)
   * - C2
     - At 60% and 1.5:1 the east strip shrinks from 468.5 um to 122 um, which the plan took to be enough because
       revision A's region table counts only egress there. In revisions C and D about half of the issue
       window's cells and egress sat in that strip. Without it they go to the south band, and their wires back to
       the channel overflow the gaps between the macros.
     - high
     - A 400 um channel, 80 um wider than revision A's, holds that logic. Region densities are read from a
       placement, not from the units planned for each region, and a placement and global-route trial comes
       before the outline is fixed.
     - floorplan trial, run reve-01; the route check of ``make reve``, which fails on any overflow at global
       routing
   * - C3
     - Revision D's balance target is revision A's extracted mean plus revision D's own offset between the stage
       estimate and extraction (1.829 + 0.094 = 1.923 ns). That offset differs from layout to layout by more
       than the 0.1 ns tolerance (0.210 ns in revision A): with revision A's, revision E would stop at 1.873 ns
       on the estimate and extract about 0.166 ns early at the slow corner.
     - medium
     - The target comes from revision E's own first extracted tree, in two passes, one without balance and one
       with three root buffers, which give the offset and what a stage nanosecond adds at each corner. A fine
       last step with smaller buffers brings the mean within a few hundredths of the target.
     - the project's clock check of revision E against revision A at the slow, typical and fast corners; runs
       reve-p1 and reve-p2a
   * - C4
     - Revisions C and D copy their pins from revision A's final DEF. On revision E's die, revision A's south
       pins would reach x = 2,761 um, beyond the east edge at 2,461 um, and ingress and egress, at y = 1,162 to
       1,465 um, would lie mostly beside the north bank row rather than the channel.
     - low
     - Revision E keeps revision A's edges, layers, shapes and order, and revision A's pin script places the
       pins at the new outline's coordinates. The integration notes give the pin table and say that revision E
       needs a slot of its own.
     - the pin check of ``make floorplan-reve`` (edge, layer, shape and order of the 172 signal pins against
       revision A's final DEF); the pin table of the integration notes

Rows R1 to R4 are the faults found in the plan of revision E1, ECO 4 on revision E's metal masks, and row R5 the
one found in that plan's reach rule once the step had run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The drop cause exists only at ingress, in the channel rows, and the flags are read at the core registers
       south of the lower macro row. Mapped like any other connection, the cause would cross the row with no plan
       for its length, load or slew.
     - high
     - The cause crosses on one new net, driven by a spare ``sg13g2_buf_4`` beside ingress through a gap between
       the macros. That net is planned on its own, and the run record gives its length, load and slew.
     - run record reve1-01; the slew, capacitance and timing checks of revision E1's sign-off
   * - R2
     - A net with wiring on a held layer, ripped up on ``Metal1`` to ``Metal4`` to make room, leaves its kept wire
       to be joined away from a pin, which the router cannot do. A clock net ripped up the same way would change
       revision E's clock tree.
     - medium
     - Nets with held-layer wiring and clock nets are never ripped up. They are listed from revision E's DEF
       before mapping, and a spare is skipped only where one of them blocks it.
     - run record reve1-01; the frozen layers and clock tree in revision E1's sign-off
   * - R3
     - ``Metal1`` to ``Metal4`` are blocked over the SRAMs and ``Metal5`` is held, so a net that crosses a macro
       row must go round the macros, and a neighbour rerouted out of its way can grow long.
     - medium
     - A new net is held to 1.5 times the shortest rectilinear path around the macros' ``Metal1`` to ``Metal4``
       blockages plus 20 um, and a rerouted neighbour to 1.2 times its length in revision E plus 20 um.
     - ``make eco-lengths``; run record reve1-01
   * - R4
     - The set-and-clear test of ECO 3 places only an early drop, so a clear of bit 8 that wins over its set
       could pass.
     - low
     - The ECO 4 tests place an early and a late drop in the cycle of a ``STATUS`` clear, each against a clear of
       its own bit and of the other bit. The negative run has three wrong versions.
     - ECO 4's bench tests in ``test=apb_reset`` (specification, Testbench of revision E1); ``make eco4-negative``
   * - R5
     - The reach rule measured a spare to every pin of every net it joins. ``net5249``, the copy of
       ``slice_dropped``, runs from ``rebuffer5249`` north of the lower macro row to ``u_regs`` south of it, and
       ``_1521_`` also feeds ``u_regs``. A set gate beside the core registers is then 943 and 988 um from the far
       end, and the cause flop beside ingress 434 um, although they join those nets 56, 136 and 47 um away. No
       place can meet the rule on a net that already spans the row, and the check that applied it was left out
       of the release run's own checks.
     - medium
     - Reach is measured to every pin of each net that the change creates, and to the nearest pin that each
       existing net had in revision E (for a net never ripped up, to the pin where the new wiring joins it). The
       length rule bounds the new wire on an existing net. A failing own check stays in the release run, with
       its miss listed in ``signoff/pending``.
     - ``make eco-reach`` among revision E1's own checks in ``make signoff``, with ``make eco-reach-negative``
       (in CI); run record reve1-02

Rows F1 to F3 are the faults found in the plan of revision F, the power recovery.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The simulator starts the reset synchronizers' outputs low and never lowers them, so a register takes its
       reset value only at a clock edge. With ``u_regs`` gated, no enable term rises during power-on reset,
       ``nr_q`` stays 0 and ``config_errors`` reads ``REPAIR`` as 0 where it expects 64. Assertions written with
       ``disable iff (!rst_n)`` miss it. About 840 flops have no reset at all, against the plan's claim that every
       register resets asynchronously.
     - medium
     - Every enable includes its domain's synchronized reset, so each gate is open during reset, revision E1's
       solver and engine gates included, with an assertion without ``disable iff`` that it is. The specification
       lists the registers without a reset (1,197 flops in the RTL).
     - the gate-open-in-reset assertions in every run of ``make revf-gate-check``; ``make
       revf-gate-check-negative`` (``u_regs`` without its reset term fails ``config_errors`` and the assertion);
       specification, Revision F, Clock gates
   * - F2
     - The 542 SRAM capture registers load ``DOUT`` on every edge in revision E1. The proofs read each macro as a
       black box, so ``DOUT`` is a free input, and a copy gated to load only after a read differs within two
       cycles: a counterexample that a proof with no answer does not cover.
     - medium
     - In the unit proofs an SRAM is its ``DOUT`` register, shared by both copies and loaded only with ``MEN``
       high and ``WEN`` low, as the kit's model behaves. A counterexample fails the check.
     - ``make revf-equiv`` and ``make revf-equiv-negative``; specification, Revision F, Function unchanged
   * - F3
     - The plan credited each gated flop with its whole share of the tree. Only the tree below each gate stops;
       the trunk, the root balance buffers and the branches to the gates keep running. The table forecast about
       12.4 mW where about 13.9 mW was to be expected, and it decides which groups are gated.
     - low
     - Only the tree below a gate is credited, 1.3 uW a flop at full rate; the gates are a fixed cost.
     - ``make revf-power-plan`` (specification, Revision F, Power plan) against revision F's breakdown in run
       record revf-power-01

Rows G1 to G4 are the faults found in the plan of revision G, the smaller symbol banks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first arrangement put the schedule pair and ``u_peel`` in one row: 2 x 784.48 + 416.64 + 2 x 80 =
       2,145.6 um against a core of about 2,064 um at 60% and 2,133 um at the 3.1 mm2 goal, and the table, dense core
       and ``u_peel`` are as wide. Four macro rows with their halos and a 400 um channel need about 1,489 um of
       height against 1,369 to 1,415 um. Revision E's outline script has the 1024x32 bank, the 4.1 mm2 limit and
       revision A's spine built in.
     - high
     - A row holds two wide macros, and ``u_peel`` only beside two banks; rows share space back to back, and the
       table and dense core share one row. Revision G's outline script checks every row's width and the stack's
       height against the core and the die goal before a trial.
     - ``flow/outline_revg.py`` and ``make outline-revg-negative``; the floorplan trials of arrangements A and B
       (run record revg-01); ``make floorplan-revg``
   * - G2
     - The plan dropped the banks' clock delay buffers because their ``DOUT`` is 2.1 ns earlier. A capture
       register behind its capture gate is clocked after its macro, over the early bound that the skew limit
       leaves, so eight bank ports would fail the own clock check.
     - medium
     - The delay step stays on all 13 SRAM ports. The banks' margin is derived from their ``DOUT`` budget (3.30
       ns against 0.9 ns), which needs none, so they keep the SRAM leaf step's 0.02 ns. The other ports were to keep
       0.06 ns, which left ``u_dense`` and ``u_sched1`` without a buffer and over the early bound (run
       revg-rec1); they take 0.03 ns.
     - the own clock check on revision G's extracted parasitics; the flow's ``DOUT`` report
   * - G3
     - The top-level check modelled each bank as one ``DOUT`` register shared by both copies, so bank address and
       data are never compared: a patch that drops the slot bit from the write-back row would pass. The plan also
       called every other unit revision F's text while planning row-width changes in the callers.
     - medium
     - The patch changes only the bank wrapper and the ``ID``; every other unit is revision F's text.
     - ``make revg-patch-files`` and its negative; ``make revg-row-proof`` on revision F's RTL and ``make
       revg-wrapper-check`` on the kit's models, each with its negative
   * - G4
     - The plan gave 0.79 mm2 of two-port macro holding 0.26 mm2 of used rows; the four 1024x32 banks are 1.06
       mm2, and 0.79 mm2 is the unused three quarters.
     - low
     - Figure corrected.
     - specification, Revision G, Memories

Rows E5-1 to E5-4 are the faults found in ECO 5's first form, in which each reset port entered the other domain
through two rising-edge flops and the command pulse belonged to the core reset alone. The crossing model, a
simulation of the crossing with skew on the reset nets, and the bench found them before any layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5-1
     - ``presetn`` clears the pclk end's request toggle at once. The clk end's toggle synchronizer can show that
       change one edge before the clk end's own clear arrives, and after an odd number of commands the clk end
       takes it as a request, whose pulse then reaches the core: the last command is repeated with the held
       payload (harness, from 0.25 ns of reset skew).
     - high
     - The command pulse is cleared with the clk end by either reset, so a request taken at the edge of the
       clear never reaches the core, and the first stage takes the falling edge.
     - crossing model (Protocol models, Command crossing); the skew sweep of run eco5-01
   * - E5-2
     - ``rst_n`` returns the acknowledge toggle to 0 at once. The pclk end's synchronizer can show that change one
       edge before the pclk end's own clear, and a waiting access takes the previous command's result without
       ``apb_pslverr``.
     - high
     - The first stage of each synchronizer into the other domain takes the falling edge, which gives half a period
       in hand; every path from the reset ports stays within the constraints' bound, and the layouts give under
       0.51 ns.
     - crossing model, variant 3; ``make eco5-reset-paths``
   * - E5-3
     - The pclk end now learns of ``rst_n`` at a clock edge, so an answer already on its way can end the access
       without ``apb_pslverr`` after the reset fell, which the bench's one-period bound refuses (``reset_crossing``,
       56.386 ns).
     - medium
     - The interface specification gives the edges at which such an access ends, and the bench copy of revisions
       A1 and G1 allows 2.5 ``pclk`` periods.
     - ``test=reset_crossing`` on revisions A1 and G1
   * - E5-4
     - With the falling-edge first stage the pclk end leaves reset one rising edge sooner after ``rst_n`` rises,
       so the bench's start-up read, whose setup phase ends at the fourth edge, is served rather than refused.
     - low
     - The bench copy reads at the third edge, which the pclk end still refuses.
     - ``test=core_reset`` on revisions A1 and G1
