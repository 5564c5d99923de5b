revc-01: revision C at 108 MHz, first layouts and sign-off
==========================================================

``make revc-src revc-synth`` and ``make final VARIANT=revc`` (flow settings ``flow/config_revc.mk``, 4 threads),
then the whole sign-off run ``signoff run signoff/tonlesap_fec_revc.toml --out build/signoff/revc``. Layout
scripts of commit d0ad08f, sources of commit 389ef35. The four trial layouts before it were made from revision B's
sources synthesized at 9.259 ns, to settle the floorplan while the revision's own patch was written.

Synthesis
---------

Revision C's sources synthesize to 33,128 cells (30,917 without buffers and ties, 4,826 registers) at 9.259 ns,
against 32,793 (30,568, 4,822) for revision B's at 9.876 ns. The issue window grows from 8,359 to 8,525 cells and
the egress queue from 1,214 to 1,225. Synthesis's own estimate meets 9.26 ns with 0.008 ns to spare; its latest
path runs inside the issue window (``need2_q`` to ``dep_q``).

Layout attempts
---------------

The issue window lost its ECO padding and its density limit. Each attempt was judged at global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlist
     - Change
     - Global-route overflow
     - Setup at global route (estimate)
   * - 1
     - revision B at 9.259 ns
     - no padding, no density limit in the window
     - 9 tracks in the window (x 2,023 to 2,066 um)
     - +0.735 ns
   * - 2
     - same
     - window limited to 65%
     - 23 tracks at the channel's east mouth
     - +0.641 ns
   * - 3
     - same
     - window at the base's 55%
     - 7 tracks in the east strip (x 2,577 to 2,671 um)
     - +0.746 ns
   * - 4
     - same
     - as 3, east mouth 320 um long
     - 39 tracks
     - +0.797 ns
   * - revc-01
     - revision C
     - as 3
     - none
     - +0.630 ns

The first full layout also moved every SRAM clock leaf one level up the tree, which put ``u_rng`` and ``u_sched1``
0.33 and 0.34 ns early, past the 0.326 ns that the skew limit left over the spread. Only leaves whose macro comes
within 20 ps of its capture registers are moved now; in revc-01 none did.

Core reset
----------

The reset tree is built after global placement: 3,343 loads, four buffers deep (1, 7, 53 and 418 buffers), where
the base has chains of up to 22 buffers. From the flow's final report (extracted, slow and fast corners)::

         7    0.50    0.21    0.25    2.65 ^ reset_tree_root/X (sg13g2_buf_16)
         7    0.17    0.09    0.31    2.96 ^ reset_tree_3_4/X (sg13g2_buf_16)
         8    0.05    0.06    0.17    3.13 ^ reset_tree_2_32/X (sg13g2_buf_8)
         8    0.05    0.09    0.20    3.33 ^ reset_tree_1_261/X (sg13g2_buf_4)
                                      6.83   slack (MET)        recovery, slow
                                      0.27   slack (MET)        removal, fast

Issue loop and SRAM read data
-----------------------------

Worst path into the issue window and worst path from an SRAM's DOUT, at the slow corner with each layout's
sign-off parasitics (``flow/period_compare.tcl``, OpenSTA, propagated clocks):

.. list-table::
   :header-rows: 1

   * - Layout and clock
     - Issue loop
     - SRAM read (DOUT to capture)
   * - revision B (eco2-rec), 9.876 ns
     - +0.47 ns (``dst_q[0]`` to ``iss_fwd_dst[9]``)
     - +1.38 ns (``u_bank1`` to ``a_rdata[13]``)
   * - revision B, 9.259 ns
     - -0.15 ns (same path)
     - +0.77 ns (same path)
   * - revision C (revc-01), 9.259 ns
     - +0.29 ns (``need1_q[5]`` to ``share_q[13]``)
     - +0.84 ns (``u_bank3`` to ``b_rdata[30]``)

The registered oldest-entry copies took the ECO 1 path out of the loop: the worst path in it is now the window's
own pair compatibility update. DOUT wire and capture setup stay at 0.33 ns on the banks and at most 0.44 ns
(``u_peel``) against the 0.9 ns budget (``final_dout.txt``).

Sign-off
--------

