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

The die is sized by ``flow/floorplan.py`` from the synthesized netlist: standard-cell area plus macro area at 46%
of the core, 1.5:1 wide on the die. The core sits 11.52 um inside the die at the west and east edges (24 sites)
and 11.34 um at the north and south edges (3 rows), so it starts on the site and row grid. The script writes the
sizes as a make include (``build/pnr/floorplan.mk``) that the flow settings read.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells (netlist of 34,699 cells)
     - 513,254 um2
   * - macros (nine SRAMs)
     - 1,868,414 um2
   * - core at 46%
     - 2,795.04 x 1,855.98 um (5.19 mm2)
   * - die
     - 2,818.08 x 1,878.66 um (1.500:1)

The first estimate of 0.6 mm2 of cells would have given about 2,866 x 1,910 um. The netlist is smaller, so
the die is too. The script fails when the macros no longer fit the die at 46% (an east strip under
300 um, a south band under 150 um or under 300 um of south edge for the pins), rather than give a larger die with
a utilization other than the specification's.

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
     - 11.52, 1,481.76
   * - ``u_bank1``
     - 2P 1024x32
     - 685.49 x 385.37
     - R0
     - 777.12, 1,481.76
   * - ``u_sched0``
     - 1P 1024x64
     - 784.48 x 336.46
     - R0
     - 1,542.72, 1,527.12
   * - ``u_bank2``
     - 2P 1024x32
     - 685.49 x 385.37
     - MX
     - 11.52, 774.90
   * - ``u_bank3``
     - 2P 1024x32
     - 685.49 x 385.37
     - MX
     - 777.12, 774.90
   * - ``u_sched1``
     - 1P 1024x64
     - 784.48 x 336.46
     - MX
     - 1,542.72, 774.90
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
  2,795.04 - 2,315.46 = 479.6 um (about 440 um in the first estimate).
- Spine height: 2 x 385.37 + 320 = 1,090.74 um. The bank channel keeps 240 um of rows between its halos. The
  macros sit on the row grid, which widens the channel to 321.5 um in the layout.
- The schedule macros are 48.91 um lower than the banks. They keep their outer edges flush with the banks', so
  their part of the channel is 320 + 2 x 48.91 = 417.8 um wide, with 337.8 um of rows. The issue window uses that room.
- South band: 1,855.98 - 1,090.74 - 336.46 - 2 x 40 = 348.8 um of rows between the bank row and ``u_peel``. The
  first estimate of 740 um south of the spine is 765.2 um here, macros included.
- South macro row: 416.64 + 784.48 + 784.48 + 2 x 80 = 2,145.6 um, which leaves 609 um of the south edge east of
  ``u_dense`` for the APB corner and its pins.

The script also reports, for each region, the rows left after halos against the cells of the units planned there:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells (um2)
     - Rows (um2)
     - Density
   * - spine
     - replay, ingress, wrapper registers of banks and schedule
     - 287,027
     - 640,274
     - 0.45
   * - east strip
     - egress
     - 28,590
     - 815,852
     - 0.04
   * - south band
     - solver, tuple generator, core registers, solver memory wrappers
     - 178,853
     - 748,342
     - 0.24
   * - south-east corner
     - APB, crossing, reset synchronizers
     - 18,784
     - 417,613
     - 0.04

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
     - core straps over rails of their own net, VDD and VSS 3.78 um apart
     - 1.6 um, 75.6 um
   * - Metal5
     - stripes over every SRAM, across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - 1.8 um, 10 um
   * - TopMetal1
     - straps over the whole die, which are the block's supply pins
     - 2.2 um, 75.6 um

The core straps on Metal5 run along the rows like the rails. We put each one over a rail of its own net, because a
strap over a rail of the other net blocked that rail's via stack to TopMetal1, and the grid generator stopped
with unconnected rail channels. The SRAM stripes are 10 um apart so that at least two of each net cross the
periphery part of ``VDD!``, which is only 39 um tall on the 64-word macro. Nothing is drawn on TopMetal2. Signals
route on Metal1 to TopMetal1. The floorplan step ends with a connectivity check of both supply nets, which
finds every shape of VDD and VSS joined to the block's pins. The static drop has not been analysed yet.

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
     - 670 each
   * - 6
     - ``clk``
     - 667
   * - 7
     - ``pclk``
     - 147

4,834 flops are scanned and 14 synchronizer flops are not.

Placement
~~~~~~~~~

Global placement is timing and routability driven at a target density of 0.60. After the repair of slew and
capacitance, timing is repaired by sizing and buffering only, without rebuilding logic, so that the netlist stays
close to the synthesized one for the equivalence proof and the ECOs. Placed timing is read at the slow corner
with ideal clocks, the functional constraints (5% derates, 0.30 ns setup uncertainty on ``clk``) and the scan flops
and clock gates in place. The step ends with the placement check, so a cell off its rows or over a macro stops the
flow.

.. list-table::
   :header-rows: 1

   * - Netlist and run
     - WNS (ns)
     - TNS (ns)
   * - 35,873 cells, issue window emptied by the detailed placer
     - -10.11
     - -7,057
   * - 35,873 cells, window kept, before and after timing repair
     - +0.39, +1.01
     - 0
   * - 34,699 cells, before and after timing repair
     - -0.27, +1.15
     - -3.2, 0

The worst endpoint of each unit in the last run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Worst path
   * - ``u_bank1``
     - 1.15
     - ``A_DOUT[19]`` to its capture register
   * - ``u_bank3``
     - 1.19
     - ``B_DOUT[21]`` to its capture register
   * - ``u_sched0``, ``u_sched1``
     - 1.21
     - DOUT to the capture register
   * - ``u_replay.u_issue``
     - 1.22
     - ingress symbol queue to ``share_q``
   * - ``u_peel``
     - 1.23
     - DOUT to the capture register
   * - ``u_replay.u_fetch``
     - 1.61
     - egress ``rd_sym`` to the prefetch queue
   * - ``u_ingress``
     - 1.71
     - ``s_axis_tvalid`` to the symbol queue
   * - ``u_egress``
     - 1.77
     - ``m_axis_tready`` to ``m_axis_tdata``
   * - ``u_tuple``
     - 2.47
     - LT multiplier count to accumulator
   * - ``u_solver``
     - 2.59
     - elimination column to the dense write data

The worst paths are the SRAM reads. The slow corner's clock-to-DOUT is 7.85 ns with the late derate, and the wire,
one buffer and the scan flop's setup take 0.57 ns, inside the 1.0 ns budget. The capture registers are not yet
held at the pin edge, so most DOUT nets still need a buffer.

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

Not yet run: clock tree, routing, static IR drop and antenna checks. Hold is repaired only from the clock tree on.
