Integration notes
=================

These notes are for the chip team that places two copies of Tonlesap-FEC, one per multiplex. The ports and
registers are specified in ``doc/interface.rst`` and the design in ``doc/plan.rst``.

Block
-----

The block is one flat hard macro, ``tonlesap_fec``, in IHP SG13G2. Its outline is a 1.5:1 rectangle sized for 46%
starting utilization (2,807.04 x 1,871.10 um for the netlist of run final-02). Signal pins are on Metal2 and Metal3,
ingress on the west edge, egress on the east edge, and APB, clocks, resets and scan on the south edge. The supply
pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. TopMetal2 is left free for the chip grid, which lands on
those straps.

Each copy loads its own random-number tables over its own APB port. The two copies share nothing.

Revisions
---------

Revisions A to D1 are delivered in the same outline, with the same pins, SRAM places and supply straps, so each
drops into the same slot of the chip floorplan. Revision E has a smaller outline of its own and needs a slot of
its own (Revision E below), which revisions E1 and F share.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - What differs at the ports and registers
   * - A, ``base``
     - ``build/base/final``, made by ``make final``
     - as the interface specification describes the base
   * - B, ``eco2``
     - ``build/eco2/final``, made from the routed base by ``make eco1`` and then ``make eco2``
     - ``STATUS[6]``, the inactive-overflow bit (write 1 to clear), and ``STATUS`` writes accepted at any time;
       the issue order of the replay engine, seen only as the slice interval

ECO 1 bounds how long the oldest op of the issue window can be passed over. Once younger ops have issued past it
in 4 cycles (a cycle in which nothing issues does not count, and the count starts again when it issues), no younger op that reads or writes one of its banks may issue until it has. The limit is one
constant, ``PASSED_LIMIT`` in the patch of ECO 1 (``eco/eco1.patch``), set to 4 until the operator approves a
value. To change it, the chip team edits that constant and reruns ``make eco1 eco2`` and the sign-off of both
steps, which redoes revision B from the routed base. The cycle model gives the effect of a limit before that
(``python3 model/replay_model.py --k 256 --depths 15 --passed-limit N``):

.. list-table::
   :header-rows: 1

   * - Limit
     - Slice interval, K = 256, 64 repair (cycles)
     - Longest wait of an oldest op in that workload (cycles)
   * - none (base)
     - 2,296
     - 18
   * - 2
     - 2,346
     - 5
   * - 4 (revision B)
     - 2,308
     - 7
   * - 6
     - 2,305
     - 9

The jitter figure for the operator is therefore 7 cycles of the core clock (69 ns) at the delivered limit, against
18 cycles without it, in the K = 256 workload; over every K from 4 to 256 the longest is 11 cycles with the limit
(K = 200) and 27 without (K = 237). These are the cycle model's figures; the bench matches the model's slice
interval cycle for cycle at K = 256, 10 and 255 on both revisions, but it cannot see the window, so it prints the
wait without measuring it. Whatever the schedule and the stream traffic, the wait is at most 49 cycles with the
limit at 4 (specification, Wait of the oldest entry), and the Murphi model of the window finds no bound without
the rule.

Revision C
~~~~~~~~~~

Revision C (``revc``) is revision B's function synthesized and laid out anew for a core clock of 108 MHz
(9.259 ns), in the same outline, pins and supply straps (``make revc``, layout in ``build/revc/final``, views by
``make views VARIANT=revc``). Its ports and registers behave as revision B's, cycle for cycle, with the ECO 1
limit at 4. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Revision C
   * - Core clock
     - 9.876 ns
     - 9.259 ns; the APB clock, scan shift and every port budget in ns are unchanged
   * - Pins
     - as placed by the base's pin script
     - copied from revision A's final DEF, layer, shape and place (checked pin for pin)
   * - Late insertion of ``clk`` in the timing views, slow / typ / fast
     - 1.823 / 1.169 / 0.793 ns (revision A 1.814 / 1.164 / 0.790)
     - 1.918 / 1.218 / 0.816 ns (views-revc): 0.104, 0.054 and 0.026 ns later than revision A's
   * - Scan chains
     - 666 x 6, 660 and 147 flops
     - 667 x 6, 663 and 147 flops (``clk`` chains 0 to 6, ``pclk`` chain 7)
   * - Core reset
     - timing repair's buffer chains, up to 22 deep
     - a planned tree four buffers deep; recovery +6.83 ns, removal +0.27 ns (flow report)

