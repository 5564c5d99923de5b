reve-03: revision E trial at 0.2 ns of tree skew, the SRAM leaf step completing
================================================================================

This is a trial and not a release. The SRAM leaf step of the clock tree (``flow/macro_clock.tcl``) stopped the
flow with FLW-0974 when the net one level above a macro's leaf already had 8 loads, as it did in attempts c7 and
c9 of run reve-01 at 0.2 ns of tree skew. The step now hands such a leaf to a sibling net instead, that is the
output net of another buffer on the input net of the full net's driver. That net lies at the same level, so the
macro is still clocked about one buffer delay early. It must have room for a load, and its driver must be the one
nearest the leaf and within 400 um of it, the tree's own buffer distance. Where there is no such net the leaf
stays where it is, the step warns with FLW-0974 naming the leaf and the macros it clocks, and the clock report
after the tree judges them. We did not go two levels up, because that could clock the macro earlier than the skew
limit allows. Errors FLW-0970, 0972 and 0973 are unchanged.

The changed lines run only where the old step stopped, so released layouts do not move. ``make reve`` with the
changed step (after commit 94d7af9, 4 threads) rebuilt revision E to a final DEF of 05fa61c5, identical to
reve-rec, with the same single leaf moved (``clkbuf_leaf_34_clk``). Revisions C and D, which also run the step,
were not rebuilt.

The trial
---------

``make reve-skew02`` lays out revision E with ``flow/config_reve_skew02.mk``, which is revision E's settings with
``-max_skew 0.2`` in ``CTS_ARGS``, in ``build/reve-skew02``. Its placement is revision E's (placed DEF a8cace9c
in both). On this placement no net above an SRAM leaf was full, and the leaf step completed in the old and the new
form alike::

  [INFO FLW-0971] 9 SRAM clock leaves fed one level up the tree: clkbuf_leaf_143_clk clkbuf_leaf_225_clk
    clkbuf_leaf_190_clk clkbuf_leaf_186_clk clkbuf_leaf_185_clk clkbuf_leaf_266_clk clkbuf_leaf_6_clk
    clkbuf_leaf_109_clk clkbuf_leaf_94_clk

The trial stops at the clock tree instead, because the tree is later than the 2.7 ns limit. At 0.2 ns the
builder's tree came out at 2.575 to 2.708 ns, against 1.349 to 1.580 ns at 0.3 ns. The balance step then had
nothing to add (``clock balance: 0 buffers, mean 2.684 ns against 1.918 ns``),
and the clock report reads::

  clk slow: 4734 sinks (13 macro clock pins, 0 unreached), insertion 2.403 to 2.817 ns, mean 2.686, skew 0.413 ns
    earliest u_rng.u_macro/A_CLK, latest u_peel.rdata[0]$_DFF_P_/CLK
  clk fast: 4734 sinks (13 macro clock pins, 0 unreached), insertion 1.132 to 1.318 ns, mean 1.283, skew 0.186 ns
  limits missed: clk insertion 2.817 ns at slow

Every macro was clocked 0.019 to 0.231 ns ahead of its first capture register, so the SRAM bounds held. The
database is kept as ``4_cts-missed.odb``, and nothing after the clock tree ran.

.. list-table::
   :header-rows: 1

   * - Figure (clock-tree stage, estimated wires)
     - Revision E, 0.3 ns (``make reve``)
     - Trial, 0.2 ns (``make reve-skew02``)
   * - Builder's tree, slow
     - 1.349 to 1.580 ns
     - 2.575 to 2.708 ns
   * - Balance buffers, mean arrival
     - 3, 1.915 ns
     - 0, 2.684 ns
   * - SRAM leaves moved
     - 1
     - 9
   * - Insertion and skew, slow
     - 1.727 to 1.956 ns, 0.229 ns
     - 2.403 to 2.817 ns, 0.413 ns
   * - Insertion and skew, fast
     - 0.806 to 0.975 ns, 0.169 ns
     - 1.132 to 1.318 ns, 0.186 ns
   * - Clock limits
     - met
     - missed (insertion)
   * - Setup slow, hold fast
     - +0.812 ns, +0.150 ns
     - +0.764 ns, +0.150 ns

