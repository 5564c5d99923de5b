revd1-01: revision D1, ECO 3 on revision D's metal layers
==========================================================

``make revd1`` on revision D's routed layout of revd-01 (flow settings of commit bb48dd3, layout DEF sha256
2c4932ba…), scripts of commit e2f2cdf, then ``signoff run signoff/tonlesap_fec_revd1.toml --record``. A first
layout from the scripts of commit def67c7 failed three sign-off checks; it is described below. Revision D1's RTL is revision D's with ``eco/eco3.patch`` (commit
8715a33), synthesized on its own by ``make revd1-synth`` (33,180 cells) as the equivalence reference.

How the step works
------------------

ECO 3's points were found in revision D's routed netlist by name and by function (``flow/eco/eco3_points.py``,
65,536 random patterns with the APB address bits biased low). No net computes the whole clear, nor the
``DROP_COUNT`` decode, so the decode is built from two nets that do exist, ``u_regs._0003_`` (``cmd_reg[2] &
!cmd_reg[3]``) and ``u_regs._0008_`` (``!cmd_reg[0] & !cmd_reg[1]``). The ``ID`` read term is one AND of
``net7396`` (IDLE and ``apb_psel``) and ``u_apb._087_`` (ID address hit on a read).

The connections were changed on revision D's database (``flow/eco/eco3.tcl``):

* clear, low active: ``and2(pending, c_write)``, ``and2(_0003_, _0008_)``, ``nand2`` of the two, then three
  ``buf_4``, each driving at most 8 of the 17 gates, grouped by place;
* count bits 15 to 1 and ``error_q``: the old D net through an AND with the clear into the flop's D, on an
  ``and2``, on a ``mux2`` with its low input left on the tie, or on a ``nand2`` and an ``inv_2`` of one cluster;
* count bit 0: ``mux2(A0 = slice_dropped, A1 = old D, S = clear_n)``;
* ``prdata_q[0]``: ``or2(old D, and2(net7396, _087_))``.

Then the wiring (``flow/eco/eco3_wires.py``): each pin that left a net was cut out of it on Metal1 to Metal4,
with the wire left dangling behind it. A net that kept wiring and took a new pin got a connection of its own,
from the new pin to the nearest pin that its wiring reaches. The D nets whose only load moved, and the tie nets of
the clusters used, were routed afresh, since none of them has wire on a held layer. The new connections were
routed in a scratch DEF in which every other net is special wiring of exactly its shapes, on Metal1 to Metal4
(``flow/eco/eco3_route.tcl``), and their wiring was spliced into the cut DEF. The flow's final report and GDS
steps then ran on the result.

Held-layer wiring of the touched nets, from revision D's DEF before mapping (33 existing nets, 5 elements, all
kept): only ``slice_dropped`` (``_1556_``), as review M2 expected::

  _1556_ 5
    Metal5 ( 1086240 417060 ) ( * 417480 )
    Metal5 ( 1006080 417480 ) ( 1086240 * )
    Metal5 ( 1086240 417060 ) ( 1819680 * )
    Metal4 ( 1006080 417480 ) Via4_YX
    Metal4 ( 1819680 417060 ) Via4_YX

Routing
-------

The router met every new connection only after some spares were left out. The first pass, with the nearest spare
of each kind, left shorts and spacing faults where a spare's input or output lies under another net's Metal2, at
the pin that ``slice_dropped`` was first joined at (``u_regs._1073_/B_N``), and at cluster 2's low-tied inputs,
whose tie net, routed afresh, could not reach an unused input under a neighbour's wire. A NAND is now taken only
with an inverter of its own cluster. Four more passes added one spare each by the fault nearest to it. The lists
stand in ``flow/eco/revd1.mk``::

  ECO3_AVOID = spare_3_or2_1 spare_14_and2_1_a spare_13_inv_2_a spare_13_and2_1_a spare_2_inv_2_a
               spare_2_inv_2_b spare_2_buf_4 spare_2_mux2_1 spare_1_mux2_1 spare_12_and2_1_b spare_12_and2_1_c
  ECO3_AVOID_ANCHOR = u_regs._1073_/B_N

  444 violations: 0 on the new connections, 2 between a connection and its own net, 442 among the fixed shapes alone

