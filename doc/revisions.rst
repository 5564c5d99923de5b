Revision notes
==============

Every revision of the block is a level of its own, with its own sources, layout and sign-off configuration. The
RTL of revision A is frozen at commit 64b1514, and every later change of function is a patch in ``eco/`` on top
of it. Revisions A to D1 share the outline, the SRAM places, the supply straps and the pins, so each drops into
the same slot of the chip floorplan. Revision E has an outline, pins and slot of its own, which revisions E1 and
F share. Revision G, on smaller symbol banks, has another of its own. Revisions A1 and G1 are revisions A and G
with ECO 5 on their routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 8 12 46 34

   * - Level
     - Revision
     - How it is made
     - Sources and sign-off configuration
   * - ``base``
     - A
     - ``make final``, from the frozen RTL at 9.876 ns
     - ``rtl/``, ``tb/``; ``signoff/tonlesap_fec.toml``
   * - ``eco1``
     - ECO 1 alone
     - ``make eco1``, a script on the routed base
     - ``eco/eco1.patch``; ``signoff/tonlesap_fec_eco1.toml``
   * - ``eco2``
     - B
     - ``make eco2``, a script on the routed eco1
     - ``eco/eco2.patch`` on eco1; ``signoff/tonlesap_fec_eco2.toml``
   * - ``revc``
     - C
     - ``make revc``, synthesized and laid out anew at 9.259 ns
     - ``eco/revc.patch`` on eco2; ``signoff/tonlesap_fec_revc.toml``
   * - ``revd``
     - D
     - ``make revd``, laid out anew with a reserve of spare cells
     - ``eco/revd.patch`` on revc; ``signoff/tonlesap_fec_revd.toml``
   * - ``revd1``
     - D1
     - ``make revd1``, ECO 3 on revision D's routed layout, on Metal1 to Metal4 and Via1 to Via3 alone
     - ``eco/eco3.patch`` on revd; ``signoff/tonlesap_fec_revd1.toml``
   * - ``reve``
     - E
     - ``make reve``, revision D1's function synthesized and laid out anew in a compact outline
     - ``eco/reve.patch`` on revd1's sources; ``signoff/tonlesap_fec_reve.toml``
   * - ``reve1``
     - E1
     - ``make reve1``, ECO 4 on revision E's routed layout, on Metal1 to Metal4 and Via1 to Via3 alone
     - ``eco/eco4.patch`` on reve's sources; ``signoff/tonlesap_fec_reve1.toml``
   * - ``revf``
     - F
     - ``make revf``, revision E1's function with 43 clock gates, synthesized and laid out anew in revision E's
       outline
     - ``eco/revf.patch`` on reve1's sources; ``signoff/tonlesap_fec_revf.toml``
   * - ``revg``
     - G
     - ``make revg``, revision F's function on 256-row symbol banks, synthesized and laid out anew in an outline
       of its own
     - ``eco/revg.patch`` on revf's sources; ``signoff/tonlesap_fec_revg.toml``
   * - ``reva1``
     - A1
     - ``make reva1``, ECO 5 on revision A's routed layout
     - ``eco/eco5.patch`` on ``rtl/`` and ``tb/``; ``signoff/tonlesap_fec_reva1.toml``
   * - ``revg1``
     - G1
     - ``make revg1``, ECO 5 on revision G's routed layout
     - ``eco/eco5_revg.patch`` on revg's sources; ``signoff/tonlesap_fec_revg1.toml``

The specification describes each change (sections Revision B, Revision C, Revision D1, Revision E, Revision E1,
Revision F, Revision G and Revisions A1 and G1), and the integration notes give what differs for the chip.

Revisions A to G carry two faults that ECO 5 mends in A1 and G1, and they are not laid out again.
``SLICE_COUNT`` counts a slice once its last repair word is in the egress queue, up to eight words before it has
left the port. Each reset port clears the other clock's end of the command crossing between that clock's edges,
next to registers that only the other reset clears, so a reset that lands within a flop's setup and hold window
can leave the core's decision or the APB slave's answer inconsistent, with nothing in ``STATUS`` to show it.

Releases
--------

No release holds revisions G, A1 and G1 yet: each is signed off on its own run (revg-rec, reva1-rec, revg1-rec),
and ``make signoff SIGNOFF_ARGS=--release`` over all twelve levels has not been run.

Release 1.5 is commit 98837df (run release-08, ``runs/release-1.5.rst``). ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout of it rebuilt all nine layouts, base to reve1 identical to release 1.4's and revf to
revf-rec's, gave SIGNOFF PASS with the release bars on all nine, passed every own check of every level (revision
F's gate check, unit equivalence, gate-activity check and proofs among them) and exited 0 after 165 minutes.

Release 1.4 is commit 112ec55 (run release-07, ``runs/release-1.4.rst``). ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout of it rebuilt all eight layouts, base to reve identical to release 1.3's and reve1 to
reve1-rec's, gave SIGNOFF PASS with the release bars on all eight, passed every own check of every level (revision
E1's reach check and mutant proof among them) and exited 0 after 134 minutes. It adds revision E1 to release 1.3.
An earlier candidate, 3921e7b (runs release-06 and release-06b), passed every sign-off run and own check in two
parts, after a first run had stopped on its own-check list.

Release 1.3 is commit 729c9ec (run release-05, ``runs/release-1.3.rst``). ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout rebuilt all seven layouts, base to revd1 identical to release 1.2's and reve to reve-rec's,
gave SIGNOFF PASS with the release bars on base, eco1, eco2, revc, revd and revd1, and failed revision E's run on
its record check alone, as reve-rec's figures were committed after the checkout's commit. With them in the
checkout, revision E's run with the release bars was repeated in a folder of its own and gave SIGNOFF PASS
(release-05b). Every own check passed on every level.

Release 1.2 is commit 0fc064c (run release-04). ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
rebuilt all six layouts, each final DEF identical to the one signed off before, gave SIGNOFF PASS with the release
bars on base, eco1, eco2, revc, revd and revd1, and passed every own check.

Release 1.1 is commit b5832bb. ``make signoff`` from a clean checkout of it (release-03) rebuilt the four layouts
of that release, base, eco1 and eco2 byte-identical to release 1.0's and revc to the recorded revc-rec, and passed
every own check on every level. Its base and revc runs gave SIGNOFF PASS, and its eco1 and eco2 runs, killed for
memory while four runs shared the machine, were repeated in the same clone (release-03b, SIGNOFF PASS). ``signoff
run --release`` then gave SIGNOFF PASS on base, eco1, eco2 and revc (release-1.1). Release 1.1 changes only the
testbench hunks of ECO 2's patch for revisions A and B, so their figures below are release 1.0's. They come from
base-rec, eco1-rec and eco2-rec (configurations as in e0be5c0, layouts of the scripts of commit 0cc796b), which the
release runs of both releases repeat.

