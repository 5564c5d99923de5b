revd-01: revision D, revision C's function with the spare-cell reserve
======================================================================

``make revd-src revd-synth revd`` (flow settings ``flow/config_revd.mk``, 4 threads), then ``signoff run
signoff/tonlesap_fec_revd.toml --record``. Sources of commit 55854e5 (revision C's with ``eco/revd.patch``), spare
plan of commit 2b4dae8, final layout scripts of commit bb48dd3. Synthesis gives 33,076 cells (revision C 33,119),
counted without spares, and the 46% starting utilization is taken on that netlist as before.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. It finds the SRAMs and their halos (the placement blockages that
belong to a macro) and the rows by query, puts a grid of round(W / 250 um) x round(H / 250 um) = 11 x 7 points
over the core, drops the 29 points that fall in an SRAM or its halo, and places a cluster of 16 cells and two ties
at each of the other 48, legalized with the rest. Gate inputs are tied to the value that lets the gate pass its
other inputs (AND, NAND and the a21oi's A inputs high, the o21ai's B1 high, the rest low), spare gates and tie nets
are dont_touch, and each spare flop is a sink of the ``clk`` tree with its reset on the core reset tree, D tied low
and SCE on scan enable. The chain stitcher then takes the spare flops by place like any ``clk`` flop.

::

  [INFO FLW-0973] spare cells: 48 clusters on a 11 x 7 grid, 29 points dropped in macros and halos
  pass  48 spare clusters, 48 grid points of 11 x 7 outside the macros and halos
  pass  no spare cell in a macro or halo
  pass  864 spare cells, 2.10% of 41189 other standard cells
  note  spare clusters by region: issue window 6, bank channel 6, east strip 14, solver band 22, other 0
  pass  cell density in the issue window 0.26 (at most 0.55)

The plan expected about 43 clusters; the halos of this floorplan drop 29 of the 77 points, not 34. With a spare
cell moved 5 um west of ``u_rng``'s macro, ``make floorplan-revd-negative`` sees the check fail on it.

.. image:: ../doc/layout_revd_spares.png

(SRAMs grey, logic cells blue by density, spare cells red; ``flow/spare_map.py``.)

Clock balance with revision A
-----------------------------

The first layout met every sign-off check (SIGNOFF PASS, 29 passed; setup +0.461 ns, hold +0.113 ns, worst hold
on the ``scan_in[7]`` port path), but its
``clk`` tree came out shallower than revision C's: 812 buffers against 1,006, and the mean arrival at the 464 port
registers 1.437 / 0.914 / 0.623 ns at slow / typ / fast against revision A's 1.829 / 1.150 / 0.772 ns, so the
project's clock check failed the 0.1 ns balance by 0.392, 0.236 and 0.148 ns. The ``pclk`` tree also came out
0.14 ns faster than revision C's. Placement differs from revision C's everywhere once the spare cells take their
place, and the tree builder's clustering follows it.

The fix is a short chain of ``sg13g2_buf_4`` in front of the ``clk`` root after the tree is built
(``flow/clock_balance.tcl``, from ``flow/cts_post_revd.tcl``). It moves every ``clk`` sink together, so skew, the
SRAM clock bounds and the internal paths keep their figures. Buffers go in while the stage's mean arrival at the
registers (OpenSTA on estimated wires, slow corner) is short of the target by more than half a buffer. A target
of revision A's own stage figure, 2.039 ns (``make base-clock-mean``), gave 4 buffers and +0.140 / +0.096 /
+0.077 ns, too late at the slow corner. That layout put revision D's stage estimate 0.094 ns above its extracted
figure, so the target is revision A's extracted mean plus that offset, 1.829 + 0.094 = 1.923 ns, which gives 3
buffers (0.122 ns each at the stage)::

  [INFO FLW-0991] clk mean arrival at the registers 1.577 ns (slow), target 1.923 ns
  [INFO FLW-0994] clock balance: 3 buffers, mean 1.941 ns against 1.923 ns

Own clock check on the final layout (sign-off parasitics)::

  slow/func  insertion 2.114 ns, skew 0.402 ns; worst macro clocked -0.077 ns after its capture registers
  fast/func  insertion 0.934 ns, skew 0.184 ns; worst macro -0.027 ns
  slow/balance 464 port registers: mean 1.836 ns; reference 1.829 ns
  typ/balance  mean 1.162 ns; reference 1.150 ns
  fast/balance mean 0.792 ns; reference 0.772 ns
  clock-check PASS

Hold into the SRAMs
-------------------

Revision C's worst hold path, +0.034 ns at the fast corner in revc-rec, ran from ``u_regs.tbl_wr_data[24]`` into
``u_rng.u_macro/A_DIN[24]``. The SRAM's library hold there is 0.383 ns. The launching flop drove 74 fF at a 0.199
ns slew, and the flow's repair, with 0.05 ns of hold uncertainty, added one ``dlygate4sd2`` and a rebuffer and
stopped at +0.060 ns on estimated wires; the extracted wiring took another 0.026 ns. The cause is in the layout:
repair stopped close to the bound on a path whose estimate is optimistic, and every SRAM data and address input
carries such a large library hold.

Revision D repairs hold with 0.1 ns more uncertainty at the SRAM clock pins than elsewhere
(``flow/sram_hold.tcl``, the constraints that the post-tree repair reads; sign-off keeps its own 0.05 ns). On the
sign-off parasitics at the fast corner (``make build/revd/sram_hold.txt``)::

  SRAM input pins timed: 707
  hold 0.139 ns  u_bank1.u_macro/B_DIN[12]
  hold 0.145 ns  u_bank2.u_macro/A_ADDR[1]
  hold 0.527 ns  u_rng.u_macro/A_DIN[24] (named)

This report times the SRAM inputs with the flow's own OpenSTA session; the sign-off timing, which is the one that
counts, puts the worst SRAM input a little lower, at +0.122 ns (``u_bank2.u_macro/A_ADDR[0]``, library hold
0.307 ns), and that is now the worst hold path of the block. Revision C's path into ``u_rng`` has +0.527 ns.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed, 2797 s
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tonlesap_fec-revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst hold path (+0.122 ns, fast corner) runs from ``u_replay.egr_sel[4]`` into ``u_bank2.u_macro/A_ADDR[0]``;
the worst setup path (+0.471 ns, slow corner) is in the issue window, from ``u_replay.bank_half[1]`` into
``share_q[3][2]``, as in revision C.

Before and after
----------------

Revision C's figures are those of revc-rec (commit a897f39), revision D's those of this run, both recorded in
``runs/signoff.csv``.

=======================================  ==============  ==============
Figure                                   revc-rec        revd-01
=======================================  ==============  ==============
Setup, slow corner                       +0.292 ns       +0.471 ns
Hold, fast corner                        +0.034 ns       +0.122 ns
Worst hold into an SRAM input            +0.034 ns       +0.122 ns
Cells at synthesis (no spares)           33,119          33,076
Placed cell area                         640,734 um2     653,815 um2
Wire length                              3,159,490 um    3,246,050 um
Power (workload)                         22.27 mW        22.82 mW
Static IR drop                           0.05%           0.054%
Mean clk arrival, port registers, slow   1.916 ns        1.836 ns (A: 1.829)
Core insertion / skew, slow (own check)  2.218 / 0.316   2.114 / 0.402 ns
Scan chains                              667 x 6, 663    674 x 6, 669
DRC, LVS                                 clean           clean
Coverage, lines / branches               98.25 / 96.55%  98.25 / 96.55%
Mutants caught, all / control            29/30, 18/20    29/30, 18/20
=======================================  ==============  ==============

Own checks on revision D: ``scan-sim`` PASS (8 chains of 674 x 6, 669 and 147 flops, the 48 spare flops
included), ``xcheck`` PASS (control outputs known on 528 clk and 260 pclk cycles), ``clock-check`` PASS (above),
``floorplan-revd`` 0 failed (174 pins equal to revision A's final DEF, outline, macros, halos, scan chains, the
spare clusters), ``floorplan-revd-negative`` fails as it must. ``make views VARIANT=revd`` writes 18 files and
its check passes (6 timing views; late ``clk`` tree delay 1.845 / 1.177 / 0.800 ns).