The chip balances the packet buffer's and the packetizer's trees against revision A's insertion. The mean clock
arrival at revision C's 464 port registers is 1.916, 1.196 and 0.785 ns at the slow, typical and fast corners,
0.087, 0.046 and 0.013 ns later than revision A's (1.829, 1.150 and 0.772 ns, the same check with the sign-off
parasitics of each), so the balance holds within the 0.1 ns allowed. The views' figure is the latest sink of the
whole tree rather than that mean, and it moves by 0.104 ns at the slow corner. A chip that balances against the
views' figure should take revision C's views.

Revisions D and D1
~~~~~~~~~~~~~~~~~~

Revision D (``revd``) is revision C's function laid out again with a reserve of spare cells, so that a later fix
can be made on the metal masks alone. It is a new base-layer stepping, in revision C's outline, SRAM places and
pins, and it reads ``ID`` 0x5246_0200 (``make revd``, layout in ``build/revd/final``, views by ``make views
VARIANT=revd``). Revision D1 (``revd1``) is revision D with ECO 3, the ``DROP_COUNT`` clear, made on the metal and
via masks only. It reads ``ID`` 0x5246_0201 (``make revd1``, views by ``make views VARIANT=revd1``).

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Masks
   * - A, B, C
     - 0x5246_0100
     - released in 1.1; no spare cells, so any change to them needs every mask again
   * - D
     - 0x5246_0200
     - every mask, base layers new
   * - D1
     - 0x5246_0201
     - revision D's base layers, ``Via4``, ``Metal5``, ``TopVia1`` and ``TopMetal1``; new ``Metal1`` to
       ``Metal4`` and ``Via1`` to ``Via3``

Revision D1's metal masks connect to spare cells that only revision D's base layers carry. They apply to wafers
of revision D and of no other revision.

The spare cells sit in clusters on a grid of 11 x 7 points over the core, about 253 x 264 um apart. A point
that falls in an SRAM or its 40 um halo is dropped, which leaves 48 clusters and 864 cells, 2.1% of the
standard cells. Each cluster holds the cells below, with a tie-low and a tie-high cell of its own. Gate inputs are
tied, to the value that lets a gate pass its other inputs, and outputs are open. The spare flop is an ordinary
sink of the ``clk`` tree with its reset on the core reset tree and D tied low, and it sits in the nearest of scan
chains 0 to 6, which therefore hold 674 x 6 and 669 flops.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_and2_1``
     - 3
   * - ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_sdfrbp_1``
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each

Clusters are named ``spare_N`` and their cells ``spare_N_<cell>``, numbered row by row from the south-west
corner. The clusters per region are 6 in the issue window, 6 in the bank channel, 14 in the east strip and 22
in the solver band. ECO 3 took 28 gates from clusters 1, 2, 3, 4, 12, 13 and 14, which lie around the core
registers and the APB slave, and left 692 gates and all 48 flops. Run revd1-01 lists them.

Revision D keeps revision C's clock figures. Its ``clk`` tree has three buffers in front of its root, so that
the mean clock arrival at its 464 port registers is 1.836, 1.162 and 0.792 ns at the slow, typical and fast
corners, 0.007, 0.012 and 0.020 ns later than revision A's (run revd-01). Revision D1 keeps revision D's clock
tree.

Revision E
~~~~~~~~~~

Revision E (``reve``) is the compact derivative. It carries revision D1's function in RTL, ECO 3 included, on a
base-layer stepping of its own, and reads ``ID`` 0x5246_0300. Its ports and registers behave exactly as revision
D1's, at the same 9.259 ns core clock, and only ``ID`` differs. It is synthesized and laid out anew in a smaller
outline (``make reve``, layout in ``build/reve/final``, views by ``make views VARIANT=reve``).