Release 1.0 is commit e0be5c0 (release-02 and release-1.0).

Revisions A and B
-----------------

Revision B adds two changes as scripts on the routed base. ECO 1 bounds how long the oldest op of the issue window
can be passed over (``make eco1``, on the routed base), and ECO 2 adds the sticky inactive-overflow bit
``STATUS[6]`` (``make eco2``, on the routed eco1).

.. image:: layout.png

(Routed layout of revision A.)

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 12 12 30

   * - Target
     - Specification
     - base
     - eco1
     - eco2 (revision B)
     - Run (commit)
   * - Setup at the slow corner, 9.876 ns
     - no negative slack
     - +1.135 ns
     - +0.467 ns
     - +0.467 ns
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Issue-loop slack kept for ECO 1
     - at least 1.0 ns in the base
     - +1.135 ns
     - 0.67 ns of it used
     - \-
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Hold, fast corner
     - no negative slack
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Slice interval, K = 256, 64 repair
     - at most 3,400 cycles
     - 2,296
     - 2,308
     - 2,308
     - bench ``workload`` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Bench interval against the cycle model
     - equal at K = 256, 10, 255
     - equal
     - equal
     - equal
     - bench ``workload`` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Longest wait of the oldest op, K = 256
     - bounded by ECO 1 (limit 4)
     - 18 cycles
     - 7
     - 7
     - cycle model, not measured by the bench (de9442e)
   * - Bound on that wait, any schedule and stream
     - derived and checked
     - none
     - 49 edges
     - 49 edges
     - ``make model`` and ``make stream-proofs`` (6a483da)
   * - Core insertion delay
     - at most 2.7 ns
     - 1.99 ns; 2.196 ns own check
     - 1.99; 2.206
     - 1.99; 2.206
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); own check in
       release-02 (e0be5c0), release-03 (b5832bb)
   * - Core skew, macro clock pins included
     - at most 0.6 ns
     - 0.156 ns; 0.295 ns own check
     - 0.166; 0.305
     - 0.166; 0.305
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); own check in
       release-02 (e0be5c0), release-03 (b5832bb)
   * - Static IR drop
     - at most 3% per rail
     - 0.044% at 20.96 mW
     - 0.044% at 20.98 mW
     - 0.044% at 20.99 mW
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Outline
     - 1.5:1, 46%; die at most 5,252,253 um2
     - 2,807.04 x 1,871.10 um, 5,252,252.544 um2
     - same
     - same
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Cells moved or removed by the step
     - at most 150
     - \-
     - 0 (253 added)
     - 0 (20 added)
     - eco1-rec, eco2-rec ``[frozen]``; own check in release-02 (e0be5c0), release-03 (b5832bb)
   * - Equivalence with the (patched) RTL
     - proved
     - sign-off equiv and rtl
     - same, and the equivalence tool in two steps
     - same, and the tool in two steps
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); tool in release-02
       (e0be5c0), release-03 (b5832bb)
   * - Cells without buffers and ties
     - about 31,000 (limit 62,000)
     - 30,558 (32,736 all)
     - 30,501
     - 30,559
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - DRC, LVS
     - clean
     - 0, clean
     - 0, clean
     - 0, clean
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Coverage, lines / branches
     - 90%
     - 97.98% / 96.20%
     - 97.99% / 96.22%
     - 98.23% / 96.52%
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Mutants caught, all / control
     - bars of the sign-off command
     - 29/30, 18/20
     - 29/30, 18/20
     - 29/30, 18/20
     - base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb)
   * - Schedule size, every K
     - at most 6,144 op slots
     - 4,664 at K = 255
     - same
     - same
     - ``model/check_all_k.py`` in CI (e0be5c0)

Every target of the table is met in the run named, and ``tb/pending`` is empty. The drop figure feeds the grid at
every TopMetal1 pin and leaves out the chip grid's own drop. The longest wait is the cycle model's. The bench
matches the model's slice interval cycle for cycle but cannot see the window, so it prints the model's figure.

Open or weak on revisions A and B:

- The longest wait of the oldest op is the cycle model's figure. The bench prints it (``FIGURE oldest_wait``)
  but does not measure it, because the sign-off's design check refuses a bench that reaches inside the design.
- ECO 1 took 0.67 ns of the issue loop's 1.0 ns reserve, more than the one gate level that the plan counted on,
  because the oldest entry's bank set has to reach all 14 younger entries (run eco1-01).
- Hold margin is thin, +80 ps at the fast corner on an SRAM data input, on every level of A and B.
- The equivalence tool proves each ECO step in two steps (the patched RTL's own synthesis, then the final netlist
  against it). The direct proof of the final netlist against the patched RTL ended with no answer.
- The mutants that survive the sign-off's draw (1 of 30, and 2 of 20 in control logic) are the three that are
  proved to change no output (``make mutant-proofs``). The proofs' assumptions are listed in the bench section of
  the specification.
- The core reset of revisions A and B reaches its flops through timing repair's buffer chains (up to 22 deep).
  Their recovery slack is +4.35 ns and their removal is met in the released runs, and the reset deasserts from its
  synchronizer on a clock edge, so the chains cost only slack. The released layouts keep them, and revision C has
  a planned tree.
- Revisions A and B keep their ``[[retimed]]`` entry on the egress last flags, whose names pair crosswise in the
  register-by-register check (run syn-03). Revision C declares the flags as a packed vector, and its configuration
  passes that check with no such entry (revc-01).
- The sign-off register-by-register check settles some compare points by random simulation rather than proof
  (8 points, ``u_cdc.c_rdata`` from bit 26, on the released levels; the check of revc-01 prints no such note).
  The equivalence tool's proof of each synthesized netlist against its RTL covers every register, those
  included (``make equiv``, the ECO steps' ``equiv-eco1`` and ``equiv-eco2``, and for revision C the run in
  revc-01), and the sign-off equivalence check proves each final netlist against that synthesis.
- Metastability is not modelled in any simulation. The block's GDS was not run against the density rules, which
  the chip team runs after its fill (integration notes, Checks left to the chip).

Revision C at 108 MHz
---------------------

Revision C (``revc``) is revision B's function in RTL (``eco/revc.patch`` on the two ECO patches) at 9.259 ns,
laid out anew in the same outline and pins (``make revc``, ``signoff/tonlesap_fec_revc.toml``). It is signed off.
revc-rec gives SIGNOFF PASS with ``--record`` (29 checks passed) on the layout of the scripts of commit d0ad08f,
whose final DEF the clean build of release 1.1 (b5832bb) reproduced byte for byte.

