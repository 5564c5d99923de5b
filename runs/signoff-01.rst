signoff-01: the first whole sign-off runs
=========================================

signoff-00 was the whole run on final-01 (the RTL before the issue-loop change). Every check passed but two. The
``rtl`` check failed because the loop change was written into the RTL while the run was going, and ``record`` had no
figures yet. Its sign-off timing read +0.358 ns setup at the slow corner and +0.025 ns hold at the fast corner. The
worst setup paths ran from the ingress queue's count through the port-slot grant into the issue window's bank-need
registers, below the 1.0 ns that the specification keeps for ECO 1.

The fix took the ingress and egress port slots one cycle ahead from registered state (commit 64b1514), so no request
path enters the issue loop. Egress data now returns four cycles after its grant instead of three. Placed slack of the
issue window rose from 0.972 to 1.664 ns, and the flow's routed slack from 0.70 to 1.352 ns (final-02). The bench's
slice interval went from 2,294 to 2,296 cycles.

signoff-01 is the whole run on final-02 with ``--record``:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          4 of 6 items passed
          fail registers: 8 of 4949 registers' next states differ from the RTL: u_egress.queue_last[0], ...
  figures: bench_slice_cycles=2296 synth_cells=32736 power_mw=21.587 setup_slack_ns=1.1349 hold_slack_ns=0.080008
  SIGNOFF FAIL tonlesap_fec-base (not signed off): 28 passed; failed: rtl

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-00 (final-01)
     - signoff-01 (final-02)
   * - setup slack, slow corner
     - +0.358 ns
     - +1.135 ns
   * - hold slack, fast corner
     - +0.025 ns
     - +0.080 ns
   * - clock latency, skew
     - -
     - 1.99 ns, 0.156 ns
   * - static drop
     - 0.047%
     - 0.044%
   * - power (workload)
     - 20.4 mW
     - 21.6 mW
   * - mutants caught
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ``rtl`` check compares register by register from matching start states, and finds next states of the egress
queue's last flags that differ. The equivalence proof of the same final netlist against the RTL, with registers free
and from reset, passes (``make equiv``, 9 s), and the bench passes on both netlists from random starts (``gatesim``).
The difference therefore lies in states that reset never reaches, so the flags are listed under ``[[retimed]]``; with
that entry the ``rtl`` check passed on this layout (6 of 6, 67 s). The project's own checks on final-02 passed: scan
shift through the eight chains (666 x 6, 660 and 147 flops), the four-state check, and the clock check (2.60 ns
insertion and 0.31 ns skew at the slow corner with estimated wires and the port's driver counted).

Two new mutants survive the issue-loop change (see the bench section of the specification). Not run on this layout:
the strict antenna deck and the density rules.

signoff-02, the whole run again on final-02 with the ``[[retimed]]`` entry, passed:

::

  PASS  rtl          6 of 6 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_slice_cycles=2296 synth_cells=32736 power_mw=21.587 setup_slack_ns=1.1349 hold_slack_ns=0.080008
  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

release-01 ran ``make signoff`` in a clean checkout: the flow rebuilt the layout to GDS, the whole run gave SIGNOFF
PASS (29 passed; lock not applicable there, since that checkout had no locked limits beside it), and the own checks
passed with the run's extracted parasitics: scan shift through all eight chains, the four-state check, and the clock
check (insertion 2.196 ns with the port's driver counted, skew 0.295 ns, every SRAM clocked early or within 0.031 ns
of its capture registers).

What changed on the way, so that nothing passes by a looser check: two RTL assertions (table port in
``fec_tuple_gen``, command spacing in ``fec_core_regs``) moved from combinational checks to checks at the clock edge
that are off while the core is in reset, because they fired on unknown inputs before the first edge; they check the
same rule in every cycle out of reset. The bench's expectation for refused core-register accesses was corrected to
the interface specification (6 to 8 wait states through the crossing, then ``apb_pslverr``), which is no weaker
than before. The hold repair margin went up from 0.10 to 0.15 ns. The egress queue's last flags were listed under
``[[retimed]]`` only after the equivalence proof of the final netlist passed.