Revision E does not fit the slot of revisions A to D1. Its die is 346.08 um narrower and 230.58 um lower, so the
chip floorplan must give it a slot of its own, and the chip grid must land on its own TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Revisions A to D1
     - Revision E
   * - Die
     - 2,807.04 x 1,871.10 um (5,252,253 um2)
     - 2,460.96 x 1,640.52 um (4,037,254 um2)
   * - Core
     - (11.52, 11.34) to (2,795.52, 1,859.76) um
     - (11.52, 11.34) to (2,449.44, 1,629.18) um, 428 rows of 5,079 sites
   * - Signal pins
     - ingress west and egress east on Metal3, 102 pins south on Metal2
     - the same edges, layers, shapes and order, at new coordinates (table below)
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps, nothing on TopMetal2
     - the same, on revision E's die
   * - ``ID``
     - 0x5246_0100, 0x5246_0200 (D) or 0x5246_0201 (D1)
     - 0x5246_0300
   * - Spare cells
     - 48 clusters on a grid in D and D1, none in A to C
     - 50 clusters placed by logic
   * - Scan chains
     - in D and D1, 674 x 6 and 669 flops on ``clk``, 147 on ``pclk``
     - 674 x 6 and 671 flops on ``clk``, 147 on ``pclk`` (run reve-fp)
   * - Abstract
     - ``build/LEVEL/views/tonlesap_fec.lef``
     - ``build/reve/views/tonlesap_fec.lef``

The die and core are those of run reve-01 and of the final DEF (run reve-fp). ``make views VARIANT=reve`` writes
the abstract and revision E's other views under ``build/reve/views/``, and its check requires the LEF's size to
equal the die of revision E's final DEF.

The pins are placed by revision A's pin script, which spaces each group between the same macro edges as in
revision A, so their coordinates follow the outline. Ingress and egress lie over the bank channel, with pin centres
at y = 853.86 to 1,232.28 um, and the south pins lie east of ``u_dense`` at x = 2,199.36 to 2,418.72 um. Every pin
keeps revision A's edge, layer, shape and order along its edge (run reve-fp). Revision A's own coordinates cannot
hold. Its south pins reach x = 2,761.44 um, beyond revision E's east edge, and its ingress and egress pins, at
y = 1,161.72 to 1,465.38 um, would lie mostly beside revision E's north bank row rather than its channel. The table
below lists every signal pin of revision E's final DEF, edge by edge in order along the edge, with its centre.

.. include:: integration_reve_pins.rst

Revision E's ``clk`` tree is balanced against revision A's mean clock arrival at the port registers (1.829, 1.150
and 0.772 ns at the slow, typical and fast corners), as revision D's is. Its target was set so that the slow and
fast corners come within about 0.04 ns of those figures (specification, Revision E, the compact derivative). The
measured figures of the final layout, with its setup, hold, power and drop, are recorded in run reve-02.

The spare clusters hold the cells of revision D's (table above), but they are placed by logic, in proportion to
the placed cell area of each region and at the area-weighted centres of its cells, so they sit where the logic
is. There are 50 clusters and 900 cells, 2.11% of the standard cells (run reve-fp). They are numbered region by
region, and inside a region from south to north.

.. image:: layout_reve_spares.png