.. image:: layout_revc.png

(Routed layout of revision C.)

.. list-table::
   :header-rows: 1
   :widths: 20 18 34 28

   * - Target
     - Specification
     - revc
     - Run (commit)
   * - Setup at the slow corner, 9.259 ns
     - no negative slack
     - +0.292 ns
     - revc-rec (a897f39); release-1.1 (b5832bb)
   * - Hold, fast corner
     - no negative slack
     - +0.034 ns
     - revc-rec (a897f39); release-1.1 (b5832bb)
   * - Issue loop, slow corner, sign-off parasitics
     - \-
     - +0.29 ns (revision B: +0.47 at 9.876 ns, -0.15 at 9.259 ns)
     - revc-01 (d0ad08f)
   * - SRAM DOUT wire and capture setup
     - at most 0.9 ns
     - 0.33 ns on the banks, 0.44 ns worst
     - revc-01 (d0ad08f)
   * - Core insertion, skew over every sink
     - at most 2.7 ns, 0.6 ns
     - sign-off clocks check passes; own check 2.218 ns, 0.316 ns (slow)
     - revc-rec (a897f39); own clock check in release-03 (b5832bb)
   * - SRAM clock against its capture registers
     - never later; early within 0.6 ns less the spread
     - met at every corner; worst macro -0.058 ns (earlier than its registers), most early 0.240 ns against
       0.448 ns at slow
     - own clock check in release-03 (b5832bb)
   * - Mean arrival at the port registers against revision A
     - within 0.1 ns at each corner
     - +0.087, +0.046, +0.013 ns (slow, typ, fast)
     - own clock check in release-03 (b5832bb)
   * - Core reset
     - planned tree, recovery and removal reported
     - 4 buffers deep, +6.83 / +0.27 ns
     - revc-01 (d0ad08f)
   * - Slice interval, K = 256, 10, 255
     - equal to revision B
     - 2,308, 264, 2,806
     - revc-rec bench (a897f39)
   * - Equivalence with revision B
     - proved
     - top without the issue window by matched registers (12,471 points); the issue window by k-induction from
       reset
     - ``make revc-equiv`` (389ef35; repeated on the sources of 2c2d8cc, revc-equiv-2)
   * - Oldest-op wait, RTL assertion
     - at most 49 edges (L (R + 1) + R with both streams)
     - longest 7 in the workload; the assertion fails at a bound of 6
     - revc-rec bench, ``make revc-wait-negative`` (174fbe4)
   * - Set and clear of ``STATUS[6]`` in one cycle
     - the set wins
     - ``solve_abort`` passes at 9.259 ns; fails on a copy where the clear wins
     - revc-rec bench, ``make clear-wins-negative`` (4e0e4dc)
   * - Pins against revision A
     - identical
     - 174 of 174 pins equal
     - own floorplan check in release-03 (b5832bb)
   * - Scan shift
     - every chain
     - 667 x 6, 663, 147 flops
     - own scan check in release-03 (b5832bb)
   * - IR drop, DRC, LVS
     - 3%, clean
     - 0.05% at 22.27 mW; DRC clean; LVS clean
     - revc-rec (a897f39); release-1.1 (b5832bb)
   * - Cells at synthesis
     - reported against revision B
     - 33,128 (30,917 without buffers and ties) against 32,793 (30,568)
     - revc-01 (389ef35)
   * - Coverage, lines / branches
     - 90%
     - 98.25% / 96.55%
     - revc-rec (a897f39)
   * - Mutants caught, all / control
     - bars of the sign-off command
     - 29/30, 18/20 (survivors proved on revision C's sources)
     - revc-rec (a897f39), ``make mutant-proofs`` (4e0e4dc)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS: 29 passed with --record, 30 with --release
     - revc-rec (a897f39); release-1.1 (b5832bb)

Open or weak on revision C:

- Hold slack on revision C is +0.034 ns at the fast corner, thinner than the +0.080 ns of revisions A and B.
- The wait bound of 49 edges rests on three facts about the stream grants, proved on the RTL by ``make
  stream-proofs``. The Murphi model's exact longest wait (37) is the model's, and the bench's longest is 7.
- The issue-window miter (``tb/revc/issue_miter.sv``) repeats the window's port list for each revision and for
  the replay engine's instance of it.
- The stream proofs' harness (``model/streams/streams_top.sv``) wires ingress, egress and the replay engine by
  hand as the top does. It is not checked against ``rtl/tonlesap_fec.sv``, as with the table proof's
  ``tb/proofs/rng_core.sv``.
- The clock balance with the chip holds by the project's check (mean at the port registers), but the timing
  views' insertion figure, the latest sink of the whole tree, moves by 0.104 ns at the slow corner. The
  integration notes say so.

Revisions D and D1
------------------

Revision D (``revd``) is revision C's function laid out again with a reserve of spare cells, as a new base-layer
stepping with ``ID`` 0x5246_0200 (``eco/revd.patch``, ``make revd``, ``signoff/tonlesap_fec_revd.toml``). It has
48 clusters of 16 cells and two ties on an 11 x 7 grid of about 250 um, with the points in an SRAM or halo
dropped, 864 spare cells (2.1%). Revision D1 (``revd1``) is ECO 3 on revision D's routed layout, on Metal1 to
Metal4 and Via1 to Via3 alone. A write to ``DROP_COUNT`` clears it, and ``ID`` reads 0x5246_0201
(``eco/eco3.patch``, ``make revd1``, ``signoff/tonlesap_fec_revd1.toml``). Revisions A, B and C stay as released
in 1.1, and D1 applies to D only.

.. image:: layout_revd_spares.png

(Revision D's placement with the spare cells in red.)

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Target
     - Specification
     - revd
     - revd1
     - Run (commit)
   * - Setup at the slow corner, 9.259 ns
     - no negative slack
     - +0.471 ns
     - +0.471 ns
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - Hold, fast corner
     - no negative slack
     - +0.122 ns (into u_bank2's SRAM; revision C +0.034 ns)
     - +0.122 ns (the same path)
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - Core insertion, skew (own check, slow)
     - at most 2.7 ns, 0.6 ns
     - 2.114 ns, 0.402 ns
     - 2.115 ns, 0.402 ns
     - revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c)
   * - SRAM clock against its capture registers
     - never later
     - worst -0.077 ns at slow
     - same tree
     - revd-rec (bb48dd3); release-04 (0fc064c)
   * - Mean arrival at the port registers against revision A
     - within 0.1 ns
     - +0.007, +0.012, +0.020 ns
     - +0.007, +0.013, +0.020 ns
     - revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c)
   * - Pins against revision A
     - identical
     - 174 of 174
     - same DEF section
     - revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c)
   * - Spare cells
     - about 43 clusters, about 2%
     - 48 clusters, 864 cells, 2.10%
     - 28 gates used, 692 gates and 48 flops left
     - revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c)
   * - Masks changed by the metal-only step
     - Metal1 to Metal4 and Via1 to Via3 only
     - \-
     - only those; every placed cell identical
     - revd1-part (``make revd1-masks``) and sign-off frozen check; release-04 (0fc064c)
   * - Timing of the changed paths
     - met at 9.259 ns
     - \-
     - worst setup +3.311 ns (drop_count[15]), hold at least +0.399 ns
     - revd1-part (e2f2cdf); release-04 (0fc064c)
   * - Scan shift
     - every chain, spares included
     - 674 x 6, 669, 147
     - same
     - revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c)
   * - IR drop, DRC, LVS
     - 3%, clean
     - 0.054%; clean; clean
     - 0.054%; clean; clean
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - Cells at synthesis (no spares)
     - reported
     - 33,076
     - 33,171 (revision D1's RTL)
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - Coverage, lines / branches
     - 90%
     - 98.25% / 96.55%
     - 98.34% / 96.70%
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - Mutants caught, all / control
     - bars of the sign-off command
     - 29/30, 18/20
     - 29/30, 18/20
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)
   * - ECO 3 wrong copies
     - bench fails
     - \-
     - fails on a clear that loses its drop and on a refused write
     - ``make eco3-negative`` (8715a33); release-04 (0fc064c)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed with --record, 30 with --release
     - SIGNOFF PASS, 30 passed with --record (frozen included), 31 with --release
     - revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c)

