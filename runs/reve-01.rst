reve-01: floorplan trial of revision E
======================================

Revision E's synthesized netlist (``make reve-synth``: 33,302 cells, 499,221 um2 of standard cells without
spares) was placed, given its clock tree and routed globally in the outline that ``flow/outline.py`` derives
from it: a 2,460.96 x 1,640.52 um die (4,037,254 um2, 1.5001:1), a core of 428 rows of 5,079 sites, 0.6003
starting utilization, the macros in revision A's arrangement around a 400 um channel. Each attempt ran in a
folder of its own (``build/reve-*``, 4 threads) from the commit named, and was judged at placement and global
route. Region densities are placed standard-cell area over row area with macros and halos taken off, read from
the placed DEF by ``flow/check_floorplan_reve.py``; the unit shares below are read from the same DEFs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed slack (ns)
     - Tree, slow (ns)
     - Global route
   * - trial
     - revision A's settings (density 0.60), pins by revision A's script
     - +0.435
     - 1.757 to 2.109
     - 2,116 tracks over on 1,316 edges
   * - t2
     - hard blockage beside the lower schedule macro (routing corridor)
     - +0.426
     - 2.152 to 2.467
     - 6,531 tracks over
   * - t3
     - t2 without routability-driven placement
     - +0.491
     - 2.774 to 3.024 (over 2.7)
     - not reached
   * - t4, t5
     - t2 at density 0.75 and 0.80
     - +0.119, +0.547
     - 1.962 to 2.163, 2.161 to 2.397
     - 3 tracks over; none
   * - t6
     - density 0.80, no corridor
     - +0.021
     - 1.844 to 2.075
     - 1,678 tracks over
   * - p0
     - t5 with the spare clusters
     - not kept
     - 2.536 to 2.811 (over 2.7)
     - not reached
   * - c1 to c10
     - tree settings on p0's placement (below)
     - as p0
     - 1.71 to 3.12
     - not reached
   * - p1
     - p0 with the clock gates moved and 0.3 ns of tree skew (c10)
     - not kept
     - 1.71 to 1.96
     - 3 tracks over (gap between ``u_bank3`` and ``u_sched1``)
   * - r1, r2
     - channel region kept after global placement (r1 without the top-level cells)
     - -5.437, -0.243
     - skew 1.31, 1.37
     - not reached
   * - r3
     - region removed after global placement, with the corridor
     - +0.570
     - 2.168 to 2.469
     - 10 tracks over (issue window)
   * - r4
     - region removed after global placement, east strip in the region, no corridor
     - +0.814
     - 1.351 to 1.580
     - none; setup +0.709, hold +0.149

Where the logic went
--------------------

In the trial, about half of the issue logic and nearly all of fetch left the channel::

  unit (um2)      issue window   channel west   east strip   south band and corner
  trial  u_issue        64,950         14,004       19,260        29,016
         u_fetch           107              0        5,605        27,642
         u_egress          191         24,449            0         3,438
  r4     u_issue        91,872         25,489        9,408             0
         u_fetch           327              7       33,169             0
         u_egress            0         28,100            0             0

.. image:: reve/trial-placed.png

(Trial placement, SRAMs grey, logic blue by density; ``flow/spare_map.py``.)

.. image:: reve/trial-congestion.png

(Trial congestion, OpenROAD's global route of the placed design with the flow's layers and capacities;
``flow/congestion_picture.tcl``, reduced by ``flow/png_shrink.py``.)

The trial's overflow was vertical, in the east strip beside the lower schedule macro (about 2,500 of the 2,944
tracks that the router's last report counts, Metal2 2,179 and TopMetal1 322). The nets there joined issue and
fetch cells in the channel to issue and fetch cells that the placer had spread down the strip into the south band
and the south-east corner; few of them had any load in the south. The placer starts from the middle of the die,
which lies in the lower macro row here (y = 820 um, the channel spans 843 to 1,244 um), and at density 0.60 the
channel's partial blockages cap its bins at 0.55 x 0.60 = 0.33 in the issue window, 0.27 in the bank channel and
0.18 in the mouths. The channel then held about 60,000 um2 less than the logic that belongs there.

