release-03 and release 1.1: make signoff from a clean checkout, then --release on every level
=============================================================================================

Release 1.1 is commit b5832bb. It adds revision C to the three levels of release 1.0, with the set-and-clear
test of ECO 2 fixed and the wait bound re-derived (``revc-02.rst``). For revisions A and B only the testbench
hunks of ``eco/eco2.patch`` changed.

release-03 is ``make signoff`` in a fresh clone of b5832bb with an empty build folder (81 minutes). A first start
in a clone outside the project's parent folder was stopped during the base layout, because the lock comparison
would have found no locked files there; the clone used lies beside the project. It
synthesized and laid out the base, applied ECO 1 and ECO 2 to the routed databases, synthesized both patched
copies, synthesized and laid out revision C, ran the four sign-off runs side by side and then the own checks of
every level. All four final DEFs are identical, byte for byte, to those signed off before:

======  ==================  ======================================
Level   final DEF, sha256   identical to
======  ==================  ======================================
base    e1604c75ce4ecb0b…   release 1.0 (base-rec)
eco1    d4a7ed475d8dceb3…   release 1.0 (eco1-rec)
eco2    7c44489e08bd2f48…   release 1.0 (eco2-rec)
revc    152ed1da8811e5e2…   revc-01 and revc-rec
======  ==================  ======================================

Revision C's synthesized netlist is also identical to the one of revc-rec, so the new wait bound, which is
simulation-only, changed nothing that is built.

::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan-sim PASS: 8 chains of 666 666 666 666 666 666 660 147 flops shift at 50 ns (base)
  scan-sim PASS: 8 chains of 666 667 666 669 666 666 660 147 flops shift at 50 ns (eco2)
  scan-sim PASS: 8 chains of 667 667 667 667 667 667 663 147 flops shift at 50 ns (revc)
  xcheck PASS: control outputs known on 528 clk and 260 pclk cycles (each level)
  moved-cells PASS: 0 of at most 150 cells moved or removed, 9 SRAMs in place (eco1 and eco2)
  equivalence tool: EQUIVALENT (exit 0) for both steps of eco1 and eco2
  clock-check PASS on every level; revc: insertion 2.218 ns, skew 0.316 ns at slow, worst macro -0.058 ns
    after its capture registers, port registers' mean 1.916 / 1.196 / 0.785 ns against revision A's
    1.829 / 1.150 / 0.772 ns (slow, typ, fast)
  floorplan-revc: 0 failed (174 pins, 174 in revision A's final DEF; outline, macros, halos, scan chains)

The eco1 and eco2 runs did not finish: the kernel killed both for lack of memory at the design-rule decks, while
four runs shared the machine. A run with its decks peaks near 12 GB, not the 7.5 GB that the Makefile's comment
assumed, so four need about 50 of the machine's 47 GB. This was the schedule, not the design. The own checks of
eco1 and eco2 read the parasitics that those runs had written before they were killed (the same layouts). Both
runs were repeated in the same clone with the same configurations (release-03b)::

  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` now runs three sign-off runs at a time (``SIGNOFF_JOBS``, commit 6a483da, after the release).

The release runs are ``signoff run ... --release`` in the same clone, on the same layouts, at most three at a
time:

::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report says ``release: true`` with nothing left out, and the ``record`` check found every main figure within
2% of ``runs/signoff.csv``. The release runs leave out the kit's extra design-rule decks, as the command does for
a release of more than 10,000 cells; release-03 and release-03b ran them, clean. Setup +1.135 / +0.467 / +0.467 /
+0.292 ns, hold +0.080 ns on A and B and +0.034 ns on C, power 20.97 / 20.98 / 20.99 / 22.27 mW.

``make views VARIANT=revc`` on the same revision C layout (main checkout) writes 18 files with 6 timing views and
its check passes (``views: PASS (18 files, 172 port bits, 6 timing views)``), in 2 minutes 47 seconds.