Revision D's record is run revd-01 and revision D1's is run revd1-01. Release-04 repeated every sign-off figure of
the table with the release bars and every own check on the same DEFs. Every target of the table is met, and what
follows is open or weak. The two deviations of the metal-only step from the plan, the first two items below, are
not rows of a pending list, because the specification's ``tb/pending`` is locked and the sign-off command takes
one list only. They stand here and in run revd1-01.

Open or weak on revisions D and D1:

- ECO 3's ``slice_dropped`` load joins its net at a scan input 1,005 um away, because the router found no clean
  way onto the nearer pin and joining a kept wire at a point other than a pin was refused by the router (run
  revd1-01).
- The tie nets of the spare clusters used, and the D nets of the rewired flops, were routed afresh on Metal1 to
  Metal4 rather than kept and cut. None had held-layer wire, so every held mask is unchanged.
- Spares that the router could not reach cleanly are left out by name (``ECO3_AVOID`` in
  ``flow/eco/revd1.mk``). The list holds for this revision D layout only.
- The metal-only step's own route check counts only the router's faults on the new connections. The scratch
  DEF's fixed shapes show 442 faults of their own (a patch cut off its wire is narrower than the minimum width),
  which the merged wiring does not have. The merged layout is judged by the sign-off's router check and
  design-rule decks, which pass.
- revd1-rec's log also holds the last lines of the failed revd1-01 run, which was still running in the same
  output folder. The verdict and figures used are revd1-rec's own (run revd1-01).
- The project's SRAM-input hold report (``make build/revd/sram_hold.txt``) puts the worst SRAM input at
  +0.139 ns, the sign-off's timing at +0.122 ns. The sign-off's figure is the one given.
- ``flow/eco/eco3_points.py`` repeats the command-line and simulation set-up of ``flow/eco/find_points.py``.
- Revision D's clock balance with revision A rests on a calibrated target (revision A's mean plus revision D's
  own offset between the stage estimate and extraction, measured on an earlier layout of the same floorplan).

Revision E, the compact derivative
----------------------------------