(Revision E's final placement, SRAMs grey, logic blue by density, spare cells red.)

.. list-table::
   :header-rows: 1

   * - Region (run reve-fp)
     - Clusters
     - Names
     - Placed cells (um2)
   * - spine (the channel between the bank and schedule rows)
     - 25
     - ``spare_0`` to ``spare_24``
     - 338,632
   * - east strip, beside the schedule pair
     - 5
     - ``spare_25`` to ``spare_29``
     - 55,778
   * - south band, over the solver memories
     - 19
     - ``spare_30`` to ``spare_48``
     - 247,165
   * - south-east corner
     - 1
     - ``spare_49``
     - 2,079

Revision D1's metal masks apply to revision D alone and not to revision E, whose base layers are new. A metal-only
change of revision E uses revision E's own spares and raises byte 0 of its ``ID``, as revision E1 does.

Revision E1
~~~~~~~~~~~

Revision E1 (``reve1``) is revision E with ECO 4, which records in ``STATUS[7]`` and ``STATUS[8]`` whether a
dropped slice had its TLAST early or late. It is made on revision E's routed layout on the metal and via masks
only, and reads ``ID`` 0x5246_0301 (``make reve1``, layout in ``build/reve1/final``). Its outline, pins and LEF
abstract are revision E's, and its own views, the timing views among them, come from ``make views
VARIANT=reve1``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Masks
   * - E
     - 0x5246_0300
     - every mask, base layers new
   * - E1
     - 0x5246_0301
     - revision E's base layers, ``Via4``, ``Metal5``, ``TopVia1`` and ``TopMetal1``; new ``Metal1`` to
       ``Metal4`` and ``Via1`` to ``Via3``

Revision E1's metal masks connect to spare cells that only revision E's base layers carry. They apply to wafers
of revision E and of no other revision. ECO 4 took 22 spares (3 flops, 1 ``sg13g2_buf_4`` and 18
gates), which run record reve1-01 lists. Revision E1 keeps revision E's clock tree.

Revision F
~~~~~~~~~~

Revision F (``revf``) is the power-recovered stepping. It carries revision E1's function in RTL, ECO 4 included,
with 43 clock gates where revision E1 has two, on a base-layer stepping of its own, and reads ``ID`` 0x5246_0400.
Every port behaves as revision E1's, cycle for cycle, with the same register map, and only ``ID`` differs. It is
synthesized and laid out anew in revision E's die, rows, SRAM places, pins and supply straps (``make revf``, layout
in ``build/revf/final``, views by ``make views VARIANT=revf``), so it drops into revision E's slot: its floorplan
check holds each of these to revision E's final DEF.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Masks
     - Power at the workload, typical (run)
   * - E, E1
     - 0x5246_0300, 0x5246_0301
     - as above
     - 21.52 mW (reve-rec)
   * - F
     - 0x5246_0400
     - every mask, base layers new
     - 7.45 mW (revf-rec)

With one K solved once and its ten slices back to back, the chip in service draws 7.91 mW against revision E's
22.19 mW (run revf-power-01). These figures rest on the kit's typical-only SRAM views, which weigh the memories'
enables as independent; weighed as exclusive, as the RTL drives them, the SRAMs add about 3 mW to either revision.

Revision F's ``clk`` tree is balanced against revision A's mean clock arrival at the port registers, as revision E's
is: the extracted means are 1.825, 1.188 and 0.825 ns at the slow, typical and fast corners, 0.004 ns earlier and
0.038 and 0.053 ns later than revision A's (run revf-rec). The enables of the egress queue's and the ingress unit's
clock gates are reached from ``m_axis_tready`` and ``s_axis_tvalid``, and are timed against the gates' clock pins,
about 0.7 ns earlier than the registers, within the same port budgets. Scan shift opens every gate, so the eight
chains shift as revision E's, with 677 flops in chains 0 to 5, 671 in chain 6 and 147 in chain 7. The block has no
spare cells for revision E1's metal change: a metal change of revision F uses revision F's own 50 clusters and
raises byte 0 of its ``ID``.

Revision G
~~~~~~~~~~

Revision G (``revg``) carries revision F's function, clock gates included, with each symbol bank on the kit's
256x32 two-port memory in place of the 1024x32, since the design addresses only rows 0 to 255 of each bank. It is
a base-layer stepping of its own and reads ``ID`` 0x5246_0500. Every port behaves as revision F's, cycle for cycle,
with the same register map and the same 9.259 ns core clock, and only ``ID`` differs. It is synthesized and laid
out anew in an outline of its own (``make revg``, layout in ``build/revg/final``, views by ``make views
VARIANT=revg``), so it needs a slot of its own in the chip floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Revisions E, E1 and F
     - Revision G
   * - Die
     - 2,460.96 x 1,640.52 um (4,037,254 um2)
     - 2,092.32 x 1,394.82 um (2,918,410 um2)
   * - Core
     - (11.52, 11.34) to (2,449.44, 1,629.18) um
     - (11.52, 11.34) to (2,080.80, 1,383.48) um, 363 rows of 4,311 sites
   * - Signal pins
     - ingress west and egress east on Metal3, 102 pins south on Metal2
     - the same edges, layers, shapes and order, at new coordinates (table below)
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps, nothing on TopMetal2
     - the same, on revision G's die
   * - Symbol banks
     - four ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - four ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - Power at the workload, typical
     - 7.45 mW (F, revf-rec)
     - 7.78 mW (revg-rec)
   * - Spare cells
     - 50 clusters placed by logic
     - 50 clusters placed by logic, fixed where placed
   * - Abstract
     - ``build/revf/views/tonlesap_fec.lef``
     - ``build/revg/views/tonlesap_fec.lef``

