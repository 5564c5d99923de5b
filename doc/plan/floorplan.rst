Floorplan
---------

The layout follows the data. The four symbol banks sit as a quad around the replay channel, with their pin edges
facing it, so that the lanes, crossbar and forwarding lie between all four pin rows. The schedule pair repeats that
arrangement east of the quad on the same channel, with the issue window between its pin rows. East of the schedule
pair a strip holds egress and the rest of fetch. The solver's three memories lie along the south edge with their
pins facing north, and the solver and tuple generator fill the band between them and the spine. APB, the crossing
and the reset synchronizers sit in the south-east corner, next to their pins.

Die size
~~~~~~~~

The outline was set at the RTL freeze from the frozen netlist: standard-cell area plus macro area at 46% of the
core, 1.5:1 wide on the die. It is now a fixed property of the block, which chip integration plans around, so
``flow/floorplan.py`` writes the frozen die and core for the flow (a make include, ``build/pnr/floorplan.mk``)
and refuses a netlist that no longer gives 46% on that core to within half a percent. The core sits 11.52 um
inside the die at the west and east edges (24 sites) and 11.34 um at the north and south edges (3 rows), so it
starts on the site and row grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells (synthesized netlist of the frozen RTL, 32,745 cells with buffers and ties)
     - 492,927 um2
   * - macros (nine SRAMs)
     - 1,868,414 um2
   * - core
     - 2,784.00 x 1,848.42 um (5.146 mm2), 45.89% starting utilization
   * - die
     - 2,807.04 x 1,871.10 um (5,252,252.544 um2, 1.500:1)

These are the figures of run final-02 (commit 64b1514). The script also fails when the macros no longer fit the
die (an east strip under 300 um, a south band under 150 um or under 300 um of south edge for the pins).

Macros
~~~~~~

The kit's SRAMs have every signal pin on Metal2 along the bottom edge of the macro (R0), and their supply pins
run upright on Metal4. A macro in the north row therefore stays R0 (pins down) and one south of the channel is
mirrored (MX, pins up). Halos are 40 um and neighbouring macros are 80 um apart, so their halos meet and the gaps
carry wires only.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - 2P 1024x32
     - 685.49 x 385.37
     - R0
     - 11.52, 1,474.20
   * - ``u_bank1``
     - 2P 1024x32
     - 685.49 x 385.37
     - R0
     - 777.12, 1,474.20
   * - ``u_sched0``
     - 1P 1024x64
     - 784.48 x 336.46
     - R0
     - 1,542.72, 1,519.56
   * - ``u_bank2``
     - 2P 1024x32
     - 685.49 x 385.37
     - MX
     - 11.52, 767.34
   * - ``u_bank3``
     - 2P 1024x32
     - 685.49 x 385.37
     - MX
     - 777.12, 767.34
   * - ``u_sched1``
     - 1P 1024x64
     - 784.48 x 336.46
     - MX
     - 1,542.72, 767.34
   * - ``u_peel``
     - 1P 1024x32
     - 416.64 x 336.46
     - MX
     - 11.52, 11.34
   * - ``u_rng``
     - 1P 256x64
     - 784.48 x 118.78
     - MX
     - 508.32, 11.34
   * - ``u_dense``
     - 1P 64x64
     - 784.48 x 64.36
     - MX
     - 1,372.80, 11.34

``flow/macros.tcl`` finds each macro under its wrapper's instance name and derives these positions from the core
and the macro sizes, so they follow a new die without edits. The arithmetic, with the real macro sizes:

- Spine width: 2 x 685.49 + 784.48 + 2 x 80 = 2,315.46 um. The east strip is what is left of the core,
  2,784.00 - 2,315.46 = 468.5 um (about 440 um in the first estimate).
- Spine height: 2 x 385.37 + 320 = 1,090.74 um. The bank channel keeps 240 um of rows between its halos. The
  macros sit on the row grid, which widens the channel to 321.5 um in the layout.
- The schedule macros are 48.91 um lower than the banks. They keep their outer edges flush with the banks', so
  their part of the channel is 320 + 2 x 48.91 = 417.8 um wide, with 337.8 um of rows. The issue window uses that room.
- South band: 1,848.42 - 1,090.74 - 336.46 - 2 x 40 = 341.2 um of rows between the bank row and ``u_peel``. The
  first estimate of 740 um south of the spine is 757.7 um here, macros included.
