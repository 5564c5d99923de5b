revg-01: revision G to GDS and its sign-off
===========================================

``make revg-src revg`` (flow settings ``flow/config_revg.mk``, 4 threads), then ``signoff run
signoff/tonlesap_fec_revg.toml --record --out build/signoff/revg`` (run revg-rec) and the own checks of the level
(``make scan-sim xcheck clock-check floorplan-revg floorplan-revg-negative LEVEL=revg``, the clock check on
revg-rec's parasitics, ``make outline-revg-negative revg-checks``). The floorplan trials' last round used the
settings of commit 13a32c7 and revg-rec1 those of 962b412; revg-p2 to p12 ran on settings between 962b412 and
413b7ee, each change named below. The layout scripts and settings of revg-rec are those of commit 413b7ee, the RTL that of commit 7538366 (``eco/revg.patch``); the final DEF is 5cbde30a. Trials ran in
folders of their own (``PNR_DIR``, ``FINAL_DIR``), and a quick sign-off of a trial used ``-D variant=revg-pN
--only parasitics,electrical,slack,corners,power``.

Floorplan trials
----------------

Each trial is a layout of ``make revg-synth``'s netlist without spares, to global route, judged by the router's
overflow, placed timing at the slow corner with ideal clocks, timing after global route, wire length, the issue
window's density and the pictures. Arrangement A's outline is 2,092.32 x 1,394.82 um (59.98%), B's 2,109.12 x
1,406.16 um (59.01%), each the first that ``flow/outline_revg.py`` finds.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Trial
     - Change
     - Result
   * - revg-fpA1
     - A; ``u_replay`` held in the channel but for the fetch; bank delay margin 0.0 ns
     - placed +0.954 ns; the SRAM leaf step stopped on a delay buffer that may not be touched (a bank within
       0.02 ns of its capture registers after the delay step)
   * - revg-fpB1
     - B; bank margin 0.03 ns
     - placed +0.736 ns; global route 150 tracks over on 116 gcell edges, mostly ``TopMetal1`` over the gaps
       between the macros; 446 nets cross the lower bank row and the row under it, about 120 of them from
       ``u_replay``'s schedule access, held in the channel, to the solver and the schedule pair
   * - revg-fpA2, A3
     - A; bank margin 0.03 and 0.05 ns
     - the SRAM leaf step stopped where a bank's two ports share a leaf and only one had a delay buffer
   * - revg-fpA4, B2
     - the leaf step ahead of the delay step; only the issue logic, lanes, ingress, egress and wrappers held in
       the channel; issue window at the channel's west end
     - the channel's units spread over the die (egress 1,700 um from its pins); A 18,539 tracks over, B 11,384
       in the main route and setup -1.518 ns after global route. B passed the route check, which did not read
       the router's last message, so the check was corrected (commit f24ce1f)
   * - revg-fpA5, B3
     - the rest of ``u_replay`` joins its neighbours' side; the bank gap over the gap of the row below
     - A 28,979 and B 13,192 tracks over, crowded at the channel's east end
   * - revg-fpA6, B4
     - ``u_replay`` held in the channel but for the fetch and its schedule access
     - A 1 track over after repair, setup +1.014 ns; B no overflow, +0.833 ns
   * - revg-fpA7, B5
     - ingress and egress each held in a half of the channel
     - both without overflow (below)

.. list-table::
   :header-rows: 1

   * - Trial
     - revg-fpA7
     - revg-fpB5
   * - Die
     - 2,918,410 um2
     - 2,965,760 um2
   * - Global route overflow
     - 0
     - 0
   * - Worst edge usage
     - 103% at (1,541, 144) um
     - 96% at (1,584, 1,022) um
   * - Placed setup, slow, ideal clocks
     - +0.954 ns
     - +0.733 ns
   * - Setup after global route, slow
     - +0.955 ns
     - +0.816 ns
   * - Hold after global route, fast
     - +0.150 ns
     - +0.087 ns
   * - Wire length at global route
     - 4.709 m
     - 4.670 m
   * - Issue window density
     - 0.237
     - 0.230

A is taken: it fits the smaller outline, its timing is better and the fetch sits under the schedule pins. In B
the flow also left four of ``u_peel``'s capture registers unfixed, up to 239 um from their pins.

.. list-table::
   :header-rows: 0

   * - .. image:: revg/trial-A-placed.png
     - .. image:: revg/trial-B-placed.png
   * - .. image:: revg/trial-A-congestion.png
     - .. image:: revg/trial-B-congestion.png

Placed cells (top) and the congestion map of the global route (bottom), arrangement A left and B right.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - revg-rec1
     - ``make revg`` with spares, balance target 1.808 ns (revision F's), margins 0.02 ns on the banks and
       0.06 ns on the other SRAM ports; DEF ceb504ec
     - SIGNOFF FAIL: power 8.171 mW against 7.8 mW, slew 0.622 ns at ``u_bank2``'s ``B_DIN[6]`` against 0.595
       ns; own clock check: ``u_dense`` and ``u_sched1`` 0.267 and 0.284 ns early at slow against 0.267 ns (no
       delay buffer fitted their 0.06 ns margin), nine antenna diodes on port nets counted as port logic (the
       check now lists them apart); port registers -0.047, +0.001 and +0.024 ns
   * - revg-p2
     - target 1.823 ns from revg-rec1, 0.03 ns on the other ports
     - own clock check passed; power 8.165 mW
   * - revg-p3
     - ingress held west of the middle of ``u_bank2``, egress east of the middle of ``u_bank3``
     - 2 tracks over at the south-east corner, which was full
   * - revg-p4
     - the south-east corner at 60%
     - routed clean; power 7.920 mW; the input buffers of the ``s_axis_`` pins still 0.20 mW
   * - revg-p5
     - placement density 0.75
     - 1 track over, 4% more wire; not taken
   * - revg-p6, p7
     - ingress west of the banks, with a 360 um channel (p6) or the 400 um one (p7)
     - p6 1 track over, 7.817 mW when routed; p7 1 track over after repair and one ``TopMetal1`` spacing
       violation after detailed routing, 7.756 mW
   * - revg-p8, p9
     - revg-p7 at 59% and 58%
     - p8 one ``TopMetal1`` spacing violation; p9 clean but 8.070 mW and one net at 309.5 fF against 300 fF
   * - revg-p10, p11
     - ingress within 200 um of the west edge, at 60% and 59%
     - p10 clean but 8.056 mW, 305.9 fF on one net; p11 1 track over
   * - revg-p12
     - west and east pins inside the bank halos; repair 10% under the cap and slew limits
     - clean, 7.889 mW; the input buffers stood below ``u_peel``, 550 um from their pins, since the placer adds
       them in no group and the regions kept them out
   * - revg-p13
     - the regions leave 20 um strips at the west and east edges for the port buffers (DEF 5cbde30a, as
       ``make revg``)
     - clean; power 7.777 mW; own clock check passed

From revg-p4 on, the power moved by up to 0.3 mW between layouts of like settings (7.756 to 8.070 mW), mostly in
the clock tree above the gates (2.14 to 2.37 mW) and the input buffers' wires, so the 0.023 mW left under the goal
is small against that spread.

Sign-off
--------

::

  SIGNOFF PASS tonlesap_fec-revg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  figures: die_area_um2=2.9184e+06 power_mw=7.7765 setup_slack_ns=0.4875 hold_slack_ns=0.12845 synth_cells=33856

``goals`` holds the slice interval (2,308 cycles, at most 3,400), the die (2,918,410 um2, at most 3,100,000) and the
power (7.777 mW, at most 7.8). The bench catches 26 of 30 mutants over all modules and 18 of 20 in control logic,
with 98.52% of lines and 96.71% of branches; the survivors are revision F's (0, 19, 21, 31, 100, 105), and ``make
revg-gate-activity`` and ``revg-proofs`` decide them as revision F's checks do. IR drop is 0.045%.

Own checks::

  scan-sim PASS: 8 chains of 676 676 676 676 676 676 673 147 flops shift at 50 ns
  xcheck PASS: control outputs known on 528 clk and 260 pclk cycles
  floorplan-revg: 0 failed; starting utilization 0.5998; issue window 0.325; spare reach 95th percentile 100 um;
      clusters channel 26, solver band 21, south-east corner 3, each as planned
  floorplan-revg-negative: fails with u_rng moved one site, a pin moved along its edge and a cluster moved
  outline-revg-negative: fails on both arrangements
  clock-check PASS, extracted, insertion 2.249 ns and skew 0.319 ns at slow (func), worst SRAM 0.056 ns before
      its first capture register
      corner    reference this level difference   bound
      slow          1.829      1.836     +0.007   0.100  ok
      typ           1.150      1.204     +0.053   0.100  ok
      fast          0.772      0.849     +0.078   0.100  ok
  revg-checks: row proof and its negative, wrapper check (8 of 8 seeds) and its negative, patch files and its
      negative, gate check 12 of 12 runs and its negative, gate activity, revision F's proofs
  dout budget met: wire and setup at most 0.9 ns on every macro (largest 0.331 ns)

Area
----

.. list-table::
   :header-rows: 1

   * - Item
     - Revision F (revf-rec)
     - Revision G (revg-rec)
   * - Die
     - 2,460.96 x 1,640.52 um, 4,037,254 um2
     - 2,092.32 x 1,394.82 um, 2,918,410 um2 (-27.7%)
   * - Core, rows
     - 3,944,164 um2, 428 rows of 5,079 sites
     - 2,839,341 um2, 363 rows of 4,311 sites
   * - Symbol banks
     - 4 x 264,167 um2 (1024x32)
     - 4 x 96,267 um2 (256x32)
   * - All nine macros
     - 1,868,414 um2
     - 1,196,811 um2
   * - Cells in synthesis
     - 33,912
     - 33,856
   * - Standard-cell area, routed
     - 684,854 um2
     - 693,391 um2
   * - Starting utilization
     - 60.01% in revision E's outline
     - 59.98%
   * - Wire length, routed
     - 3.294 m
     - 3.606 m

Power
-----

By group, at the workload, typical corner (``make power-breakdown``, mW):

=================================  ==========  ==========
Group                              Revision F  Revision G
=================================  ==========  ==========
Clock tree buffers and inverters   3.167       3.497
Clock gates                        0.091       0.092
Registers                          2.889       2.887
Combinational and repair buffers   0.703       0.722
SRAM macros                        0.602       0.578
Total                              7.452       7.777
=================================  ==========  ==========

By unit (mW):

=================  ==========  ==========
Unit               Revision F  Revision G
=================  ==========  ==========
``u_solver``       1.597       1.673
``u_replay``       1.453       1.574
``u_cdc``          1.092       1.064
spare cells        0.686       0.743
``u_peel``         0.677       0.644
``u_tuple``        0.288       0.320
``u_regs``         0.249       0.254
``u_apb``          0.242       0.251
``u_ingress``      0.118       0.164
banks              0.539       0.547
others             0.511       0.543
Total              7.452       7.777
=================  ==========  ==========

The tree above the gates takes 2.256 mW (150 cells) against revision F's 2.004 mW (121 cells), and the trees below
the gates 1.025 mW against 0.950 mW: the solver band is 155 um high and 1,400 um long, so the solver's registers and
the spare flops lie farther apart than in revision F's 447 um band. The banks' own power falls from 0.084 to 0.060
mW with the smaller macro. With one K solved once and its ten slices back to back (``make power-stream``),
revision G takes 8.248 mW against revision F's 7.91 mW (run revf-power-01).

Runs that failed outside the layout
-----------------------------------

- The first ``make revg-func`` failed its design check only because ``flow/config_revg.mk``, which revision G's
  ``design.json`` names, did not exist yet; the second passed bench, coverage and mutants.
- The first ``make revg-checks`` from the Makefile stopped at ``revg-gate-check`` with no rule for
  ``/design.json``: its file was included before revision F's, whose reference folder its rules name. The include
  moved (commit c499d61), and the whole target then passed.
- ci-1e0cc51 ran ``.ci/run`` in a clone outside the project's parent folder, where the lock check has nothing to
  compare, so ``signoff-folder-negative`` failed on a run that judged nothing. Repeated in a clone beside the
  project as ci-e694f61, which passed in 653 s.

Rules that changed
------------------

- The SRAM clock delay's late margin of 0.06 ns could not hold on ``u_dense`` and ``u_sched1``: on the stage's
  estimate they stood 0.083 and 0.085 ns before their capture registers at the fast corner, so any buffer broke
  0.06 ns there, and without one they were 0.267 and 0.284 ns early at the slow corner against the bound of 0.267
  ns (revg-rec1). The non-bank ports take 0.03 ns, as in revision F. The banks' margin, from their ``DOUT`` budget,
  is the SRAM leaf step's 0.02 ns.
- The global-route reserve of 0.15 on ``Metal4`` and above held, and so did the spare shares on the final DEF.
- ``flow/spare_points_revg.py`` holds the cluster count at 50, revision E's and F's, rather than taking it from the
  2% rule each run. On the final layout the rule gives the same: 40,306 cells at global placement, 2% in clusters of
  16 is 50.4, so 50 (1.98% of the cells).
- The outline is the first that fits at 60%; the 59% and 58% outlines were laid out but not taken.
- The route check now fails on the router's "more wires than free tracks" message, and the clock check lists an
  antenna diode on a port's net apart from the port registers; both were seen to fail once on a bad input (the
  revg-fpB2 log, the revg-rec1 layout before the change).

Not checked
-----------

- Revision G's layout and check scripts (``flow/*_revg.*``) are copies of revision E's and F's with revision G's
  changes, so that no layout input of a released level changes; a fix in one of them must be carried to the
  other by hand. ``eco/revg/bank_macro.sv`` repeats the proofs' black box of a bank macro with an 8-bit address.

- The power goal is met by 0.023 mW, less than the spread seen between layouts; no run repeated the final layout's
  power from a second placement.
- The power figures rest on the kit's typical-only SRAM views, as revision F's do.
- The wrapper check is simulation of the kit's behavioural models; the row proof is close to structural.
- Release 1.6 (all ten levels from a clean checkout) was not run.