We made one more try, with ``-no_insertion_delay`` added to the trial's ``CTS_ARGS`` (a settings file in the
build folder that includes the trial's), so that the builder would not balance against the time behind the clock
gates. Its tree spread from 1.447 to 2.652 ns, and the leaf step stopped with
``[ERROR FLW-0970] u_bank0.u_macro/A_CLK has no leaf buffer``. We did not go on from there.

The step on a full net
----------------------

Because no net above a leaf was full on revision E's placement, the new branch was run on the placement that
attempt c9 of run reve-01 left (spares in, clock gates moved before the tree, 0.2 ns). A copy of that folder,
``build/reve-c9x``, was taken from the clock tree to GDS with the present scripts and the trial's settings, its
placement kept as it was (``make -o`` on its place stamp and database).

In c9 the step had stopped on ``clknet_10_32_0_clk`` above ``clkbuf_leaf_221_clk``. That leaf clocks ``B_CLK`` of
``u_bank1.u_macro`` and both ports of ``u_bank3.u_macro``, and the last place on the net had gone to the leaf of
``u_bank1``'s ``A_CLK`` (``clkbuf_leaf_231_clk``). Now::

  [INFO FLW-0971] 9 SRAM clock leaves fed one level up the tree: clkbuf_leaf_43_clk clkbuf_leaf_231_clk
    clkbuf_leaf_221_clk clkbuf_leaf_48_clk clkbuf_leaf_117_clk clkbuf_leaf_211_clk clkbuf_leaf_81_clk
    clkbuf_leaf_293_clk clkbuf_leaf_200_clk
  [INFO FLW-0977] 1 of them from a sibling net of a full one: clkbuf_leaf_221_clk on clknet_10_33_0_clk

The sibling's driver stands 366 um from the leaf (the full net's 124 um). The three macro pins came 63 to 69 ps
earlier at slow and 29 ps at fast, about what one buffer gives:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Leaf left in place
     - Leaf on the sibling net
   * - ``u_bank1`` ``B_CLK``, slow and fast
     - 1.911 ns, 0.880 ns
     - 1.842 ns, 0.851 ns
   * - ``u_bank1`` ``B_CLK`` late by, slow and fast
     - -0.041 ns, -0.009 ns
     - -0.110 ns, -0.040 ns
   * - ``u_bank3`` ``A_CLK`` and ``B_CLK`` late by, slow and fast
     - -0.021 ns, -0.003 ns
     - -0.084 ns, -0.032 ns
   * - clk skew, slow
     - 0.281 ns
     - 0.318 ns
   * - Clock limits
     - met
     - met

The left column is the same run with the reach cut to 300 um once, so that no sibling qualified. The step then
warned and went on::

  [WARNING FLW-0974] net clknet_10_32_0_clk above leaf clkbuf_leaf_221_clk of u_bank1.u_macro, u_bank3.u_macro
    has no room for another load, nor has a sibling net within reach; the leaf stays

With the 400 um reach the copy reached GDS (final DEF 52ea3ad0). Global routing ended without overflow, and
detailed routing passed its check. The final clock report met its limits (insertion 1.673 to 1.968 ns and skew
0.295 ns at slow, ``u_bank1``'s ``B_CLK`` 0.141 ns and ``u_bank3`` 0.103 ns ahead of their capture registers).
Final setup slack was -0.108 ns at slow, on paths inside ``u_replay.u_issue`` and not at the SRAMs, and hold
slack +0.033 ns at fast.

What failed or went unchecked
-----------------------------

- The trial at 0.2 ns stops at the clock tree on insertion (2.817 ns at slow, limit 2.7 ns), so it has no routed
  layout, final timing or sign-off.
- The try with ``-no_insertion_delay`` stopped at the leaf step on FLW-0970.
- The run in ``build/reve-c9x`` mixes an earlier placement with the present scripts. It shows how the step
  behaves and is not a layout of revision E. Its setup slack of -0.108 ns was not looked into, and it had no
  sign-off.
- Revisions C and D were not rebuilt with the changed step.
- The 400 um reach counts the distance between cell origins, not wire length.