Revision E (``reve``) is revision D1's function, ECO 3 in RTL, with ``ID`` 0x5246_0300, synthesized and laid out
anew in an outline that ``flow/outline.py`` derives from its netlist: a 1.5:1 die of 2,460.96 x 1,640.52 um
(4,037,254 um2 against the specification's 4,100,000) at 0.6003 starting utilization, with revision A's macro
arrangement around a 400 um channel and revision A's pin script. The floorplan trial (run reve-01) settled the
placement density, the channel region at global placement and the clock tree settings; the layout and its
sign-off are run reve-02, the floorplan check run reve-fp.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Figure
     - Run, commit
   * - Setup, slow, no negative slack
     - +0.417 ns
     - reve-rec, 3218c23
   * - Hold, fast, no negative slack
     - +0.102 ns
     - reve-rec, 3218c23
   * - DOUT wire and capture setup, at most 0.9 ns
     - 0.328 ns at most (``u_rng``, ``u_bank2``)
     - reve-02 (flow report), 3218c23
   * - IR drop, at most 3%
     - 0.066% (21.52 mW)
     - reve-rec, 3218c23
   * - Insertion / skew (own check, slow), at most 2.7 / 0.6 ns
     - 2.143 / 0.380 ns
     - reve-02, 3218c23
   * - Port registers against revision A, within 0.1 ns (slow, typ, fast)
     - -0.042, +0.003, +0.038 ns
     - reve-02, 3218c23
   * - Global-route overflow before detailed routing
     - 0
     - reve-02, 3218c23
   * - Die area, at most 4,100,000 um2
     - 4,037,254 um2
     - reve-rec, 3218c23
   * - Starting utilization, 60% within half a percent
     - 0.6003
     - reve-fp, f62f97d
   * - Issue window density, at most 55%
     - 0.463
     - reve-fp, f62f97d
   * - Spare reach, 95th percentile at most 150 um
     - 117 um (largest 463 um)
     - reve-fp, f62f97d
   * - Slice interval, K = 256, at most 3,400 cycles
     - 2,308
     - reve-rec, 3218c23
   * - Coverage, lines / branches; mutants all / control
     - 98.34 / 96.70%; 29/30, 18/20
     - reve-rec, 3218c23
   * - DRC, LVS, scan through every chain, four-state check
     - clean, clean, 8 chains, pass
     - reve-rec and reve-02, 3218c23

Open or weak in revision E:

- Revision E builds its tree at a skew bound of 0.3 ns. At 0.2 ns the SRAM leaf step of the clock tree
  (``flow/macro_clock.tcl``) once stopped the flow, because the net one level above a macro's leaf had no room
  for another load. The step now hands such a leaf to a sibling net with room within 400 um, or leaves it with a
  warning (run reve-03). On revision E's placement a 0.2 ns bound fills no such net, and the tree then misses the
  2.7 ns insertion limit (2.817 ns at slow), so 0.3 ns stays.
- The largest register-to-spare distance is 463 um, for the capture registers of ``u_peel`` in the 30.6 um band
  over it, which holds one cluster.
- The balance target rests on two extracted passes of this layout (reve-p1 and reve-p2a); a changed placement or
  tree needs them again.
- Revision E's scripts repeat parts of revision D's and revision A's, which stay as released so that those levels
  rebuild byte for byte: the cluster creation of ``flow/spares.tcl`` in ``flow/spares_logic.tcl``, the set-up of
  ``flow/clock_balance.tcl`` in ``flow/clock_balance_fine.tcl``, ``flow/cts_post_revd.tcl`` in
  ``flow/cts_post_reve.tcl``, and the sizes file and report of ``flow/floorplan.py`` in ``flow/outline.py``.

Revision E1, the drop cause on revision E's metal masks
-------------------------------------------------------

Revision E1 (``reve1``) is ECO 4 on revision E's routed layout: ``STATUS[7]`` and ``STATUS[8]`` record whether a
dropped slice ended early or ran on, and ``ID`` reads 0x5246_0301. ``make reve1`` maps it onto 22 of revision E's
spares (3 flops, 1 ``buf_4``, 18 gates) and changes only Metal1 to Metal4 and Via1 to Via3. Unlike revision D1's
step it rips up and reroutes the neighbours in the way, in scripted rounds, and leaves no spare or anchor out by
name; the nets with held-layer wiring and the clock nets are never ripped up. The run records are reve1-01 (the
step and its first sign-off) and reve1-02 (the reach rule as restated, the two new bench cases, mutant 102's proof
and the second sign-off on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Figure
     - Run, commit
   * - Setup, slow, no negative slack
     - +0.417 ns
     - reve1-rec, ba6e6c2
   * - Hold, fast, no negative slack
     - +0.102 ns
     - reve1-rec, ba6e6c2
   * - IR drop, at most 3%
     - 0.066% (21.53 mW)
     - reve1-rec, ba6e6c2
   * - Only Metal1 to Metal4 and Via1 to Via3 differ from revision E; every cell in place
     - pass (``make reve1-masks``), and the negative run fails
     - reve1-01, ba6e6c2
   * - Reach of every spare used but the cause driver, at most 250 um (to every pin of a created net, the
       nearest earlier pin of an existing net, the join pin of a net never ripped up)
     - all 22 spares pass; at most 173.7 um on a created net, 222.1 um on an existing one, 135.7 um at a join
     - reve1-reach2, 16a2036
   * - New nets at most 1.5 x path + 20 um, rerouted at most 1.2 x length + 20 um
     - 46 and 7 nets, all within
     - reve1-01, ba6e6c2
   * - Insertion / skew (own check, slow), as revision E
     - 2.144 / 0.380 ns (E: 2.143 / 0.380)
     - reve1-01, ba6e6c2
   * - Port registers against revision A, as revision E (slow, typ, fast)
     - -0.042, +0.004, +0.038 ns (E: -0.042, +0.003, +0.038)
     - reve1-01, ba6e6c2
   * - Coverage, lines / branches; mutants all / control
     - 98.35 / 96.73%; 29/30, 17/20 (mutant 102 proved equivalent by ``make reve1-proofs``)
     - reve1-rec2 and reve1-proofs, 487ddf8
   * - DRC, LVS, scan through every chain, four-state check
     - clean, clean, 8 chains with all 50 spare flops, pass
     - reve1-rec2, 487ddf8; reve1-01, ba6e6c2

Open or weak in revision E1:

- A spare is skipped wherever a net that is never ripped up covers one of its pins on Metal1, Via1 or Metal2, even
  where part of the pin stays free (74 spares).
- Control mutant 102 (``fec_solver.sv``, line 1030) was proved equivalent in revision E's run and timed out in its
  proof in revision E1's, so the sign-off command counts it as a survivor (17 of 20, bar 70%). ``make reve1-proofs``
  proves it equivalent with the project's mutant proofs (PDR and induction); the command's figure stays as given.
  The claim names the solver's state codes as numbers, and its negative run shows only that a column fetch is
  reached, not that the mutant ever changes ``fetch_return`` from reset (that claim reached no verdict in 9
  minutes).
- The test of a clear in the first cycle after ``presetn`` checks the refusal (``apb_pslverr``, no command at the
  core), not the number of wait states, which depends on the ``pclk`` phase at release. Its port watch needs an
  idle ingress.
- The reach of a spare on an existing net is measured to the nearest pin that the net had in revision E, which
  for ``u_regs._0377_`` and ``u_apb._098_`` is the register input that the step moved to the new OR gate.
- Revision E1's scripts repeat parts of revision D1's, which stay as released so that revision D1 rebuilds byte
  for byte: the spare and pin procedures of ``flow/eco/eco3.tcl`` in ``flow/eco/eco4.tcl``, the search by function
  of ``flow/eco/eco3_points.py`` in ``flow/eco/eco4_points.py``, the scratch DEF writing of
  ``flow/eco/eco3_wires.py`` in ``flow/eco/eco4_wires.py`` and the negative loop of ``eco/eco3.mk`` in
  ``eco/eco4.mk``.

Revision F, the power recovery
------------------------------

Revision F (``revf``) is revision E1's function, ECO 4 in RTL, with wider and finer clock gating and ``ID``
0x5246_0400, synthesized and laid out anew in revision E's die, rows, SRAM places, pins, supply grid and channel
region (``eco/revf.patch``, ``make revf``). The power plan of ``make revf-power-plan`` forecast at least 8.37 mW at
the workload; the sign-off gives 7.452 mW against revision E's 21.52 mW and the goal of at most 15.0 mW (run
revf-rec). Its records are runs revf-01 (layout and sign-off) and revf-power-01 (power by group, unit and gate,
the SRAMs' exclusive-enable estimate and the streaming figure, beside revision E's).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Revision F
     - Run, commit
   * - Power at the workload, typical, at most 15.0 mW
     - 7.452 mW (clock 3.26, registers 2.89 mW)
     - revf-rec, 695005c
   * - Setup, slow, and hold, fast, no negative slack
     - +0.443 ns, +0.116 ns
     - revf-rec
   * - Insertion and skew (own check, slow), at most 2.7 and 0.6 ns
     - 2.085 and 0.296 ns
     - revf-rec
   * - Port registers' mean clock arrival against revision A, within 0.1 ns
     - -0.004, +0.038 and +0.053 ns at slow, typ and fast
     - revf-rec
   * - DOUT wire and capture setup, at most 0.9 ns
     - at most 0.528 ns (``u_sched1``)
     - flow report of revf-rec's layout
   * - Capture registers within 48 um, issue window density at most 55%, spare reach 95th percentile at most 150 um
     - met; reach 116 um
     - ``make floorplan-revf``
   * - Die, outline, pins, SRAM places and grid of revision E
     - 4,037,254 um2, each identical to revision E's final DEF
     - ``make floorplan-revf``
   * - IR drop, at most 3%
     - 0.038%
     - revf-rec
   * - Coverage, lines and branches; mutants, all and control
     - 98.52% and 96.71%; 26 of 30 and 17 of 20
     - revf-rec
   * - Function against revision E1
     - the gate check (12 of 12 runs), unit equivalence (every unit proved), their negatives, the gate-activity
       check and the proofs of the other survivors
     - ``make revf-gate-check``, ``revf-equiv``, ``revf-gate-activity``, ``revf-proofs``
   * - DRC, LVS, scan through every chain, four-state check
     - clean, clean, 8 chains, pass
     - revf-rec

Open or weak in revision F:

- Rules changed for revision F to pass, each recorded in run record revf-01: the idle assertions need the
  sampled reset released (the four-state check failed at the reset-release edge); the floorplan check holds the
  spare clusters to the shares at global placement, not to the final DEF's; the clock check leaves clock-gate
  enables that port logic reaches out of the port registers' mean instead of failing; the gate check and the unit
  proofs use a reference copy of revision E1 with its old gates open in reset. Flow margins lowered to close the
  layout: the global-route reserve on Metal4 to TopMetal1 (0.15 to 0.10) and the SRAM delays' late margin (0.06 to
  0.03 ns). No sign-off limit, bench test or locked file changed.