The 442 are faults among the scratch DEF's special shapes, such as a patch that stands alone narrower than the
minimum width, which the merged wiring does not have; the 2 are spacing between a joining connection and its own
net, one net once spliced. The sign-off design-rule decks judge the merged layout.

Joining a connection at a point of the kept wire instead of a pin was tried: the router found no access point
for a pin placed in the middle of the core, so the step joins at pins only. Without ``u_regs._1073_/B_N``,
``slice_dropped`` joins the mux at the scan input of ``u_tuple.u_params.u_trial.remainder[4]``, 1,005 um away,
in a new wire on Metal1 to Metal4. This is listed as a weakness.

Spares used
-----------

28 gates from clusters 1, 2, 3, 4, 12, 13 and 14; 692 gates and all 48 flops are left. The distance is from the
cell to the logic that it joins (the flop it feeds, or the first gate of the clear), Manhattan.

=====================  ======  ===============  ==========================
Spare                  Cell    Distance (um)    Joins
=====================  ======  ===============  ==========================
spare_2_and2_1_a       and2    111              clear: pending, write
spare_2_and2_1_b       and2    119              clear: register 4
spare_2_nand2_1_b      nand2   114              clear
spare_3_buf_4          buf_4   252              clear, 6 gates
spare_13_buf_4         buf_4   114              clear, 6 gates
spare_12_buf_4         buf_4   127              clear, 5 gates
spare_13_mux2_1        mux2    194              count bit 0
spare_13_and2_1_b      and2    191              count bit 1
spare_13_and2_1_c      and2    212              count bit 2
spare_2_and2_1_c       and2    206              count bit 3
spare_13_nand2_1_a     nand2   178              count bit 4
spare_13_inv_2_b       inv_2   2                count bit 4
spare_12_and2_1_a      and2    285              count bit 5
spare_1_and2_1_a       and2    341              count bit 6
spare_12_mux2_1        mux2    330              count bit 7
spare_1_and2_1_b       and2    368              count bit 8
spare_12_nand2_1_b     nand2   333              count bit 9
spare_12_inv_2_a       inv_2   14               count bit 9
spare_14_and2_1_b      and2    362              count bit 10
spare_14_and2_1_c      and2    362              count bit 11
spare_3_mux2_1         mux2    356              count bit 12
spare_3_and2_1_b       and2    345              count bit 13
spare_3_and2_1_c       and2    338              count bit 14
spare_3_and2_1_a       and2    348              count bit 15
spare_3_nand2_1_a      nand2   313              ``error_q``
spare_3_inv_2_a        inv_2   10               ``error_q``
spare_4_and2_1_b       and2    304              ``ID`` read term
spare_14_or2_1         or2     228              ``prdata_q[0]``
=====================  ======  ===============  ==========================

.. image:: ../doc/layout_revd1_spares.png

(Spare cells red, the 28 that ECO 3 uses yellow; ``flow/spare_map.py --used``.)

Nets changed: 28 new nets (``eco3.*``); 18 D nets of the rewired flops, cut back to their drivers and routed
anew to the spares; 11 tie nets of the clusters used, routed afresh; and 7 nets that took a new load and kept all
their wiring (``_1523_`` pending, ``_1535_`` write, ``_1556_`` ``slice_dropped``, ``net7396``, ``u_apb._087_``,
``u_regs._0003_``, ``u_regs._0008_``).

Masks
-----

``make revd1-masks`` (``flow/eco/gds_layers.py``) compares the two GDS files layer by layer, the wiring with its
via cells by XOR, and every other placed cell by name and place::

  8 0 Metal1 5808208 5808242 19.2835
  10 0 Metal2 513403 513772 441.7519
  19 0 Via1 197898 197944 4.6523
  29 0 Via2 180283 180426 10.8281
  30 0 Metal3 307745 308435 1833.3824
  49 0 Via3 83811 83965 5.6316
  50 0 Metal4 128750 129024 866.1060
  # placed cells: 205152 before, 205152 after, identical
  # layers outside Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 that differ: none
  masks: PASS, only Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 differ

(columns: layer, datatype, name, shapes in D, shapes in D1, XOR area in um2). Every other layer of the map, the
base layers, ``Via4``, ``Metal5``, ``TopVia1`` and ``TopMetal1`` included, has an XOR area of 0. The check fails
on revision C's GDS against revision D's (placed cells differ, and Via4, Metal5, TopVia1 and TopMetal1). The
DEFs' ``COMPONENTS``, ``PINS`` and ``SPECIALNETS`` sections are identical between D and D1.

