Checks of our own
-----------------

The sign-off command judges most of the design. Short scripts in ``signoff/scripts/`` cover what it does not: the
scan chains, unknown control outputs after reset, the RTL's scan outputs, the clock tree targets, and the cells
that an ECO step moved. Each prints one verdict line and exits non-zero on a miss or when it cannot run. They are
make targets of ``signoff/scripts/ownchecks.mk``.

Each check runs on one layout level, given as ``LEVEL`` (``base``, ``eco1``, ``eco2``, ``revc``, ``revd``,
``revd1``, ``reve`` or ``reve1``), and writes into ``build/ownchecks/LEVEL``. A level sets every input below: the final DEF in
``build/LEVEL/final``, the RTL of its ``design.json`` (``design.json`` for the base, the patched copy in
``build/LEVEL/src`` for the other levels), and the parasitics of its whole sign-off run in
``build/signoff/LEVEL/parasitics`` (``CLOCK_PARASITICS``). Without a level the checks read the placed design and
write into ``build/ownchecks``. ``make signoff`` runs every check on every level. Each ECO level also gets
``moved-cells`` and the equivalence proof of its final netlist against its patched RTL (``make equiv-eco1``,
``make equiv-eco2``), and revisions C, D, D1 and E get their floorplan check (``floorplan-LEVEL``). Revision E1
gets the mask comparison against revision E and the length check of its new and rerouted nets, each with its
negative run; its reach check is run on its own, since it fails on three pairs (revision notes).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Input (make variable, default)
     - Checks
   * - ``scan-sim``
     - ``SCAN_DEF``, ``build/pnr/placed.def``, or a netlist as ``SCAN_NETLIST``
     - every chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]`` in exactly its length, and the flops
       that an ECO step added are on their chains
   * - ``xcheck``
     - the RTL of ``OWNCHECKS_DESIGN``, ``design.json``
     - the control outputs are never unknown after reset, idle and during an APB read
   * - ``scan-out``
     - the RTL and bench of ``OWNCHECKS_DESIGN``, ``design.json``
     - ``scan_out`` is 0 at every edge of both clocks in every run of the bench; ``make scan-out-negative`` shows it
       failing on the RTL with ``scan_out`` tied to ``8'h01``
   * - ``clock-check``
     - ``CLOCK_DEF``, ``build/pnr/placed.def``; ``CLOCK_SPEF`` as ``corner=file``; ``CLOCK_CORNERS``, ``slow fast``
     - insertion delay, skew, and skew between each SRAM and its capture registers
   * - ``moved-cells``
     - ``LEVEL`` (``eco1`` or ``eco2``), whose sign-off configuration names the start layout; ``MOVED_DEF``
     - cells of the start layout moved or removed, and the SRAMs

Scan shift
~~~~~~~~~~

``scan_sim.py`` writes a Verilog netlist of the DEF with OpenROAD and traces each chain backwards from its
``scan_out`` port through buffers and inverters to ``scan_in``. It counts the scan flops and the inversions on the
way, and it fails when a scan flop is on no chain or on two, when a chain passes any other cell, or when a flop of
chains 0 to 6 is not clocked from ``clk`` (``pclk`` for chain 7). It then simulates the netlist in Icarus in mode
``shift``: both resets, then ``scan_en`` = 1 and both clocks at 50 ns, with ``pclk`` 10 ns behind ``clk``. Each
chain shifts its own pseudo-random sequence, and every one of 256 bits must appear at ``scan_out`` exactly its
chain's length of edges after it went in, with the traced polarity. Unknown bits count as misses.

The flops that an ECO step adds are named with the chains they may join, as ``--expect NAMES CHAINS COUNT``
(``SCAN_EXPECT_eco1`` and ``SCAN_EXPECT_eco2`` in the make part). Exactly ``COUNT`` flops must match the name
pattern, and each must be on one of the chains. ECO 1 adds the three flops of ``u_replay.u_issue.oldest_passed`` to
chain 3, and ECO 2 adds ``u_regs.inactive_overflow`` to one of chains 0 to 6. The eco2 level checks both, since it
is built on eco1. The check prints each of these flops with its chain and its position from ``scan_in``.