- Revision F's gates open in reset, revision E1's two old ones included. The gate check and the unit proofs
  compare revision F with a copy of revision E1 whose solver and engine gates open in reset too; against
  revision E1 as written, ``u_replay.u_issue.oldest_banks`` keeps the simulator's start value after power-on and
  the engine's lane registers without a reset hold through reset, so that unit is not proved at its ports.
- The spare clusters are held to the points of the flow's placement by logic. On the final DEF the spine holds 23
  clusters against a share of 25 of the placed area and the east strip 6 against 4, since repair, legalization and
  the clock trees move area after the spares are placed.
- The balance target was derived once, from revf-rec1's tree; its pass at 1.930 ns (revf-p2) missed setup.
- Mutant 31's proof holds only while the solver never enters ``S_TAIL_DENSE`` with ``base_q[5:0]`` at 0; mutant
  110's negative run shows only that a column fetch is reached. The sign-off counts all seven survivors.
- The unit proofs and the solver's mutant proofs take ``scan_en`` low and resets as synchronous.
- The power figures rest on the kit's typical-only SRAM views, which weigh the memories' enables as independent;
  weighed as exclusive, the SRAMs take about 3 mW more on either revision (run revf-power-01).
- Revision F's gates stand at the mean of the buffers below them rather than at the median of their loads, which
  the plan asks and ``flow/clock_gates.tcl`` gives revision E's gates; no layout was tried with the median.
- The power plan's solver phases are not the RTL's: the RTL gates the solver by the states in which each register
  is written (13 gates) and the tuple generator by block (9 gates), and revf-power-01 compares by those groups.

Revision G, the smaller symbol banks
------------------------------------

