Runs
====

One row for each run that decided something. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates
and the full uncertainty, hold at the fast corner. Cells exclude buffers and ties unless stated. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - syn-01
     - 68bebef
     - synthesis, depth 16
     - 0.02 (estimate)
     - 0
     - -
     - -
     - -
     - 32,170 cells
     - ``syn-01-depth.rst``
   * - syn-02
     - 68bebef
     - synthesis, depths 12, 14, 15
     - -
     - -
     - -
     - -
     - -
     - 30,631 cells at 15
     - ``syn-01-depth.rst``
   * - place-01
     - 68bebef
     - global and detailed placement, depth 16
     - +1.148 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 0.513 mm2 cells, 5.29 mm2 die
     - ``place-01.rst``
   * - cts-01
     - before da773b7
     - clock tree, repeaters every 150 um
     - -
     - -
     - -
     - -
     - -
     - -
     - ``route-01.rst``
   * - grt-01
     - before da773b7
     - global route, Metal5 core straps
     - -
     - -
     - -
     - 18,792 tracks
     - -
     - -
     - ``route-01.rst``
   * - syn-03
     - c1ed4b6
     - synthesis and GDS, array names by element and over the whole array
     - +1.352 flow (both namings)
     - 0
     - +0.102 flow (by element), +0.061 (whole array)
     - 0
     - -
     - 30,567 cells in both
     - ``syn-03-registers.rst``
   * - final-01
     - da773b7
     - GDS, depth 15
     - +0.70 flow, +0.358 sign-off
     - 0
     - +0.063 flow, +0.025 sign-off
     - 0
     - 0 (router)
     - 0.639 mm2 cells, 5.25 mm2 die
     - ``route-01.rst``
   * - signoff-00
     - before 64b1514
     - whole sign-off of final-01
     - +0.358
     - 0
     - +0.025
     - 0
     - 0 (deck)
     - 30,596 cells
     - ``signoff-01.rst``
   * - final-02
     - 64b1514
     - GDS, issue grants a cycle ahead
     - +1.352 flow
     - 0
     - +0.102 flow
     - 0
     - 0 (router)
     - 0.635 mm2 cells, 5.25 mm2 die
     - ``signoff-01.rst``
   * - signoff-01
     - 64b1514
     - whole sign-off of final-02
     - +1.135
     - 0
     - +0.080
     - 0
     - 0 (deck)
     - 30,558 cells
     - ``signoff-01.rst``
   * - signoff-02
     - d2611eb
     - whole sign-off of final-02, egress flags under retimed
     - +1.135
     - 0
     - +0.080
     - 0
     - 0 (deck)
     - 30,558 cells
     - ``signoff-01.rst``
   * - release-01
     - 6c38a7c
     - ``make signoff`` from a clean checkout
     - +1.135
     - 0
     - +0.080
     - 0
     - 0 (deck)
     - 30,558 cells
     - ``signoff-01.rst``
   * - eco-ready
     - c1ed4b6
     - readiness figures of the routed base for the ECO steps
     - +1.134 (issue window)
     - 0
     - +0.138 (issue window)
     - -
     - -
     - -
     - ``eco-ready.rst``
   * - base-rec
     - e0e598c
     - whole sign-off of base with the locked outline, recorded: SIGNOFF PASS
     - +1.135
     - 0
     - +0.080
     - 0
     - 0
     - 30,558 cells, 5.25 mm2 die
     - ``signoff-03.rst``
   * - eco1-01
     - 0cc796b
     - ECO 1 on the routed base to GDS
     - +0.807 flow
     - 0
     - +0.102 flow
     - 0
     - 0 (router)
     - 253 cells added, 0 moved
     - ``eco1-01.rst``
   * - eco1-q
     - 263c1c3 to 0cc796b
     - quick sign-off runs (--only) on the first eco1 layouts: FAIL on parasitics (unescaped flop names), then equiv and rtl (unpaired counter, then a wrong select copy)
     - +0.74 flow
     - 0
     - +0.102 flow
     - 0
     - 0
     - -
     - ``eco1-01.rst``
   * - equiv-eco1-direct
     - 0cc796b
     - equivalence tool, eco1 and eco2 final netlists straight against the patched RTL: no answer (exit 2), replaced by the two-step proof
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco1-01.rst``
   * - eco1-rec
     - e0e598c
     - whole sign-off of eco1, recorded: SIGNOFF PASS
     - +0.467
     - 0
     - +0.080
     - 0
     - 0
     - 30,501 cells
     - ``eco1-01.rst``
   * - eco2-01
     - 0cc796b
     - ECO 2 on the routed eco1 to GDS
     - +0.769 flow
     - 0
     - +0.102 flow
     - 0
     - 0 (router)
     - 20 cells added, 0 moved
     - ``eco2-01.rst``
   * - eco2-rec
     - e0e598c
     - whole sign-off of eco2 (revision B), recorded: SIGNOFF PASS
     - +0.467
     - 0
     - +0.080
     - 0
     - 0
     - 30,559 cells
     - ``eco2-01.rst``
   * - views-eco2
     - 0cc796b
     - hand-off views of revision B (17 files): PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff-03.rst``
   * - release-02
     - e0be5c0
     - make signoff from a clean checkout: base and eco1 SIGNOFF PASS, own checks pass on all three levels; the eco2 run killed for memory, repeated as release-02b
     - +1.135, +0.467
     - 0
     - +0.080
     - 0
     - 0
     - DEFs identical to base-rec, eco1-rec, eco2-rec
     - ``release-1.0.rst``
   * - release-1.0
     - e0be5c0
     - --release on base, eco1 and eco2: SIGNOFF PASS on each
     - +1.135, +0.467, +0.467
     - 0
     - +0.080
     - 0
     - 0
     - 30,558 / 30,501 / 30,559 cells
     - ``release-1.0.rst``
   * - release-02b
     - e0be5c0
     - make signoff-eco2 in the clean clone of release-02, repeating the killed run: SIGNOFF PASS
     - +0.467
     - 0
     - +0.080
     - 0
     - 0
     - 30,559 cells
     - ``release-1.0.rst``
   * - revc-01
     - d0ad08f (sources 389ef35)
     - revision C at 9.259 ns to GDS; whole sign-off run: every check passes but the listed ``solve_abort`` test and
       the coverage, mutant and netlist runs that include it
     - +0.292
     - 0
     - +0.034
     - 0
     - see ``revc-01.rst``
     - 33,128 cells at synthesis
     - ``revc-01.rst``
   * - revc-trial-1 to 4
     - 49bcf7b
     - revision B's sources at 9.259 ns, to global route: each stopped on overflow (9, 23, 7 and 39 tracks)
     - +0.735, +0.641, +0.746, +0.797 (estimate)
     - 0
     - -
     - 9 / 23 / 7 / 39
     - -
     - -
     - ``revc-01.rst``
   * - revc-equiv
     - 389ef35
     - equivalence of revision C with revision B (top by matched registers, issue window by induction), and the
       negative runs: proved; each mutant fails
     - -
     - -
     - -
     - -
     - -
     - 12,471 points
     - ``revc-01.rst``
   * - revc-own
     - 7845379
     - own checks on revc-01: scan shift, pins against revision A, clock check with the balance (+0.087 ns at slow),
       views (18 files): all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-01.rst``
   * - rebuild-c
     - d0ad08f (base), 0f002d6 (eco1, eco2)
     - base, eco1 and eco2 rebuilt with this range's scripts: final DEFs byte-identical; sign-off not repeated
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-01.rst``
   * - placement-reach
     - 4e0e4dc
     - make placement-reach: stretched placement meets every offset 1 to 5,000 at 7 core periods and 11 pclk periods; the launch-edge search misses 3,974 at 9.260 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - clear-wins-negative
     - 4e0e4dc
     - solve_abort fails on eco2 and revc copies where a clearing write wins in the cycle of the set
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - model-wait
     - 174fbe4
     - make model with both streams: issue_wait passes at 49, fails at 36 (exact 37), base rule and read-bank mask fail
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - stream-proofs
     - 6a483da
     - make stream-proofs: ingress run 6, egress gap 4, one stream at a time, window needs an active fetch unit; every proof, cover and negative as expected (73 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - revc-rec
     - a897f39 (layout d0ad08f, sources 4e0e4dc)
     - whole sign-off of revision C with --record: SIGNOFF PASS, 29 passed
     - +0.292
     - 0
     - +0.034
     - 0
     - 0
     - 33,119 cells at synthesis (sign-off count)
     - ``revc-02.rst``
   * - release-03
     - b5832bb
     - make signoff from a clean checkout: four layouts rebuilt, DEFs identical to release 1.0 and revc-rec; base and revc SIGNOFF PASS; own checks pass on all four levels; eco1 and eco2 runs killed for memory, repeated as release-03b
     - +1.135, +0.292
     - 0
     - +0.080, +0.034
     - 0
     - 0
     - DEFs identical
     - ``release-1.1.rst``
   * - release-03b
     - b5832bb
     - eco1 and eco2 sign-off runs repeated in the clone of release-03: SIGNOFF PASS on each
     - +0.467
     - 0
     - +0.080
     - 0
     - 0
     - -
     - ``release-1.1.rst``
   * - release-1.1
     - b5832bb
     - --release on base, eco1, eco2 and revc: SIGNOFF PASS on each
     - +1.135, +0.467, +0.467, +0.292
     - 0
     - +0.080, +0.034
     - 0
     - 0
     - -
     - ``release-1.1.rst``
   * - revc-func-early
     - 4e0e4dc (sources), pending rows still listed
     - --only bench,coverage,mutants,gatesim on revision C after the test fix: every item passes, and the verdict is SIGNOFF FAIL only because the pending rows of those items no longer fail; the rows were removed
     - -
     - -
     - -
     - -
     - -
     - coverage 98.25% / 96.55%, mutants 29/30, 18/20
     - ``revc-02.rst``
   * - eco2-func-early
     - 4e0e4dc
     - --only lock,design,bench,mutants,coverage on revision B with the fixed test: PASS, coverage and mutants as in release 1.0
     - -
     - -
     - -
     - -
     - -
     - coverage 98.23% / 96.52%
     - ``revc-02.rst``
   * - solve-abort-seeds
     - 4e0e4dc
     - one-off bench of solve_abort at other seeds and clocks: 7 of 8 pass; the run at 8.0 ns stops on the base testbench's wait-state window before the ECO 2 tests
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - proofs-revc
     - 4e0e4dc
     - make mutant-proofs with revision C's sources: the three survivors proved to change no output
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - revc-bench49
     - a897f39
     - --only lock,design,bench on revision C with WAIT_BOUND 49: 16 of 16 runs pass, same figures
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - views-revc
     - 4e0e4dc
     - make views VARIANT=revc: 18 files, 6 timing views, check PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.1.rst``
   * - release-03-start
     - b5832bb
     - first start of release-03 in a clone outside the project's parent folder, where the lock comparison has no locked files; stopped during the base layout and started again in a clone beside the project
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.1.rst``
   * - ci-ad26d21
     - ad26d21
     - make ci through .ci/run from a fresh clone with an empty HOME: passed in 489 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - revc-equiv-2
     - 2c2d8cc
     - make revc-equiv on the final sources: top 12,471 points proved, 0 unproven (20 s); fec_issue by k-induction PASS (513 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revc-02.rst``
   * - revd-01a
     - 2b4dae8
     - revision D, first layout with the spares (48 clusters, 864 cells): whole sign-off with --record SIGNOFF PASS, 29 passed; own clock check FAIL, port registers 0.392 / 0.236 / 0.148 ns early against revision A
     - +0.461
     - 0
     - +0.113
     - 0
     - 0
     - 33,076 cells at synthesis
     - ``revd-01.rst``
   * - revd-01b
     - bb48dd3 with target 2.039 ns
     - revision D with 4 balance buffers in front of the clk root: own clock check FAIL, +0.140 / +0.096 / +0.077 ns; sign-off parasitics only
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``revd-01.rst``
   * - revd-rec
     - bb48dd3
     - revision D, 3 balance buffers: whole sign-off with --record SIGNOFF PASS, 29 passed; own checks pass (clock balance +0.007 / +0.012 / +0.020 ns, scan, xcheck, floorplan and its negative); views pass
     - +0.471
     - 0
     - +0.122
     - 0
     - 0
     - 33,076 cells at synthesis; DEF 2c4932ba
     - ``revd-01.rst``
   * - eco3-func
     - 8715a33
     - revision D1's sources: lock, design, bench 16/16, coverage 98.34% / 96.70%, mutants 29/30 and 18/20; revision D's lock, design, bench; make eco3-negative catches both wrong copies
     - -
     - -
     - -
     - -
     - -
     - -
     - specification, Revision D1
   * - rebuild-04
     - 44c2513 to bb48dd3
     - base, eco1, eco2 and revc rebuilt on a new machine with an empty build folder: final DEFs e1604c75, d4a7ed47, 7c44489e, 152ed1da, each identical to release 1.1's
     - -
     - -
     - -
     - -
     - -
     - DEFs identical
     - revision notes (``doc/revisions.rst``)
   * - revd1-01
     - def67c7
     - revision D1, first metal-only layout: whole sign-off FAIL on antenna (4 nets), fanout (17 on the clear's buffer) and one Via1 cut short; frozen, equiv, rtl, slack, lvs and the rest pass
     - +0.471
     - 0
     - +0.122
     - 0
     - 1
     - 26 spares used
     - ``revd1-01.rst``
   * - revd1-part
     - e2f2cdf
     - revision D1 after the fixes: --only antenna, electrical, routing, frozen, slack, equiv: all pass; own checks pass (masks, clock, scan, xcheck, floorplan); views pass
     - +0.471
     - 0
     - +0.122
     - 0
     - 0
     - 28 spares used
     - ``revd1-01.rst``
   * - ci-e2f2cdf
     - e2f2cdf
     - make ci through .ci/run from a fresh clone with an empty HOME, revisions D and D1 included: passed in 603 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - revd1-rec
     - e2f2cdf
     - revision D1 after the fixes: whole sign-off with --record SIGNOFF PASS, 30 passed (frozen, equiv, rtl, gatesim, drc, lvs included); own checks pass
     - +0.471
     - 0
     - +0.122
     - 0
     - 0
     - 33,171 cells at synthesis; 28 spares used
     - ``revd1-01.rst``
   * - rebuild-05
     - 1b12520
     - all six levels built in a fresh clone with an empty build folder: final DEFs of base, eco1, eco2 and revc identical to release 1.1's, revd (2c4932ba) and revd1 (e3f83fbb) identical to revd-rec and revd1-rec
     - -
     - -
     - -
     - -
     - -
     - DEFs identical
     - revision notes (``doc/revisions.rst``)
   * - release-04
     - 1b12520 (layouts), 0fc064c (sign-off)
     - make signoff SIGNOFF_ARGS=--release from a fresh clone: six layouts rebuilt, DEFs identical to release 1.1 and revd-rec / revd1-rec; SIGNOFF PASS with the release bars on all six levels; own checks pass on all six
     - +1.135, +0.467, +0.467, +0.292, +0.471, +0.471
     - 0
     - +0.080, +0.080, +0.080, +0.034, +0.122, +0.122
     - 0
     - 0
     - DEFs identical
     - ``release-1.2.rst``
   * - revd1-route
     - def67c7 to e2f2cdf
     - scratch routing of revision D1's connections over eight passes: 6 faults on the new connections in the first, then 1 in each until 0, as spares were left out by the fault nearest to them; a join at a point of the kept wire was tried and refused (no access point for a pin inside the core), so joins stay at pins
     - -
     - -
     - -
     - -
     - 0 on the new connections
     - 28 spares used
     - ``revd1-01.rst``
   * - views-revd
     - bb48dd3
     - make views VARIANT=revd and VARIANT=revd1: 18 files each, 6 timing views, checks PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revd-01.rst``, ``revd1-01.rst``
   * - revd1-refactor
     - after 8a1f9cc
     - make revd1 after the three decode AND steps of flow/eco/eco3.tcl became one procedure: same pin changes and final DEF (e3f83fbb), identical to revd1-rec and release-04
     - -
     - -
     - -
     - -
     - -
     - DEF identical
     - revision notes (``doc/revisions.rst``)
   * - reve-01
     - b715748 to c267698
     - floorplan trial of revision E: placement, tree and global route of its netlist in the derived outline (2,460.96 x 1,640.52 um, 60%, 400 um channel) in 19 attempts (trial, t2 to t6, p0, p1, c1 to c10, r1 to r4); the trial overflowed by 2,116 tracks beside the lower schedule macro as issue and fetch logic spilled to the south; density 0.80, a channel region at global placement, clock gates beside their loads and 0.3 ns of tree skew gave no overflow (r4)
     - +0.709 (r4, global route)
     - 0
     - +0.149 (r4)
     - 2,116 (trial) to 0 (r4)
     - -
     - 0.600 starting
     - ``reve-01.rst``
   * - reve-p1
     - c267698
     - revision E to GDS without clock balance: stage mean 1.544 ns; port registers extracted 1.382 / 0.904 / 0.642 ns against revision A's 1.829 / 1.150 / 0.772 ns (own clock check, sign-off parasitics); final DEF d5b92425
     - +0.884 (flow)
     - 0
     - +0.070 (flow)
     - 0
     - 0
     - -
     - ``reve-02.rst``
   * - reve-p2a
     - c267698
     - balance target 1.950 ns, fine step off: 3 buf_4, stage mean 1.915 ns; port registers 1.787 / 1.154 / 0.810 ns, within 0.1 ns at every corner (clock-check PASS); final DEF 05fa61c5
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``reve-02.rst``
   * - reve-p2c
     - c267698
     - balance target 1.950 ns with the fine step: 4 buffers (the last buf_4 swapped for buf_1 and one more buf_1), stage mean 1.969 ns; port registers 1.861 / 1.200 / 0.840 ns, 0.032, 0.050 and 0.068 ns late (clock-check PASS)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``reve-02.rst``
   * - reve-fp
     - f62f97d
     - floorplan-reve and floorplan-reve-negative on the final DEF 05fa61c5: 0 failed; issue window 0.463, bank channel 0.380, mouths 0.265 / 0.274; capture registers at most 47.97 um; 50 clusters, 2.11%, reach 95th percentile 117 um; the negative copy fails on the moved register and the spare in a halo
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve-02.rst``
   * - views-reve
     - f62f97d
     - make views VARIANT=reve: 18 files, 172 port bits, 6 timing views, checks PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve-02.rst``
   * - reve-rec
     - 3218c23
     - revision E: whole sign-off with --record SIGNOFF PASS, 29 passed (bench, coverage, mutants, gatesim, equiv, rtl, drc, lvs, goals); own checks pass: scan 8 chains, xcheck, floorplan-reve, its negative, clock check (insertion 2.143 ns, skew 0.380 ns, port registers -0.042 / +0.003 / +0.038 ns against revision A); final DEF 05fa61c5
     - +0.417
     - 0
     - +0.102
     - 0
     - 0
     - 655,085 um2 placed; die 4,037,254 um2
     - ``reve-02.rst``
   * - ci-58980b2
     - 58980b2
     - make ci through .ci/run from a fresh clone with an empty HOME: passed in 541 s (revision E's lock, design and bench checks and signoff-folder-negative included), beside three sign-off runs
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - release-05
     - c267698 (layouts A to D1), ce90cf8 (reve, sign-off), 729c9ec (reve's repeat)
     - make signoff SIGNOFF_ARGS=--release from a fresh clone: seven layouts rebuilt, DEFs of base to revd1 identical to release 1.2, reve's to reve-rec (05fa61c5); SIGNOFF PASS with the release bars on base, eco1, eco2, revc, revd and revd1; reve failed its record check alone (figures committed after ce90cf8); own checks pass on all seven; 97 minutes
     - +1.135, +0.467, +0.467, +0.292, +0.471, +0.471, +0.417
     - 0
     - +0.080, +0.080, +0.080, +0.034, +0.122, +0.122, +0.102
     - 0
     - 0
     - DEFs identical
     - ``release-1.3.rst``
   * - release-05b
     - 729c9ec
     - revision E's sign-off with the release bars repeated in the same clone, into a folder of its own, with reve-rec's figures in runs/signoff.csv: SIGNOFF PASS, 30 passed, 17 minutes
     - +0.417
     - 0
     - +0.102
     - 0
     - 0
     - -
     - ``release-1.3.rst``
   * - ci-6a6c191
     - 6a6c191
     - make ci through .ci/run from a fresh clone with an empty HOME, after the release records: passed in 492 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - reve-03
     - after 94d7af9
     - trial, not released: make reve-skew02 (revision E at 0.2 ns of tree skew) with the SRAM leaf step that hands a leaf under a full net to a sibling net or leaves it with a warning; the step completed (9 leaves, no net full), the clock tree missed its insertion limit (2.403 to 2.817 ns at slow) and the trial stopped there; on attempt c9's placement the step fed clkbuf_leaf_221_clk from a sibling net and the copy reached GDS (setup -0.108, hold +0.033 ns); make reve still gives 05fa61c5
     - +0.764 (clock tree)
     - 0
     - +0.150 (clock tree)
     - -
     - -
     - -
     - ``reve-03.rst``
   * - reve1-func
     - bd17357
     - revision E1's function checks (make reve1-func: lock, design, bench, coverage, mutants): 5 passed; bench 16 of 16, coverage 98.35 / 96.73%, mutants 29/30 and 17/20 (control mutant 102 timed out in its proof); make eco4-negative caught all three wrong versions
     - -
     - -
     - -
     - -
     - -
     - 33,201 cells (reve1-synth)
     - specification, Testbench of revision E1
   * - reve1-part
     - before ba6e6c2
     - first layout of make reve1 (mapping with the decode first), signoff --only slack,electrical,frozen,routing,antenna,clocks: electrical failed, u_regs._0927_ fanout 9 (at most 8); frozen, slack, routing, antenna and clocks passed
     - -
     - 0
     - -
     - -
     - 0
     - 21 spares
     - ``reve1-01.rst``
   * - reve1-rec
     - ba6e6c2
     - make reve1 (22 spares, 4 routing rounds, 54 nets routed, 0 faults on them), signoff run --record: SIGNOFF PASS, 30 passed, 31 minutes; final DEF b841ece1
     - +0.417
     - 0
     - +0.102
     - 0
     - 0
     - 0 cells added, 53 nets rerouted
     - ``reve1-01.rst``
   * - reve1-01
     - ba6e6c2
     - own checks of revision E1: scan-sim, xcheck, clock-check (2.144 / 0.380 ns; -0.042, +0.004, +0.038 ns against revision A), reve1-masks, eco-lengths (53 nets) pass; eco-reach fails on 3 pairs (943, 988, 434 um)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve1-01.rst``
   * - ci-68f7c70
     - 68f7c70
     - make ci through .ci/run from a fresh clone with an empty HOME, revision E1's lock, design, bench and eco4-negative included, beside the release build: passed in 639 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - release-06
     - 68f7c70
     - make signoff SIGNOFF_ARGS=--release from a fresh clone with an empty build folder: all eight layouts rebuilt (seven DEFs identical to release 1.3's, reve1 to reve1-rec's), SIGNOFF PASS with the release bars on all eight, every applicable own check passed; exit 2 because the own-check list asked revision E1 for moved-cells and equiv-reve1; 159 minutes
     - +0.417 (reve1)
     - 0
     - +0.102 (reve1)
     - 0
     - 0
     - -
     - ``release-1.4.rst``
   * - release-06b
     - 3921e7b
     - the same clone at 3921e7b (own-check list corrected), make ownchecks-reve1 on the release-06 build: scan-sim, xcheck, clock-check, reve1-masks, eco-lengths PASS, reve1-masks-negative, eco-lengths-negative and eco-reach-negative fail on their bad inputs as they must; exit 0 in 19 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.4.rst``
   * - ci-2b39a73
     - 2b39a73
     - make ci through .ci/run from a fresh clone with an empty HOME, after the release candidate's records: passed in 560 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - reve1-map-a
     - before ba6e6c2
     - first mapping of ECO 4 (the STATUS decode's gates taken first), checked with make eco-lengths and eco-reach: lengths passed on 45 nets; reach failed on 5 pairs, among them the first flag's scan output net at 292 um between clusters 32 and 40, which moved the flags' own gates ahead of the decode
     - -
     - -
     - -
     - -
     - -
     - 21 spares
     - ``reve1-01.rst``
   * - reve1-route-a
     - before ba6e6c2
     - make reve1 with rip-up rounds alone: round 2 left two spacing faults between the join of _0884_ at u_cdc._0428_/A2 and the two neighbours already rerouted, and the step stopped with no neighbour left to rip up, which added the move of a faulty join to its next anchor pin
     - -
     - -
     - -
     - -
     - 2 faults on routed nets
     - 22 spares
     - ``reve1-01.rst``
   * - reve1-checks
     - 80f9264
     - make eco-checks-selftest on revision E's DEF (every net passes, net12146's path around u_sched1 869.6 um against a 591.8 um free tree), make eco-lengths-negative and eco-reach-negative (each fails on its bad inputs as it must)
     - -
     - -
     - -
     - -
     - -
     - -
     - specification, Revision E1
   * - reve1-reach2
     - 16a2036
     - make eco-reach with the reach rule as restated (every pin of a created net, the nearest revision E pin of an existing net, the join pin of a net never ripped up): 22 spares, 57 pairs, all within 250 um (at most 173.7, 222.1 and 135.7 um); make eco-reach-negative fails on its small layout as it must, make eco-checks-selftest passes
     - -
     - -
     - -
     - -
     - -
     - 22 spares
     - ``reve1-02.rst``
   * - reve1-func2
     - 6b22ab1
     - make reve1-func with the two new ECO 4 cases (a drop in the cycle of a DROP_COUNT write, a STATUS clear in the first cycle after presetn): 5 passed, bench 16 of 16, coverage 98.35 / 96.73%, mutants 29/30 and 17/20; make eco4-negative caught all four wrong versions
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve1-02.rst``
   * - reve1-proofs
     - 487ddf8
     - make reve1-proofs: control mutant 102 proved to change no output of revision E1's solver (PDR 31 s, induction 8 s), its negative fails at frame 32 as it must
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve1-02.rst``
   * - reve1-rec2
     - 487ddf8
     - signoff run signoff/tonlesap_fec_reve1.toml --record on the unchanged layout (b841ece1) with the new bench: SIGNOFF PASS, 30 passed, 33 minutes; the 16 recorded figures equal reve1-rec's
     - +0.417
     - 0
     - +0.102
     - 0
     - 0
     - 0 cells added, 53 nets rerouted
     - ``reve1-02.rst``
   * - reve-power-01
     - 2170598
     - make power-breakdown and power-split on reve-rec's power check (21.52 mW, typ, workload): groups, units and clock gates add back to 21.5215 mW; registers 13.78 mW on the clock pin, 0.37 mW on the data side; SRAMs 0.60 mW as the timer weighs the enables, 3.56 mW with exclusive enables (estimate); decides nothing yet
     - -
     - -
     - -
     - -
     - -
     - -
     - ``reve-power-01.rst``
   * - revf-plan
     - df7fd26
     - make revf-power-plan: the workload on revision E1's RTL with a register monitor; 11 groups, none under 8 flops or over 70% of edges; forecast 8.37 mW, a lower bound
     - -
     - -
     - -
     - -
     - -
     - -
     - specification, Revision F, Power plan
   * - revf-t1 to t3
     - b4fa014
     - first layouts of revision F's netlist with revision E's settings: tree 2.14 to 2.87 ns at the stage, port registers 0.49 to 1.01 ns later than revision A's; 1 to 8 tracks of overflow
     - -
     - -
     - -
     - 1 to 8
     - -
     - -
     - ``revf-01.rst``
   * - revf-gate-strict
     - 278e705
     - make revf-gate-check with revision E1's copy as written: every run stopped at 13.89 ns on u_issue.oldest_banks (0000 against 0001); the reference copy now opens revision E1's two gates in reset
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-01.rst``
   * - revf-equiv-1
     - b4fa014
     - make revf-equiv: counterexample at u_replay's ports (schedule gate rested on the solver's behaviour); RTL fixed in dc54ea5
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-01.rst``
   * - revf-xcheck-1
     - dc54ea5
     - xcheck failed on 50 idle assertions at the reset-release edge; assertions changed in 695005c to need the sampled reset released
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-01.rst``
   * - revf-fp-1
     - 96bea38
     - floorplan-revf failed its spare share rule on the final DEF (spine 23 against 25, east strip 6 against 4); the rule for revision F now uses the areas at global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-01.rst``
   * - revf-clock-1
     - 96bea38
     - own clock check failed on port logic reaching two clock-gate enables; such enables are now listed and left out of the mean
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-01.rst``
   * - revf-x2 to x15
     - 96bea38
     - clock-tree and global-route trials: trees below the gates built first (x8), builder on larger cells (x9), SRAM clock delays (x12), upper-layer reserve 0.10 (x14: routed, 7.35 mW)
     - -
     - -
     - -
     - 0 (x14)
     - 0 (x14)
     - -
     - ``revf-01.rst``
   * - revf-s1
     - 96bea38
     - whole sign-off of the first full layout (DEF 8bb661e0): every check but the record passed; own clock check passed (port registers -0.048, +0.005, +0.029 ns)
     - +0.119
     - 0
     - -
     - 0
     - 0
     - -
     - ``revf-01.rst``
   * - revf-p2
     - 96bea38
     - balance target 1.930 ns: 52 detailed-routing iterations, setup missed at sign-off
     - -0.234
     - -
     - +0.126
     - 0
     - 0
     - -
     - ``revf-01.rst``
   * - revf-rec1
     - dc54ea5
     - layout of the final netlist with target 1.918 ns (DEF 127f32f5): port registers +0.078 to +0.092 ns, u_bank2 port A 0.336 ns early; sign-off stopped during its design-rule check
     - pass
     - -
     - -
     - 0
     - -
     - -
     - ``revf-01.rst``
   * - revf-l5, revf-l6
     - 803247c
     - target 1.808 ns from revf-rec1; late margin of the SRAM delays 0.06 (l5: u_bank2 A still early) and 0.03 ns (l6: own clock check passed)
     - +0.325, +0.443
     - -
     - +0.116
     - 0
     - 0
     - -
     - ``revf-01.rst``
   * - revf-rec
     - 695005c
     - signoff run signoff/tonlesap_fec_revf.toml --record on revision F's layout (DEF ae82a50b): SIGNOFF PASS, 29 passed, 30 minutes; power 7.452 mW (goal at most 15.0); own checks passed
     - +0.443
     - 0
     - +0.116
     - 0
     - 0
     - 684,854 um2 cells
     - ``revf-01.rst``
   * - revf-power-01
     - e63f23c
     - revision F's power by group, unit and gate beside revision E's: 7.452 against 21.52 mW; streaming (one K, its slices back to back) 7.91 against 22.19 mW; SRAMs with exclusive enables 3.56 mW on both (estimate)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revf-power-01.rst``
   * - ci-112ec55
     - 112ec55
     - make ci through .ci/run from a fresh clone with an empty HOME, eco-reach-negative included, beside the release build: passed in 588 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - release-07
     - 112ec55
     - release 1.4: make signoff SIGNOFF_ARGS=--release from a fresh clone with an empty build folder: all eight layouts rebuilt, each DEF identical to the one signed off before, SIGNOFF PASS with the release bars on all eight, every own check of every level passed (eco-reach and reve1-proofs included); exit 0 in 134 minutes
     - +0.417 (reve1)
     - 0
     - +0.102 (reve1)
     - 0
     - 0
     - -
     - ``release-1.4.rst``
   * - ci-98837df
     - 98837df
     - make ci through .ci/run from a fresh clone with an empty HOME, revision F's design and bench checks included, beside the release build: passed in 627 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - release-08
     - 98837df
     - release 1.5: make signoff SIGNOFF_ARGS=--release from a fresh clone with an empty build folder: all nine layouts rebuilt, each DEF identical to the one signed off before, SIGNOFF PASS with the release bars on all nine, every own check of every level passed (revision F's among them); exit 0 in 165 minutes
     - +0.443 (revf)
     - 0
     - +0.116 (revf)
     - 0
     - 0
     - -
     - ``release-1.5.rst``
   * - revg-fpA1 to A7, B1 to B5
     - 13a32c7 (A7 and B5's settings)
     - floorplan trials of arrangements A and B without spares, to global route; A7 and B5 route with no overflow (A: placed +0.954, 2.918 mm2; B: +0.733, 2.966 mm2); A taken
     - +0.955 (A7, global route)
     - 0
     - +0.150 (A7)
     - 0
     - -
     - 2,918,410 um2 die (A)
     - ``revg-01.rst``
   * - revg-rec1
     - 962b412
     - first layout with spares, target 1.808 ns (DEF ceb504ec): sign-off failed on power (8.171 mW against 7.8) and one slew (0.622 against 0.595 ns); u_dense and u_sched1 early against the own clock check's bound
     - +0.340
     - 0
     - +0.087
     - 0
     - 0
     - 8.171 mW
     - ``revg-01.rst``
   * - revg-p2 to p12
     - settings between 962b412 and 413b7ee, each in the run record
     - layouts toward the power goal: delay margins, balance target 1.823 ns, ingress and egress regions, south-east corner density, outlines of 59% and 58%, pins inside the halos, repair margins; power 7.756 to 8.171 mW, each judged by a quick sign-off
     - -
     - -
     - -
     - 0 to 2 tracks
     - 0 or 1
     - 7.756 to 8.165 mW
     - ``revg-01.rst``
   * - revg-p13
     - 413b7ee
     - port buffer strips at the west and east edges (DEF 5cbde30a): routed clean, quick sign-off electrical, slack and power pass; own clock check passed
     - +0.488
     - 0
     - +0.128
     - 0
     - 0
     - 7.777 mW
     - ``revg-01.rst``
   * - revg-rec
     - 413b7ee
     - make revg (DEF 5cbde30a, as revg-p13), signoff run --record: SIGNOFF PASS, 29 passed; own checks and revision G's function checks passed
     - +0.488
     - 0
     - +0.128
     - 0
     - 0
     - 2,918,410 um2, 7.777 mW
     - ``revg-01.rst``
   * - ci-e694f61
     - e694f61
     - make ci through .ci/run from a fresh clone with an empty HOME, revision G's design and bench checks included: passed in 653 s
     - -
     - -
     - -
     - -
     - -
     - -
     - revision notes (``doc/revisions.rst``)
   * - revg-func-1
     - 7538366
     - make revg-func before flow/config_revg.mk existed: design check failed on the missing file named by design.json; bench 16/16, coverage and mutants passed; the second run passed whole
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revg-01.rst``
   * - revg-checks-1
     - d4e5930
     - make revg-checks from the Makefile: revg-gate-check found no rule for /design.json (its file was included before revision F's); include moved in c499d61, then passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revg-01.rst``
   * - ci-1e0cc51
     - 1e0cc51
     - make ci through .ci/run in a clone outside the project's parent folder: signoff-folder-negative failed, as the lock check had nothing to compare; repeated as ci-e694f61
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revg-01.rst``
   * - eco5-first
     - 45649e6 (RTL before its last form)
     - make reva1 revg1 with two rising-edge flops into the other domain; partial sign-off failed on frozen (renamed flops) and on a cell and net of one name; crossing model failed; bench reset_crossing failed (56.386 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - reva1-norecord, revg1-norecord
     - 44b06bd
     - make reva1 revg1 (DEFs b0407ab3, be0cff45), whole sign-off without --record: 30 passed, record failed for want of rows
     - +0.868, +0.174
     - 0
     - +0.080, +0.128
     - 0
     - 0
     - -
     - ``eco5-01.rst``
   * - revg1-rec
     - 44b06bd
     - ECO 5 on revg (DEF be0cff45), signoff run --record: SIGNOFF PASS, 30 passed; own checks passed
     - +0.174
     - 0
     - +0.128
     - 0
     - 0
     - 2,918,410 um2, 7.779 mW
     - ``eco5-01.rst``
   * - reva1-rec
     - 44b06bd
     - ECO 5 on base (DEF b0407ab3), signoff run --record: SIGNOFF PASS, 30 passed; own checks passed
     - +0.868
     - 0
     - +0.080
     - 0
     - 0
     - 5,252,253 um2, 20.97 mW
     - ``eco5-01.rst``
   * - ci-3307ca6
     - 3307ca6
     - make ci through .ci/run from a fresh clone beside the project with an empty HOME: passed in 1,265 s, with revisions A1's and G1's checks, beside reva1-rec
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - ci-07089a7
     - 07089a7
     - make ci through .ci/run from a fresh clone beside the project with an empty HOME: passed in 1,111 s, with ECO 5's negatives on revision A alone
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - ci-9c7265f
     - 9c7265f
     - make ci through .ci/run from a fresh clone beside the project with an empty HOME, after a change to the specification's text alone: passed in 1,022 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco5-model-01
     - 45649e6 (RTL before its last form)
     - make model with the far end cleared through two rising-edge flops: cdc_command failed (request while the last one is open); scratch models and a skewed iverilog harness showed a repeated command and an old answer
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - eco5-func-01
     - 45649e6 (bench before its last form)
     - signoff --only lock,design,bench on reva1 and revg1: design failed (13 bench runs, at most 12); then core_reset failed (STATUS at the fourth pclk edge served) on the falling-edge RTL; bench copies changed, then 16 of 16 passed on both
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - eco5-model-02
     - 3b24697
     - make model with the falling-edge first stage: cdc_command passed (79,150 states), variants 1 to 3 failed as expected; first attempt cut at five minutes on the unchanged replay model
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - clock-check-reva1
     - 4cb5aca (before it)
     - own clock check on reva1: failed, insertion 7.005 ns at the falling-edge flop; check changed, then 2.196 / 0.295 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - views-reva1, views-revg1
     - 07089a7
     - make views VARIANT=reva1 and revg1 (the step rebuilt, DEFs b0407ab3 and be0cff45 again): views PASS, 17 and 18 files
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco5-01.rst``
   * - scan-out-mut-01
     - c012a43 (files before commit)
     - make scan-out with rtl/tonlesap_fec.sv line 538 changed to scan_out = 8'h01 in the working tree: FAIL, 12 of 12 runs; file restored, change never committed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan-out-01.rst``
   * - scan-out-eco1-00
     - c012a43 (files before commit)
     - make scan-out LEVEL=eco1, failed: its RTL copy was built while the working tree held the change above; passed once the copy was rebuilt from the restored file
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan-out-01.rst``
   * - scan-out-01
     - c012a43
     - make scan-out LEVEL= each of base, eco1, eco2, revc, revd, revd1, reve, reve1, revf, revg, reva1 and revg1: PASS on all twelve, 12 of 12 runs each, scan_out 0 at every sample (base: 4,877,096 clk and 2,409,008 pclk edges)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan-out-01.rst``
   * - scan-out-neg-01
     - c012a43
     - make scan-out-negative, base RTL with scan_out tied to 8'h01: the check fails as required in 12 of 12 runs (2,056,415 samples other than 0 in the workload's run), and the bench passes each of them
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan-out-01.rst``
   * - ci-c012a43
     - c012a43
     - make ci through .ci/run from a fresh clone beside the project with an empty HOME, with the scan-out check and its negative: passed in 728 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan-out-01.rst``
   * - ci-3987ed4
     - 3987ed4
     - make ci through .ci/run from a fresh clone beside the project with an empty HOME, after a change to the interface specification's, the integration notes', the specification's and the README's text alone: passed in 736 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci-3987ed4.rst``