- South macro row: 416.64 + 784.48 + 784.48 + 2 x 80 = 2,145.6 um, which leaves 598 um of the south edge (halo taken off) east of
  ``u_dense`` for the APB corner and its pins.

The script also reports, for each region, the rows left after halos against the cells of the units planned there
(frozen netlist, run final-02):

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells (um2)
     - Rows (um2)
     - Density
   * - spine
     - replay, ingress, wrapper registers of banks and schedule
     - 269,711
     - 640,274
     - 0.42
   * - east strip
     - egress
     - 25,135
     - 792,122
     - 0.03
   * - south band
     - solver, tuple generator, core registers, solver memory wrappers
     - 179,317
     - 732,122
     - 0.24
   * - south-east corner
     - APB, crossing, reset synchronizers
     - 18,765
     - 405,524
     - 0.05

Fetch sits inside ``u_replay`` and is counted in the spine, though most of it is placed in the east strip.

Issue window
~~~~~~~~~~~~

The part of the channel between the schedule macros (784.48 x 335.76 um) carries a partial placement blockage of
55%, and every cell of ``u_replay.u_issue`` keeps a free site on each side in detailed placement, so that ECO 1
finds room next to the issue loop without moving its neighbours. ``fec_issue`` has 8,877 cells and about 0.140 mm2,
more than the 6,000 first estimated, while the window holds 0.145 mm2 at 55%. In the placement 3,633 of its cells lie in
the window (a cell density of 0.34 there), and the rest are placed in the east strip beside it. Over 50 um bins,
those that hold mostly issue cells have a mean cell density of 0.42, against 0.49 for the other occupied bins.

The detailed placer treats a partial blockage as a full one and moved every cell out of the window, which left the
issue loop at -10.1 ns, and the placement check then counts every cell in the window as off its rows. The blockage
has done its work once global placement is over, so the flow removes it before detailed placement
(``flow/place_detail.tcl``). The padding is not kept in the database, so later stages that legalize must set it
again.

Pins
~~~~

``flow/pins.tcl`` places every signal pin at a fixed position found from the placed macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
   * - west
     - ``s_axis_*`` (35)
     - Metal3
     - the bank channel, y = 1,169.3 to 1,472.9 um
   * - east
     - ``m_axis_*`` (35)
     - Metal3
     - the same height as ingress
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``pclk``, ``presetn``, ``apb_*`` (102)
     - Metal2
     - east of ``u_dense``, x = 2,203 to 2,772 um

Clocks and resets come first from the west, nearest the middle of the die, since the core tree is driven from the
``clk`` pin. No signal pin is on the north edge.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
   * - Metal5
     - stripes over every SRAM, across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - 1.8 um, 10 um
   * - TopMetal1
     - straps over the whole die, VDD and VSS alternating, which are the block's supply pins
     - 2.2 um, 75.6 um for each net

The rails reach the TopMetal1 straps through via stacks where the two cross. The core grid first also had
Metal5 straps lying on the rails, joined to them along their whole length. Each of those joins is a via stack
running the width of the die, a wall on Metal2, Metal3 and Metal4 every 75.6 um, and vertical wires could cross
it on TopMetal1 alone: the first global route of the placed design overflowed by 18,000 tracks on 11,000 gcell
edges, nearly all of them vertical and on those lines. The core grid therefore has no Metal5, as in the kit's
own grid. The SRAM stripes are 10 um apart so that at least two of each net cross the periphery part of
``VDD!``, which is only 39 um tall on the 64-word macro. Nothing is drawn on TopMetal2. Signals route on Metal1
to TopMetal1. The floorplan step ends with a connectivity check of both supply nets, which finds every shape of
VDD and VSS joined to the block's pins. The layout flow's own static analysis of the final layout, with its
default activity (84 mW), puts the worst drop at 0.63% on VDD and 0.65% on VSS, and sign-off's, on the
workload's activity, at 0.05%.

Scan
~~~~