Timing of the changed paths
---------------------------

Slack at the D pins of the rewired flops, setup at the slow corner and hold at the fast one, on revision D's
sign-off parasitics before and revision D1's after (``make build/eco/revd1/slack_after.txt``):

=====================  ==============  ==============
Endpoint               Setup (ns)      Hold (ns)
=====================  ==============  ==============
drop_count[0]          6.980 → 4.866   0.274 → 0.502
drop_count[5]          6.681 → 4.931   0.264 → 0.522
drop_count[7]          6.381 → 4.277   0.258 → 0.583
drop_count[11]         5.684 → 3.550   0.260 → 0.540
drop_count[13]         5.259 → 3.544   0.269 → 0.496
drop_count[15]         5.072 → 3.311   0.254 → 0.522
error_q                5.021 → 4.179   0.271 → 0.494
prdata_q[0] (pclk)     8.143 → 7.172   0.298 → 0.475
=====================  ==============  ==============

The other count bits lie between these. The new gates only add delay in front of D pins, so hold grows on every
one of them.

First layout
------------

The first layout, from the scripts of commit def67c7, passed frozen, equiv, rtl, slack, gatesim, lvs and the rest,
but failed three checks::

  FAIL  antenna      4 nets break an antenna rule: eco3.clear_n on Metal3 at spare_2_and2_1_c/B (ratio 207.67,
                     at most 200.00), eco3.drop_count_10_d on Metal3 at u_regs.drop_count[10]$_DFFE_PN0P_/D ...
  FAIL  electrical   fanout: worst spare_3_buf_4/X 17 (at most 8), every mode and corner
  FAIL  routing      rules/Cut_Short/Via1: net7396 at 2192.640 140.620 um

The clear's buffer drove all 17 gates, and the new nets of more than 300 um ran long on Metal3 into a gate. The
scratch router's own check had not flagged the via: the joining connection landed its Via1 on
``u_apb._486_/A`` 0.16 um from ``net7396``'s own, and the two cuts overlap once spliced. Commit e2f2cdf splits the
clear into groups of at most 8 behind a buffer each, mends antenna faults in the scratch session with metal
bridges alone (``repair_antennas -jumper_only``, four bridges), and merges a joining Via1 that lands beside the
net's own into it, drawing the joining Metal2 on to the old via. A part run on the new layout
(``--only antenna,electrical,routing,frozen,slack,equiv``, revd1-part) passed all six.

Sign-off
--------

``signoff run signoff/tonlesap_fec_revd1.toml --record`` on the layout of commit e2f2cdf (revd1-rec)::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed, 2811 s
  SIGNOFF PASS tonlesap_fec-revd1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.471 ns and hold +0.122 ns (the paths of revision D), power 22.82 mW, IR drop 0.054%, coverage 98.34% /
96.70%, mutants 29 of 30 and 18 of 20, 33,171 cells at synthesis of revision D1's RTL.

The first run (revd1-01) was still in its design-rule decks when this one was started in the same output folder.
This run emptied the folder, so the first ended with an error in its DRC step, and its last lines (its FAIL
verdict on the first layout) were written into this run's log after this run's own verdict line. The
``report.json`` and the figures in ``runs/signoff.csv`` are this run's, written last.

Own checks on revision D1: ``scan-sim`` PASS (8 chains of 674 x 6, 669 and 147 flops), ``xcheck`` PASS,
``floorplan-revd1`` 0 failed (the same 48 clusters, 864 spare cells), ``revd1-masks`` PASS,
``clock-check`` PASS with the balance of revision D (1.836 / 1.163 / 0.792 ns against revision A's 1.829 / 1.150
/ 0.772 ns), on the part run's parasitics. ``make views VARIANT=revd1`` writes 18 files and its check passes (6 timing views).

Not done or weak
----------------

* ``slice_dropped`` joins the new mux 1,005 um away (above).
* The tie nets of the used clusters and the D nets of the rewired flops were routed afresh rather than kept and
  cut. None had held-layer wire, so every held mask is unchanged, but their Metal1 to Metal4 shapes are new.
* The avoid lists were found pass by pass on this layout; a new revision D layout needs them found again.