Revision G (``revg``) is revision F's function, clock gates included, with each symbol bank on the kit's 256x32
two-port macro and ``ID`` 0x5246_0500, synthesized and laid out anew in an outline of its own (``eco/revg.patch``,
``make revg``). The patch changes only the bank wrapper and the ``ID`` lines. Its record is run revg-01 (floorplan
trials, layout, sign-off, area and power beside revision F's).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Revision G
     - Run, commit
   * - Die, at most 3,100,000 um2
     - 2,092.32 x 1,394.82 um, 2,918,410 um2, 59.98% starting utilization
     - revg-rec, 413b7ee
   * - Power at the workload, typical, at most 7.8 mW
     - 7.777 mW (clock 3.59, registers 2.89 mW)
     - revg-rec
   * - Setup, slow, and hold, fast, no negative slack
     - +0.488 ns, +0.128 ns
     - revg-rec
   * - Insertion and skew (own check, slow), at most 2.7 and 0.6 ns
     - 2.249 and 0.319 ns
     - revg-rec
   * - Port registers' mean clock arrival against revision A, within 0.1 ns
     - +0.007, +0.053 and +0.078 ns at slow, typ and fast
     - revg-rec
   * - DOUT wire and capture setup, at most 0.9 ns
     - at most 0.331 ns
     - flow report of revg-rec's layout
   * - Capture registers within 48 um, issue window density at most 55%, spare reach 95th percentile at most 150 um
     - met; issue window 0.325, reach 100 um
     - ``make floorplan-revg``
   * - IR drop, at most 3%
     - 0.045%
     - revg-rec
   * - Coverage, lines and branches; mutants, all and control
     - 98.52% and 96.71%; 26 of 30 and 18 of 20
     - revg-rec
   * - Function against revision F
     - row proof on revision F's RTL, wrapper check on the kit's models, the patch's file list, revision F's gate
       check, gate-activity check and proofs on revision G's copy, each negative failing
     - ``make revg-checks``
   * - DRC, LVS, scan through every chain, four-state check
     - clean, clean, 8 chains, pass
     - revg-rec

Open or weak in revision G:

- The power goal is met by 0.023 mW. Layouts of like settings ranged from 7.756 to 8.171 mW, mostly in the clock
  tree above the gates, so a change to the layout may miss it; the tree takes 0.33 mW more than revision F's, as
  the solver band is 155 um high against revision F's 447 um.
- The SRAM clock delay's late margin of 0.06 ns could not hold on ``u_dense`` and ``u_sched1`` (run revg-rec1);
  the non-bank ports keep revision F's 0.03 ns and the banks 0.02 ns. The global-route reserve of 0.15 and the
  spare shares on the final DEF held.
- Ingress is held beside its pins and egress in the channel's east part by placement regions, and the regions
  leave 20 um strips at the west and east edges for the port buffers, which the placer adds in no group.
- Arrangement B was judged on global route only; its flow left four of ``u_peel``'s capture registers unfixed.
- The row proof is close to structural, and its negative's counterexample is found in a model looser than the
  design. The wrapper check simulates the kit's behavioural models over the traffic drawn.
- Two own checks changed on revision G's runs, each seen failing on its bad input: the route check reads the
  router's "more wires than free tracks" message (it passed trial revg-fpB2), and the clock check lists antenna
  diodes on port nets apart from the port registers (revg-rec1 failed on nine).
- Revision G's layout and check scripts (``flow/*_revg.*``) copy revision E's and F's with revision G's changes,
  so that no layout input of a released level changes; a fix in one must be carried to the other by hand.
- Release 1.6 has not been run.

Revisions A1 and G1, ECO 5
--------------------------

Revisions A1 (``reva1``) and G1 (``revg1``) are revisions A and G with ECO 5, made by one script on each routed
layout (``make reva1``, ``make revg1``; specification, Revisions A1 and G1). ``SLICE_COUNT`` counts a slice once
its TLAST word has been transferred at the egress port, and each reset port reaches the other clock's end of the
command crossing through a falling-edge and a rising-edge flop of that clock. The script adds one gate and two
clock inverters with the buffers of their repair, rewires the four synchronizer flops, and moves no cell. ``ID``
is that of revision A or G. The record is run eco5-01.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Target
     - Revision A1
     - Revision G1
     - Run, commit
   * - Setup, slow, and hold, fast, no negative slack
     - +0.868 ns, +0.080 ns
     - +0.174 ns, +0.128 ns
     - reva1-rec, revg1-rec; 44b06bd
   * - Power at the workload, typical (revision G: at most 7.8 mW)
     - 20.97 mW
     - 7.779 mW
     - reva1-rec, revg1-rec
   * - IR drop, at most 3%
     - 0.044%
     - 0.045%
     - reva1-rec, revg1-rec
   * - Die area (A: at most 5,252,253 um2; G: at most 3,100,000 um2)
     - 5,252,253 um2
     - 2,918,410 um2
     - reva1-rec, revg1-rec
   * - Insertion and skew (own check, slow), at most 2.7 and 0.6 ns
     - 2.196 and 0.295 ns
     - 2.249 and 0.319 ns
     - ``make clock-check`` on each run's parasitics
   * - Coverage, lines and branches; mutants, all and control
     - 98.08% and 96.34%; 29 of 30 and 18 of 20
     - 98.60% and 96.81%; 26 of 30 and 18 of 20
     - reva1-rec, revg1-rec
   * - Cells added and moved against the start (at most 20 and 0)
     - 13 and 0
     - 12 and 0
     - ``[frozen]`` of each run
   * - DRC, LVS, scan through every chain, four-state check, reset crossing
     - clean, clean, 8 chains, pass, pass
     - clean, clean, 8 chains, pass, pass
     - reva1-rec, revg1-rec; own checks

Open or weak in revisions A1 and G1:

- ``ID`` does not tell A1 from A or G1 from G, so software cannot see whether a part carries ECO 5.
- The far end's clear comes before the near end's reset-cleared toggle can show there only while the reset port
  reaches the falling-edge flop less than half a ``pclk`` period after the toggle's change reaches its
  synchronizer. In revision G1 the constraints give it (9.259 ns). In revision A1 they bound the path only to
  9.876 ns, which with the flop's 0.20 ns setup is over the 10 ns, so there it rests on the layout: 0.387 ns for
  ``rst_n`` and 0.447 ns for ``presetn`` (revision G1: 0.392 and 0.505 ns), held under the limits less 0.5 ns by
  ``make eco5-reset-paths``. The crossing model checks the order on the edge counts that the bound gives, and no
  simulation with delays covers the RTL beyond the skew sweep of the crossing's own units (run eco5-01).
- The new worst setup path runs from ``m_axis_tready``, through its input buffer (``sg13g2_buf_1``), the new gate
  and the slice counter's increment: +0.868 ns in A1 against revision A's +1.135 ns, and +0.174 ns in G1 against revision G's +0.488 ns.
- An answer that the core sent before ``rst_n`` can now end an access without ``apb_pslverr`` up to 2.5 ``pclk``
  periods after the reset, and the bench copies hold the RTL to that and to the start-up read at the third edge.
  These two bench bounds follow the specification's new rows, and differ from the locked bench's.
- Metastability is not modelled in any simulation; the reset-crossing check is structural and passes two
  rising-edge flops as well, while the equivalence checks of the sign-off hold each register's edge.
- The own clock check changed to pass on them: a sink that takes the falling edge is counted by the tree's delay
  of that edge (2.170 ns in A1) rather than by its rising clock half a period later (7.005 ns). It was seen to
  fail on A1 before the change, and revision A's figures are unchanged by it.
- The crossing model's checks were widened with the new reset order: an acknowledge with no request open and a
  request while the last one is open are allowed at an edge after which a reset clears that end (the RTL ignores
  them there), and an access may end with an error whenever a reset came during it. CI runs ECO 5's test and the
  reset-crossing negative on revision A alone; ``make signoff`` runs both revisions.
- ``flow/eco/eco5.tcl`` ends with the same legalize, repair and route steps as ``flow/eco/eco2.tcl``, repeated
  rather than shared, so that no released level's script changes.
- The test's name ``slice_count_sent`` and the crossing's ``reset_crossing`` stay in the specification's locked
  pending list, as both faults remain in revisions A to G; on A1 and G1 nothing listed fails.

Checks of each revision
-----------------------

``make signoff`` runs, after the sign-off runs, the project's own checks on every level with that level's
extracted parasitics. These are scan shift through every chain, a four-state check of the control outputs after
reset, and clock insertion and skew on the final layout. The ECO steps eco1 and eco2 add the moved-cell check and
the equivalence tool's proof. Revisions C, D and D1 add the clock balance against revision A and the floorplan
check with revision A's pins, revision D the floorplan check's negative run, and revision D1 the mask comparison.
Revision E adds the clock balance against revision A and its own floorplan check (outline, capture rows, pins by
edge, layer and order, region densities, spares and their reach) with its negative run. Revision E1 adds the mask
comparison against revision E, the length check of its new and rerouted nets and the reach check of its spares,
each with its negative run, and the proof of control mutant 102. Revision F adds its floorplan check against
revision E's final DEF with its negative run, the gate check with its negative run, the unit equivalence with its
negative run, the gate-activity check and the proofs of its mutant survivors. Revision G adds its own floorplan
check (outline, macro places, pins, capture registers, issue window, spare clusters on the final DEF) with its
negative run, the outline script's negative run, and ``make revg-checks`` (row proof, wrapper check, the patch's
file list, each with its negative run, and revision F's gate check, gate-activity check and proofs on its copy).
Revisions A1 and G1 add the reset-crossing check of their synthesis and the reset-path report of their layout,
and revision A1 the reset-crossing check's negative run and ECO 5's test against both revisions' earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make views VARIANT=LEVEL``
     - the hand-off views of a level (GDS, LEF, Liberty at three corners, netlist, SPEF and SDC); without
       ``VARIANT`` those of the base
   * - ``make placement-reach``
     - the placement of ECO 2's set-and-clear test reaches every core cycle at every bench clock (in CI)
   * - ``make stream-proofs``
     - the proofs about the stream grants behind the wait bound of 49 edges (in CI)
   * - ``make revc-equiv``
     - equivalence of revision C with revision B
   * - ``make clear-wins-negative``
     - ``solve_abort`` fails on copies where a clearing write of ``STATUS[6]`` wins in the cycle of the set
   * - ``make revc-wait-negative``
     - the wait-bound assertion fails at a bound of 6
   * - ``make floorplan-revd``
     - the spare clusters against the grid rule
   * - ``make floorplan-revd-negative``
     - the same check fails on a spare cell moved into a halo
   * - ``make revd1-masks``
     - revision D1's GDS against revision D's, layer by layer
   * - ``make eco3-negative``
     - the bench fails on two wrong versions of ECO 3
   * - ``make floorplan-reve``
     - revision E's floorplan check
   * - ``make floorplan-reve-negative``
     - the same check fails on a capture register moved 60 um from ``u_rng`` and a spare cell in its halo
   * - ``make reve1-masks``, ``make reve1-masks-negative``
     - revision E1's GDS against revision E's, layer by layer; the same check fails against revision D1
   * - ``make eco-lengths``, ``make eco-lengths-negative``
     - revision E1's new and rerouted nets against their length bounds; the check fails on a detour, a grown
       neighbour and a missing net
   * - ``make eco-reach``, ``make eco-reach-negative``
     - the reach of revision E1's spares; the check fails on a small layout with one spare too far from a
       created net, one from an existing net, one far join and one join with no pin recorded, and on a missing
       cell, net or cluster (negative run in CI)
   * - ``make eco4-negative``
     - the bench fails on four wrong versions of ECO 4 (in CI)
   * - ``make reve1-proofs``
     - control mutant 102 changes no output of revision E1's solver, with a negative run that must fail
   * - ``make revf-power-plan``, ``make revf-power-plan-negative``
     - revision F's power plan from a register activity run of the workload on revision E1's RTL; the plan stops on
       a group that names no register
   * - ``make revf-tree-report``
     - the tree above revision F's clock gates at the clock-tree stage
   * - ``make floorplan-revf``, ``make floorplan-revf-negative``
     - revision F's floorplan check; the check fails on ``u_rng`` moved one site and a pin moved along its edge
   * - ``make revf-gate-check``, ``make revf-gate-check-negative``
     - every bench run with revision E1's design beside revision F's, gate by gate; copies with an enable term or
       a reset term dropped fail
   * - ``make revf-equiv``, ``make revf-equiv-negative``
     - revision F against revision E1 unit by unit; copies with an enable term dropped give a counterexample
   * - ``make revf-gate-activity``, ``make revf-proofs``
     - revision F's mutant survivors: those that hold an enable high are caught by a gate-activity assertion,
       the others decided by proofs
   * - ``make power-stream``
     - a level's power on the streaming run (one K solved, its slices back to back), a reported figure
   * - ``make reve-skew02``
     - trial of revision E at 0.2 ns of tree skew (run reve-03), not released
   * - ``make signoff-folder-negative``
     - a sign-off run into an output folder that another run holds stops at once (in CI)
   * - ``make reset-crossing LEVEL=reva1``, ``make reset-crossing-negative``
     - no register cleared asynchronously by one reset port feeds, on its own clock, one that the port does not
       clear, in a level's synthesis; the check fails on revisions A and G (revision A's run in CI)
   * - ``make eco5-negative``
     - revisions A1's and G1's held-egress test fails on the RTL before ECO 5 (revision A's run in CI)
   * - ``make eco5-reset-paths LEVEL=reva1``
     - delay from each reset port to its first flop in the other domain on the final layout, against its limit

Rebuilds and CI runs
--------------------

These runs have no record of their own beyond their rows in the run table.

- ci-ad26d21: ``make ci`` through ``.ci/run`` from a fresh clone of ad26d21 with an empty HOME passed in 489 s.
- ci-e2f2cdf: the same from a fresh clone of e2f2cdf, revisions D and D1 included, passed in 603 s.
- ci-58980b2: the same from a fresh clone of 58980b2, revision E's lock, design and bench checks and the sign-off
  folder guard's negative run included, passed in 541 s while three release sign-off runs shared the machine.
- ci-6a6c191: the same from a fresh clone of 6a6c191, after the release records, passed in 492 s.
- ci-68f7c70: the same from a fresh clone of 68f7c70, revision E1's lock, design and bench checks and
  ``make eco4-negative`` included, passed in 639 s beside the release build of release-06.
- ci-2b39a73: the same from a fresh clone of 2b39a73, after the release candidate's records, passed in 560 s.
- ci-112ec55: the same from a fresh clone of 112ec55, release 1.4, with the reach check's negative run, passed in
  588 s beside the release build.
- ci-98837df: the same from a fresh clone of 98837df, revision F's lock, design and bench checks included, passed
  in 627 s beside the release build of release-08.
- ci-3307ca6: the same from a fresh clone of 3307ca6, with revisions A1's and G1's lock, design and bench checks,
  ECO 5's test against both revisions' earlier RTL and the reset-crossing check's negative run, passed in 1,265 s
  beside revision A1's sign-off run, over the 20 minutes aimed at. CI now runs both negatives on revision A alone.
- ci-07089a7: the same from a fresh clone of 07089a7, with the two negatives on revision A alone, passed in 1,111 s.
- reve-power-01: revision E's power by group, unit and clock gate from reve-rec's power check (``make
  power-breakdown``, ``make power-split``, each with a negative run), for the next power work; it decided nothing.
  The SRAM figures rest on the kit's typical-only, scalar SRAM views and are estimates.
- rebuild-04 (44c2513 to bb48dd3): base, eco1, eco2 and revc rebuilt on a new machine with an empty build
  folder. The final DEFs (e1604c75, d4a7ed47, 7c44489e, 152ed1da) are each identical to release 1.1's.
- rebuild-05 (1b12520): all six levels built in a fresh clone with an empty build folder. The final DEFs of base,
  eco1, eco2 and revc are identical to release 1.1's, and those of revd (2c4932ba) and revd1 (e3f83fbb) to
  revd-rec's and revd1-rec's.
- revd1-refactor (after 8a1f9cc): ``make revd1`` after the three decode AND steps of the ECO 3 script became one
  procedure gave the same pin changes and final DEF (e3f83fbb), identical to revd1-rec's and release-04's.