The cell models are built at run time by Yosys from the kit's typical Liberty, and the clock gate, whose function
Liberty does not give, has a model of ours (``scan_clock_gate.v``). We do not use the kit's own Verilog cell models
here, because in a zero-delay run their primitives race behind the clock buffers and lose bits. The SRAMs are the
kit's models with ``FUNCTIONAL`` defined. A run takes about 40 s.

The simulation has no delays, so it shows connection and order but not shift timing, which the shift mode of
sign-off times. The chain lengths come from the netlist alone and are not compared with the flow's log. Capture
mode is not simulated.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

``xcheck.py`` runs the RTL in the four-state simulator with the kit's SRAM and clock-gate models. Its command line
is kept in ``tools/ownchecks.mk``. The testbench (``xcheck_tb.sv``) starts from an unknown state, asserts both
resets for 100 ns (the specification's minimum is 80 ns) and releases them, with the tables not loaded. The inputs
stay idle for 400 ``clk`` cycles, with ``m_axis_tready`` at 1, then the master reads ``STATUS`` and the run goes
on for another 100 cycles. From the first edge in reset, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast``
are sampled on every falling edge of ``clk``, and ``apb_pready`` and ``apb_pslverr`` on every falling edge of
``pclk``. None may be X or Z. The ``STATUS`` read must end within 16 ``pclk`` cycles with known read data. A failed
assertion anywhere in the RTL also fails the check, since the simulator then exits non-zero.

This is one start state and one reset sequence without traffic. RTL simulation is optimistic where an unknown
condition selects a branch, so an unknown that a netlist would show can stay hidden here.

Scan outputs of the RTL
~~~~~~~~~~~~~~~~~~~~~~~

Before the chains are stitched, ``scan_out`` is constant 0 (interface specification, Ports). The bench cannot
hold it there, because the sign-off command also runs the bench on the stitched netlist, whose ``scan_out[i]``
carries the last flop of chain ``i``. ``scan_out.py`` therefore builds the level's RTL and bench in Verilator, with
the options of the sign-off bench and the kit's SRAM and cell models, under a harness (``scan_out_harness.sv``)
that instantiates the bench and samples the design's ``scan_out`` at both edges of ``clk`` and of ``pclk`` and at
every change of the port, from the start of the run, in and out of reset. The bench's runs go four at a time,
each with the first clock's period added last as in the sign-off command's runs. A run passes when the
bench prints ``BENCH PASS`` and exits 0, and the harness counts edges of both clocks and no sample other than
``8'h00``. A failed bench run, a time-out, a run without the harness's count or a harness that does not build
fails the check.

``make scan-out-negative`` copies the base RTL and bench, ties ``scan_out`` to ``8'h01`` in the copy's top level,
and requires the check to fail with samples other than 0 in every run while the bench passes each run: the bench
alone does not see the fault. CI runs ``scan-out`` on the base RTL and its negative; ``make signoff`` runs
``scan-out`` on every level's RTL and the negative with the base.

What happens at ``scan_out`` after stitching is the scan shift check's (above) in mode ``shift``; in mode ``func``
no check of ours samples it.

Clock tree
~~~~~~~~~~

``clock_check.py`` runs ``clock_check.tcl`` in OpenROAD once for each corner (slow and fast, typical on request)
and mode (``func``, ``shift``). Each run reads the DEF, the corner's Liberty and the mode's SDC, and then the
corner's SPEF or, without one, wires estimated from the placement with the platform's layer resistance and
capacitance. When the root net of ``clk`` (the port's net, or the output of a lone port buffer) carries no
buffer, the tree is not built yet, the clocks stay ideal and the check fails with "no clock tree". Otherwise the
clocks are propagated and the late rising arrival (with the SDC's 5% derate) is read at every sink of ``clk``,
which means every flop and every SRAM clock pin, not the clock gates. Arrivals count from the clock edge at the
source, so they include the delay of the SDC's driving cell at the ``clk`` port.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Figure
     - Measured as
     - Limit
   * - insertion delay
     - latest arrival at any sink
     - 2.7 ns
   * - skew
     - latest minus earliest arrival over all sinks
     - 0.6 ns
   * - SRAM capture skew
     - arrival at the macro clock pin minus arrival at each register whose D is reached from that port's DOUT
       through buffers and inverters
     - 0.2 ns (macro clocked later)

A macro clocked earlier than its capture registers is fine. Sinks left on the port's own net after the tree is
built, an SRAM port without a capture register and a capture register outside the macro's wrapper are misses too.

Both ends of every skew are late arrivals, so the derate acts on each path alike and there is no early and late
pairing or common-path credit. ``pclk`` is not judged. On a level, the SPEF is that of the level's whole sign-off
run, so the figures follow the same extraction as the sign-off timing.

Moved cells
~~~~~~~~~~~

An ECO step may move at most 150 cells of the layout it starts from, and never an SRAM. ``moved_cells.py`` takes
the start layout and the limit from the step's sign-off configuration (``[frozen] start`` and the ``cells_moved``
goal) and compares the components of the two DEFs. Every component of the start, fill cells (``sg13g2_fill*``)
excepted, must still exist with the same origin and orientation. The others count as moved or removed, and their
sum must stay within the limit. A cell that kept its place but changed its master is listed as resized and does
not count. Any SRAM (``RM_IHPSG13_*``) moved or removed fails the check on its own. Added cells are counted and
printed. The names of the moved and removed cells go to ``moved_cells.txt`` in the level's folder. A component
that cannot be read, a count that differs from the section's header and a change of DEF units fail the check.

Seen to fail
~~~~~~~~~~~~

Each check was run once on a bad input, made outside the repository from the placed design, a routed level or
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Check
     - Bad input
     - Verdict
   * - ``scan-sim``
     - placed netlist with ``SCE`` of the first flop of chain 3 tied to 0
     - chain 3: 122 of 256 bits wrong, first at edge 712
   * - ``scan-sim``
     - placed netlist with the second flop of chain 5 fed from ``scan_in[5]``, so that the first is skipped
     - 1 scan flop on no chain
   * - ``scan-sim``
     - eco1 netlist with ``SCD`` of ``oldest_passed[0]`` moved to the net of ``oldest_passed[1]``, which then
       drops out of chain 3
     - 1 scan flop on no chain, ``oldest_passed[1]``
   * - ``scan-sim``
     - base netlist with the flops expected of eco1, and the eco1 netlist expected on chains 4 to 6
     - 0 flops match ``u_replay.u_issue.oldest_passed*``; ``oldest_passed[0]`` is on chain 3
   * - ``xcheck``
     - copy of ``fec_apb_regs`` without the reset of ``pready_q``
     - 210 unknown samples of ``apb_pready``
   * - ``xcheck``
     - eco2 copy of ``fec_core_regs`` without the reset of ``inactive_overflow``
     - ``STATUS`` read data ``000000X0``, 1 unknown sample
   * - ``scan-out``
     - copy of the base RTL with ``scan_out`` tied to ``8'h01`` (``make scan-out-negative``)
     - 12 of 12 runs with samples other than 0 (2,056,415 in the workload's run), each passing the bench
   * - ``clock-check``
     - placed design with a trial tree from OpenROAD's ``clock_tree_synthesis`` at stock settings
     - slow corner: insertion 3.582 ns, skew 1.059 ns, ``u_sched1`` clocked 0.790 ns after its capture register
   * - ``clock-check``
     - eco1 with ``CLOCK_PARASITICS`` naming a folder without SPEF
     - missing ``slow_1p08V_125C.spef``
   * - ``moved-cells``
     - eco1 DEF with ``u_bank0.u_macro`` shifted by 0.38 um
     - SRAM ``u_bank0.u_macro`` moved
   * - ``moved-cells``
     - eco1 DEF with 151 standard cells shifted by one site
     - 151 cells moved or removed, limit 150

Checks of the placed design in CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/ci/placed_checks.py`` reads the placed DEF in OpenROAD once for each mode and fails on a macro outside the
core, off the manufacturing grid or overlapping another, on a supply pin of any instance that is not on a supply
net, on any warning while the mode's SDC is read (a name that matches nothing), and on anything that
``check_setup`` reports (unconstrained endpoints, missing clocks, loops). It found the scan output buffers' 16
unconnected supply pins on its first run. A copy of the constraints with a false path from a port that does not
exist and without the egress output delays made it fail with ``port 'no_such_port' not found`` and 33
unconstrained endpoints. ``flow/check_floorplan.py`` then holds the placed design to the floorplan and scan targets.