- A hard blockage beside the lower schedule macro (t2) kept cells out of the strip but not out of the south: the
  issue logic went under the schedule macro instead, and the overflow tripled.
- Routability-driven placement off (t3) changed nothing in the placement.
- Density 0.80 (t5) gives the window 0.44, the bank channel 0.36 and the mouths 0.24, under their limits of 0.55,
  0.45 and 0.30, and took the overflow to none, but still left 13,450 um2 of issue logic in the south band (17,750 um2 at 0.75). With the
  spare clusters and the tree settings below (p1), the overflow came back, 3 tracks in the gap between
  ``u_bank3`` and ``u_sched1``, on nets that join issue and egress cells in the south to the channel.
- A placement region over the channel, the strip beside the upper schedule macro and the east strip (r4) holds
  replay, ingress, egress and the memory wrappers, with the 1,259 top-level cells that connect mostly to them.
  Without those top-level cells (r1) the glue between lanes and ingress stayed in the south and the placed slack
  fell to -5.4 ns. Kept through the clock tree (r2), the region kept the tree's buffers out, and skew rose to
  1.37 ns, so it is removed after global placement. With the corridor as well (r3), the window overflowed by 10
  tracks; with the east strip in the region instead (r4), global routing has no overflow and the tree is the
  earliest of all attempts.

.. image:: reve/channel-region-placed.png

(r4, with the 50 spare clusters in red.)

.. image:: reve/channel-region-congestion.png

Region densities at placement (limits in brackets)::

                         trial   r4
  issue window           0.360   0.455  (0.55)
  bank channel           0.283   0.360  (0.45)
  west channel mouth     0.185   0.259  (0.30)
  east channel mouth     0.200   0.269  (0.30)
  east strip             0.369   0.419
  south band             0.585   0.503
  south-east corner      0.551   0.033

So the issue window's cells and egress, which sat beside the window in the east strip of revisions C and D, now
sit in the channel: issue logic 72% in the window and 20% west of it, egress in the bank channel, and fetch in the
east strip beside the upper schedule macro. The window reaches 0.455 at placement, under its 55% limit. Global
wire length fell from 4.90 m (trial) to 4.14 m (r4).

Clock tree
----------

Once the spares went in, the tree came out at 2.54 to 2.81 ns (p0), over the 2.7 ns limit and later than revision
A's, which root buffers cannot mend. ``clk`` reached a clock gate 1.2 to 2.2 ns before its last register in every
attempt, and the engine's clock gate stood in the south band, about 1,300 um from its 1,537 registers in the
channel, because the placer weighs the gate's enable and not its gated clock. ``flow/clock_gates.tcl`` moves each
clock gate to the median of its loads before the tree. Of the builder's settings on p0's placement (c1 to c10),
-no_tree_balance and -clone_clock_gates changed nothing, no inverters, a root buffer of its own and 250 um between
buffers made the tree later, and at 0.2 ns of skew with the gates moved the SRAM leaf step found no net with room
one level up. With the gates moved and 0.3 ns of skew (c10), the tree was 1.71 to 1.96 ns, and with the channel
region (r4) 1.35 to 1.58 ns, whose stage mean of 1.544 ns sets the first pass of the balance (run reve-p1).

Decisions
---------

- The outline stays as planned: 60% starting utilization, a 400 um channel, the three solver memories in one row
  along the south edge with their pins up (the band over ``u_peel`` is 30.6 um, eight rows), 102 south pins on
  the 223.8 um east of them.
- Placement density 0.80, and the channel region at global placement only.
- No routing corridor.
- Clock gates beside their loads before the tree; tree skew bound 0.3 ns.