The pins are placed by revision A's pin script at this outline's coordinates: ingress and egress over the replay
channel, inside the bank rows' halos, with pin centres at y = 889.14 to 1,194.48 um, and the south pins east of
``u_dense`` at x = 1,664.64 to 2,048.64 um. Every pin keeps revision A's edge, layer, shape and order along its
edge, which the floorplan check holds on the final DEF. The table lists every signal pin of revision G's final DEF,
edge by edge in order along the edge, with its centre.

.. include:: integration_revg_pins.rst

Revision G's ``clk`` tree is balanced against revision A's mean clock arrival at the port registers, as revision F's
is: the extracted means are 1.836, 1.204 and 0.849 ns at the slow, typical and fast corners, 0.007, 0.053 and 0.078 ns
later than revision A's (run revg-rec). The port budgets, the clock gates' enables from
``m_axis_tready`` and ``s_axis_tvalid``, the scan chains (676 flops in chains 0 to 5, 673 in chain 6 and 147 in
chain 7) and the resets are as in revision F. A metal change of revision G uses its own 50 spare clusters and raises
byte 0 of its ``ID``.

Revisions A1 and G1
~~~~~~~~~~~~~~~~~~~

Revisions A1 (``reva1``) and G1 (``revg1``) are revisions A and G with ECO 5, made on their routed layouts, so each
drops into the slot of its start: die, core, pins, supply straps, macros and every cell keep their places. One
gate, two clock inverters and the buffers of their repair are added, so every mask changes. ``ID`` is that of
revision A or G, and software cannot tell a repaired part by it. Views come from ``make views VARIANT=reva1`` and
``make views VARIANT=revg1``.

What the chip sees differently:

* ``SLICE_COUNT`` counts a slice once its TLAST word has been transferred at the egress port.
* Each reset port reaches the other clock's end of the command crossing at a rising edge of that clock, half a
  period to one and a half periods after it falls, so that clock must run while the reset is held, as the 80 ns minimum with
  both clocks running already asks. Under ``rst_n`` an access waiting for the core ends with ``apb_pslverr`` at
  the second or third rising ``pclk`` edge rather than the first (interface specification, Requests that meet).
* ``m_axis_tready`` also feeds the slice counter, and in revision G1 the core registers' clock gate. Its budget is
  unchanged, and it starts the worst setup path of both levels (run eco5-01).

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budget at the block's ports
   * - ``clk``
     - 9.876 ns (101.25 MHz, 15/4 of the 27 MHz transport reference)
     - ingress 4.0 ns in and out, egress 4.4 ns in and out
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - APB 8.0 ns in and out

Port budgets count from the mean arrival of the block's clock at its port registers. The core clock tree inside the
block is held to an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns, and the chip balances the packet
buffer's and the packetizer's trees against that insertion delay. The constraints to use at the chip level are the
block's own (``flow/constraints/``), in mode ``func`` for function and ``shift`` for scan shift at 20 MHz.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside the block into both clock domains.
Each must be held low for at least 80 ns with both clocks running. They may be released in any order. After
``rst_n`` alone the tables and the schedule must be loaded again, as ``doc/interface.rst`` describes.

Scan
----