Synthesis leaves plain flops. After the floorplan, every flop except the reset synchronizers (``u_rst_*``) and the
three ``fec_sync2`` synchronizers in ``u_cdc`` is replaced by its scan twin with the same name and pins
(``flow/scan_swap.tcl``), and its SCE is tied to ``scan_en``. After the first global placement the scan flops are
split by clock (traced from each CLK pin through buffers and clock gates to a port) and stitched along a serpentine
of 60 um bands (``flow/scan_stitch.tcl``). The ``scan_out`` ports, tied low in the RTL, are driven from the last
flop of each chain through a buffer. Because no synchronizer flop is scanned, no chain ends on a first stage. The
placement step builds the ``scan_en`` tree (fanout at most 8).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 5
     - ``clk``
     - 654 each
   * - 6
     - ``clk``
     - 652
   * - 7
     - ``pclk``
     - 147

In the current netlist 4,723 flops are scanned and 14 synchronizer flops are not (4,834 in the first one).

Placement
~~~~~~~~~

Global placement is timing and routability driven at a target density of 0.60, and routability is aimed at
85% of the tracks. Beside the issue window, three more partial blockages hold the replay channel down while
global placement runs: 45% over the bank channel, and 30% over the 160 um where the channel meets the gaps
between the bank and schedule macros and over the first 200 um of the east strip beyond the schedule pair.
Without them the lanes and the glue of ``u_replay`` were packed there, and global routing ended 1 to 20
tracks short in those places however the layer reserves were set.

Right after global placement the flow does three things. The buffers that it has just put on the ports are
kept from later repair (``set_dont_touch``), and an input port that it passed over gets one of our own
(``m_axis_tready``, whose only load also reads an output port). Timing repair had removed some port buffers,
which left the port's pin on logic. Then every register that captures an SRAM's DOUT is found by tracing
the DOUT nets, through buffers, and placed in the rows next to the macro's pin edge, in the nearest of the four
rows outside the halo that has room at the pin's x (``flow/capture_place.tcl``). These 542 registers are held
(FIRM) from then on, at most 48 um from their pin, the halo included. Last, the scan chains are stitched by
location, with a buffer on every ``scan_in`` port.

After the repair of slew and capacitance, timing is repaired by sizing and buffering only, without rebuilding
logic, so that the netlist stays close to the synthesized one for the equivalence proof and the ECOs. That
repair rebuffers the scan enable tree behind the held capture registers and left leaves of up to 16 loads, so
slew, capacitance and fanout are repaired once more after it. Placed timing is read at the slow corner with
ideal clocks, the functional constraints (5% derates, 0.30 ns setup uncertainty on ``clk``) and the scan flops
and clock gates in place. The step ends with the placement check, so a cell off its rows or over a macro stops
the flow.

.. list-table::
   :header-rows: 1

   * - Netlist and run
     - WNS (ns)
     - TNS (ns)
   * - place-01 trials, depth 16 (35,873 cells), issue window emptied by the detailed placer
     - -10.11
     - -7,057
   * - place-01 trials, depth 16 (35,873 cells), window kept, before and after timing repair
     - +0.39, +1.01
     - 0
   * - place-01, depth 16 (34,699 cells), before and after timing repair
     - -0.27, +1.15
     - -3.2, 0
   * - place-01, depth 16 (34,699 cells), capture registers at the pin edges
     - +1.06
     - 0
   * - final-02, frozen netlist at depth 15 (32,745 cells, 4,723 scan flops), blockages and routability aim
     - +1.43
     - 0

With the capture registers at the pin edge, the DOUT paths, which were the worst at +1.15 ns, have +1.43 ns
or more, and the worst placed paths are in the issue logic (ingress queue to the issue window).

Clock tree
~~~~~~~~~~

Both trees are built from their south-edge pins, ``clk`` and ``pclk``. The tree builder's skew bound is
0.2 ns over all sinks, SRAM clock pins included, and it covers the skew between each SRAM and its capture
registers, which must not see the macro clocked more than 0.2 ns after them. A leaf drives at most 8 sinks,
the Liberty fanout limit. With repeaters every 150 um the core tree had 40 levels and 3.0 ns of insertion
delay at the slow corner, over the 2.7 ns limit. At 400 um it has 10 to 14 levels. Hold is repaired at the
fast corner with a margin of 0.15 ns, since the hold into the SRAM data inputs kept only 12 ps of a 0.1 ns
margin after routing. Port budgets count from the mean clock arrival, so after the tree the constraints are
read again and setup and hold are repaired by sizing and buffering only.