The whole run passed lock, design, size, structure, placement, antenna, grid, crossings, parasitics, electrical,
slack, corners, equiv, clocks, constrained, exceptions, sdc, macros, power, routing, rtl (with no ``[[retimed]]``
entry), ir, lvs and drc (2,785 s). Setup slack is +0.292 ns at the slow corner and hold slack +0.034 ns at the fast corner (the
flow's own final report read +0.510 and +0.060 ns). Power at the workload is 22.3 mW, and the static drop 0.05%.

The bench failed in one run, ``solve_abort``: the simulator runs the 9.259 ns clock at 9.260 ns, and at that ratio
to ``pclk`` the test's search finds no edge that places its command on core cycle 3,974. The same test fails in
the netlist simulations of the synthesized and final netlists, and coverage and mutants stop with an error
because their reference runs include it. Revision B's sources fail the same way at this clock, and revision C's
bench passes all 16 runs at 9.258 ns, with the same intervals. The test belongs to the specification's testbench,
so the five items are listed in ``tb/pending``. The other 15 runs pass, with ``FIGURE slice_cycles 2308``,
``FIGURE oldest_wait 7`` and ``FIGURE oldest_wait_rtl 7``.

The project's own checks on the final layout (commit 7845379) pass: scan shift through chains of 667 x 6, 663
and 147 flops; every pin equal to revision A's (174 pins, 394 shapes); the clock check at three corners with the
macro bounds (worst macro -0.058 ns against its capture registers at slow, most early 0.240 ns against a bound
of 0.448 ns) and the balance at the port registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - revision A (base-rec parasitics)
     - revision C
     - difference
   * - slow
     - 1.829 ns
     - 1.916 ns
     - +0.087 ns
   * - typ
     - 1.150 ns
     - 1.196 ns
     - +0.046 ns
   * - fast
     - 0.772 ns
     - 0.785 ns
     - +0.013 ns

The equivalence tool proves revision C's synthesis equal to its RTL (``make equiv`` with revision C's sources
and stages, verdict EQUIVALENT, exit 0). ``make views VARIANT=revc`` writes and checks 18 files; the views' late
insertion of ``clk`` is 1.918, 1.218 and 0.816 ns (revision A: 1.814, 1.164 and 0.790).

The verdict was SIGNOFF FAIL: 25 checks passed, and bench, gatesim, coverage, mutants and record failed. The
first four fail on ``solve_abort`` alone (the two netlist items were listed after the run), and record because
``runs/signoff.csv`` has no row for revision C, since no ``--record`` run has been made.

Not run: ``--record`` and ``--release`` on revision C, and a whole ``make signoff`` from a clean checkout with
revision C in it.

Equivalence with revision B and the wait assertion
--------------------------------------------------

``make revc-equiv`` (commit 389ef35): the top with ``fec_issue``, the SRAMs and the clock gates as black boxes,
registers matched by name and the egress flags renumbered, ends with::

      Of those cells 12471 are proven and 0 are unproven.
      Equivalence successfully proven!

in 31 s. ``fec_issue`` of both revisions in one miter (equal outputs, equal window registers, and the registered
copies equal to revision B's values), k-induction from reset at depth 2 with smtbmc and yices::

    SBY 15:10:30 [issue_prove] DONE (PASS, rc=0)

in 562 s. A second engine (abc pdr) had no answer after about 18 minutes, was stopped, and is not part of the
target. ``make revc-equiv-negative`` ran the same proofs on three mutated copies and each failed as it must: the
egress flags numbered from the other end (10 points unproven), ``bank_full`` wired from ``bank_half`` (4
unproven), and the limit flag loaded from the current count (the miter's ``limit_copy`` assertion fails at step 6 of
a bounded run, since an induction failure alone would read as no answer).

``make revc-wait-negative`` runs the workload on a copy with the wait bound at 6, and passes only because that run
stops on ``oldest_wait_bound``. In every bench run of revision C the longest wait is 7 edges (``FIGURE
oldest_wait_rtl 7``), equal to the cycle model. The bound of 24 comes from a model with one port a bank; in the
design ingress and egress can take both ports of one bank in a cycle, so the design's worst case has not been
shown to stay within 24. No bench run comes near it.

Released levels
---------------

With the flow scripts of this record, ``make final`` rebuilt the base into a separate folder with a final DEF
byte-identical to the signed-off one, and ``make eco2`` rebuilt eco1 and eco2 from the new source copies (which
now also carry ``tb/pending`` and ``tb/revc``) with byte-identical final DEFs. Their sign-off runs were not
repeated.