Eight chains are stitched by location: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. In the base, chains 0 to 5 hold 666 flops, chain 6 holds 660 and chain 7 holds 147. Revision B adds
the three flops of ECO 1's counter to chain 3 (669) and ECO 2's status flop to chain 1 (667). ``scan_en`` selects shift and opens the clock gates. The reset synchronizer flops and the crossing's
synchronizer flops are not on a chain. Hold both resets high during shift. In mode ``func`` each ``scan_out[i]``
shows the last flop of chain ``i`` and carries no function.

Power
-----

The static IR-drop limit of 3% of the supply on each rail is the block's share, measured from its TopMetal1 pins.
The chip grid's own drop to those pins adds to it and must be budgeted at the chip level. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

Checks left to the chip
-----------------------

The block's GDS has filler cells but no metal or active fill, and it was not run against the kit's density
rules. Density is judged on the filled chip, and the chip's fill changes every figure of the block's area. After
its fill, the chip team must
run the kit's density rules on the whole chip, the block's area included. The antenna rules are checked on the
block by the sign-off command (``check_antennas`` on the routed wires, and the kit's DRC deck on the GDS), with no
violation; wires that the chip adds across the block's pins are the chip's to check.

Views
-----

``make views`` writes the hand-off views of the routed block under ``build/base/views/``, and
``make views VARIANT=LEVEL`` those of another level under ``build/LEVEL/views/`` (``eco2`` for revision B, ``revc``,
``revd``, ``revd1``, ``reve`` or ``reve1``). It follows ``make final`` and reads the routed database and the final
GDS, DEF and netlist without changing them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tonlesap_fec.gds``
     - the final layout, copied
   * - ``tonlesap_fec.lef``
     - abstract with the signal pins on Metal2 and Metal3, their antenna areas, ``VDD`` and ``VSS`` on TopMetal1,
       and Metal1 to TopMetal1 blocked over the whole block
   * - ``tonlesap_fec.v``
     - final netlist, without fill and other cells that have no logic
   * - ``lib/tonlesap_fec_MODE_CORNER.lib``
     - timing view in mode ``func`` or ``shift`` at corner ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or
       ``fast`` (1.32 V, -40 C)
   * - ``spef/tonlesap_fec_CORNER.spef``
     - parasitics, extracted with the platform's rules
   * - ``sdc/``
     - the block's constraints as written, and ``tonlesap_fec_MODE_flat.sdc``, the same constraints resolved on
       the routed block

Each timing view is written in a session with only its own corner loaded, because a session with several
corners gives the fast view the slow corner's clock-to-output and hides hold misses at the chip. The late
insertion delay of ``clk`` is 1.81 ns in the slow view, 1.16 ns at typ and 0.79 ns in the fast view (revision B:
1.823, 1.169 and 0.793 ns, run views-eco2), and the chip balances the trees of the packet buffer and the packetizer against the view of each corner. The views leave
out the input drivers of the constraints (the SDC skips them when ``TIMING_VIEWS`` is set) and the block's
on-chip variation derates, so the chip applies its own. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``,
so it has no arcs in either view and the chip must hold it the same way in each mode. Exceptions that end on a
clock are not carried into a view. In this block those are only the crossing limits between ``clk`` and
``pclk``, whose paths stay inside it.

The kit's extraction rules hold a single model, so the three SPEF files come from the same extraction and are
identical. They are not copies of the sign-off run's parasitics. The flat SDC is resolved at the slow corner.
Each port budget there names the register nearest the mean clock arrival as its reference pin, and the drivers
and loads are included, so it can be read without the procedures that the block's own SDC sources.

The target ends with a check, and fails on any miss. Every port bit of the top level must be a LEF pin and a pin
of each timing view, with the same direction, and the LEF size must equal the die of the final DEF. ``VDD`` and
``VSS`` must be on TopMetal1 only. Each view must read in OpenSTA, have ``clk`` and ``pclk`` as its only clock
pins, and carry the voltage and temperature of its corner, and in each mode the insertion delay must fall from
slow to typ to fast. The last line of ``check.txt`` is the verdict. On the base layout (2,807.04 x 1,871.10 um)
the check passed for all 17 files, and the whole target took about half a minute. A LEF with a pin removed, a pin's
direction flipped and a wrong size, a view without ``pclk`` as a clock, a fast view under the typ
name and a cut-off view all failed it.