``flow/clock_report.tcl`` gives the figures at each corner, with arrivals midway between early and late, and
the tree step fails when one misses its limit (it did at 3.0 ns, as above). The final run, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement wires)
     - Routed and extracted
     - Limit
   * - ``clk`` insertion delay
     - 1.64 to 1.75 ns
     - 1.43 to 1.64 ns
     - 2.7 ns
   * - ``clk`` skew, 4,595 sinks with 13 SRAM clock pins
     - 0.11 ns
     - 0.21 ns
     - 0.6 ns
   * - ``pclk`` insertion delay, skew (155 sinks)
     - 0.46 ns, 0.01 ns
     - 0.44 ns, 0.01 ns
     -
   * - SRAM clock pin after its earliest capture register
     - at most 0.04 ns
     - at most 0.04 ns (``u_sched0``)
     - 0.2 ns

The project's own clock check, run on the final DEF and the flow's extraction and taking late arrivals, reads
1.80 ns, 0.26 ns and +0.044 ns for the same three ``clk`` figures at the slow corner. The core tree has 892
buffers and the ``pclk`` tree 31. Repair added 592 hold buffers after the tree and 236
more at global routing.

Routing
~~~~~~~

Global routing uses Metal1 to TopMetal1, with 60% of Metal1's tracks, 50% of Metal2's, 30% of Metal3's and 15%
of those above kept in reserve (``flow/fastroute.tcl``). The route must end without overflow, and the step
fails otherwise (``flow/route_check.py``). After timing repair on the global routes, antennas are repaired
with diodes. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap cells, which break the Metal1 spacing rule)
go in before detailed routing. Detailed routing must end with no violation. Where it leaves some, the nets
named in its report are routed afresh, with a new seed, up to three times: single spacing knots on TopMetal1
over the SRAMs were left now and then, at the via of one net, and opened that way.

How global routing came clean:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Cause and change
   * - first route
     - 18,000 tracks over on 11,000 gcell edges, vertical
     - Metal5 straps joined to the rails: via walls on Metal2 to Metal4. Core Metal5 straps removed.
   * - grid fixed
     - 60 tracks over the reserve, all with free tracks
     - logic packed at the bank and schedule junction and in the bank channel, each TopMetal1 strap column
       short of horizontal tracks there. Blockages over the channel and routability aim, reserves on
       Metal1 to Metal3 lowered.
   * - final
     - no overflow, tightest place 93% of what detailed routing fills
     -

The final layout, at the slow corner for setup and the fast one for hold, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS
     - +0.70 ns, 0
   * - hold WNS, TNS
     - +0.06 ns, 0
   * - detailed routing violations
     - 0
   * - antenna violations
     - 0 (4 diodes)
   * - signal wire, vias
     - 3.35 m, 330,268
   * - cell area, utilization
     - 2.51 mm2 with the macros, 49%

Sign-off's slack, electrical, placement, routing, grid, antenna, macros, clocks, power and drop checks pass on
these files. It reads setup at +0.36 ns (slow corner) and hold at +0.025 ns (fast corner), less than the flow,
a mean clock arrival of 1.66 ns, a clock skew of 0.15 ns with the registers on port paths within 0.05 ns of
the mean, and a static drop of 0.05% at the workload's 20.4 mW. The worst setup paths are in the issue logic, so the 1.0 ns kept for the
issue-loop change is not there yet. Its drc and lvs decks have not been run on the layout.

The final files are ``build/base/final/tonlesap_fec.def``, ``.gds`` and ``.v`` (``make final``), with the clock
and timing figures beside them. ``make pictures`` draws the routed layout and a congestion map, the latter from
OpenROAD's own global route of the placed design with the same layers and reserves.

Checks
~~~~~~

``flow/check_floorplan.py`` reads the placed DEF and the flow settings and fails on any of: a die or utilization
other than the floorplan's, a macro out of its row, orientation, order or spacing, a cell within a halo, an issue
window over 55% full, an issue cell that abuts a neighbour, a pin on the wrong edge or layer, supply pins off
TopMetal1 or grid shapes on TopMetal2, routing layers other than Metal1 to TopMetal1, a scan chain that does not run
from ``scan_in[n]`` to ``scan_out[n]`` on its clock, a scan flop outside the chains, a synchronizer in a chain, or a
``scan_en`` net with a fanout over 8. It was seen to fail on a copy of the placed DEF in which ``s_axis_tdata[0]``
was moved to the north edge on Metal2 (``FAIL pin s_axis_tdata[0] at (500.0, 1885.9) on Metal2, expected west``,
exit code 1).

The clock tree and routing checks are described above.
