reve-02: revision E to GDS and its sign-off
===========================================

``make reve-src reve-synth reve`` (flow settings ``flow/config_reve.mk``, 4 threads), then ``signoff run
signoff/tonlesap_fec_reve.toml --record --out build/signoff/reve`` (run reve-rec) and the own checks of the level
(``make scan-sim xcheck clock-check floorplan-reve floorplan-reve-negative LEVEL=reve``, the clock check on
reve-rec's parasitics). The layout scripts are those of commit 3218c23; the final DEF is 05fa61c5, and a clean
clone of commit ce90cf8 rebuilt it byte for byte (release-05). The floorplan was settled by the trial of run
reve-01.

Sign-off
--------

::

  SIGNOFF PASS tonlesap_fec-reve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed, 2065 s
  PASS  goals        2 of 2 items passed

``goals`` holds the slice interval (2,308 cycles, at most 3,400) and the die (4,037,254 um2, at most 4,100,000).

Own checks::

  scan-sim PASS: 8 chains of 674 674 674 674 674 674 671 147 flops shift at 50 ns
  xcheck PASS: control outputs known on 528 clk and 260 pclk cycles
  floorplan-reve: 0 failed (run reve-fp)
  floorplan-reve-negative: fails on u_rng's register moved 60.48 um and on a spare cell in its halo, as it must
  clock-check PASS: insertion at most 2.7 ns and skew at most 0.6 ns, every macro clocked at most +0.000 ns
    after its capture registers, and early only by what the skew cap leaves over the flops' spread, at slow typ
    fast in func shift; port registers within 0.1 ns of the reference at slow typ fast
      corner    reference this level difference   bound
      slow          1.829      1.787     -0.042   0.100  ok
      typ           1.150      1.154     +0.003   0.100  ok
      fast          0.772      0.810     +0.038   0.100  ok
  insertion 2.143 ns, skew 0.380 ns at slow (func), extracted

Before and after
----------------

Revision D's figures are those of revd-rec (commit bb48dd3, DEF 2c4932ba); revision E's of reve-rec. Utilizations
are macros and standard cells over the core. Reach is the straight-line distance from every register to the
centre of its nearest spare cluster, by ``flow/check_floorplan_reve.py`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (revd-rec)
     - Revision E (reve-rec)
   * - Die
     - 2,807.04 x 1,871.10 um, 5,252,253 um2
     - 2,460.96 x 1,640.52 um, 4,037,254 um2 (23.1% less)
   * - Core
     - 2,784.00 x 1,848.42 um, 5,146,001 um2
     - 2,437.92 x 1,617.84 um, 3,944,164 um2
   * - Starting utilization (netlist without spares)
     - 0.4595
     - 0.6003
   * - Placed utilization
     - 49.0%
     - 64.0%
   * - Placed standard-cell area
     - 653,815 um2, 42,054 cells
     - 655,085 um2, 42,587 cells
   * - Routed wire length
     - 3.246 m, 332,608 vias
     - 3.297 m, 333,606 vias
   * - Global-route overflow
     - 0
     - 0
   * - Power (workload, typical)
     - 22.82 mW, clock 7.29 mW
     - 21.52 mW, clock 6.06 mW
   * - IR drop
     - 0.054%
     - 0.066%
   * - Setup, slow
     - +0.471 ns, ``u_replay.bank_half[1]`` to ``u_replay.u_issue.share_q[3][2]``
     - +0.417 ns, ``u_replay.u_fetch.queue[0][12]`` to ``u_replay.u_issue.dep_q[11][0]``
   * - Hold, fast
     - +0.122 ns, ``u_replay.egr_sel[4]`` to ``u_bank2`` ``A_ADDR[0]``
     - +0.102 ns, ``scan_in[1]`` to ``u_solver.slot[1]``
   * - Insertion / skew (own check, slow)
     - 2.114 / 0.402 ns
     - 2.143 / 0.380 ns
   * - Port registers against revision A (slow, typ, fast)
     - +0.007, +0.012, +0.020 ns
     - -0.042, +0.003, +0.038 ns (1.787 / 1.154 / 0.810 ns)
   * - Spares
     - 48 clusters on a grid, 864 cells (2.05%); 14 in the east strip, 12 in the spine
     - 50 clusters by logic, 900 cells (2.11%); spine 25, east strip 5, south band 19, south-east corner 1
   * - Reach, 95th percentile / largest
     - 195 / 261 um (over the 150 um of revision E's rule)
     - 117 / 463 um (``u_peel.rdata[0]``, in the band over ``u_peel``)

.. image:: ../doc/layout_reve_spares.png

(Revision E's final placement, SRAMs grey, logic blue by density, spare cells red; ``flow/spare_map.py``.)

.. image:: reve/final-congestion.png

(Congestion of the placed design with its clock tree, OpenROAD's global route with the flow's layers and
capacities; ``flow/congestion_picture.tcl``, reduced by ``flow/png_shrink.py``.)

Clock balance
-------------

The first pass (reve-p1) built the tree without balance: stage mean 1.544 ns at the registers, and the port
registers 1.382 / 0.904 / 0.642 ns extracted, 0.447 / 0.247 / 0.130 ns before revision A's 1.829 / 1.150 /
0.772 ns. A first target of 1.950 ns, set from the design review's buffer delays (0.133 / 0.083 / 0.056 ns a root
``buf_4``), gave three ``buf_4`` at 1.915 ns when the fine step could only add a ``buf_1`` (+0.089 ns), which it
then took out again (reve-p2a): 1.787 / 1.154 / 0.810 ns, -0.042 / +0.003 / +0.038 ns. Each stage nanosecond thus
added 1.092 / 0.674 / 0.453 ns at the three corners, and the worst corner is nearest revision A with 0.374 ns
added, so the target is 1.544 + 0.374 = 1.918 ns (``flow/config_reve.mk``). With the fine step trying every pair
of a swapped last buffer and one more, the 1.950 ns target came to 1.969 ns, 0.019 ns over, and the port registers
0.032 / 0.050 / 0.068 ns late (reve-p2c). At 1.918 ns the fine step finds nothing nearer than the three ``buf_4``
(1.915 ns), and the layout is reve-p2a's::

  [INFO FLW-0991] clk mean arrival at the registers 1.544 ns (slow), target 1.918 ns
  [INFO FLW-0994] clock balance: 3 buffers, mean 1.915 ns against 1.918 ns

What failed on the way
----------------------

- The floorplan trial and its attempts (reve-01): overflow from issue and fetch logic placed in the south, a tree
  over 2.7 ns with the spares, a region kept through the tree.
- The first fine step swapped only one cell or added one, and every swap made the mean earlier (1.882 to
  1.903 ns), so it found nothing at the 1.950 ns target; the pairs were added afterwards.
- The spare clusters took the first row piece at their point's height, wherever it lay, so a point above
  ``u_peel`` could have put its cluster 68 um off; they now take the piece nearest the point.
- At a tree skew bound of 0.2 ns, with the clock gates beside their loads, the SRAM leaf step
  (``flow/macro_clock.tcl``) found no net with room for one more load one level up and stopped the flow (FLW-974).
  The bound is 0.3 ns; the step itself is unchanged, so a future layout can meet that stop again.
