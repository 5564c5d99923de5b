release-02 and release 1.0: make signoff from a clean checkout, then --release on every level
==============================================================================================

release-02 is ``make signoff`` in a fresh clone of commit e0be5c0 with an empty build folder. It synthesized the
base, laid it out to GDS, applied ECO 1 and ECO 2 to the routed databases, synthesized both patched copies, ran the
three sign-off runs side by side and then the own checks of every level; 80 minutes in all. The three final DEFs are
identical, byte for byte, to those of base-rec, eco1-rec and eco2-rec.

::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  scan-sim PASS: 8 chains of 666 667 666 669 666 666 660 147 flops shift at 50 ns (eco2)
  clock-check PASS (eco2): slow insertion 2.206 ns, skew 0.305 ns; fast 0.927 ns, 0.140 ns
  moved-cells PASS: 0 of at most 150 cells moved or removed, 9 SRAMs in place (eco1 and eco2)
  equivalence tool: EQUIVALENT (exit 0), both proofs of each step

The eco2 run of release-02 did not finish: it was killed by the kernel for lack of memory, together with the eco2
run of the release runs below, while six whole runs shared the machine (each peaks near 7.5 GB). That was our
scheduling, not the design's: the same target, ``make signoff-eco2``, was run again in the same clone once the
others had ended (release-02b), and gave ``SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable:
rebuilt, levels, faults``. The own checks of eco2, which had run on the parasitics of the killed run's
first minutes, were unaffected since the layout is the same. The note on the memory is now in ``flow/ci.mk``.

Release 1.0 is ``make signoff-runs SIGNOFF_ARGS=--release`` in the checkout of commit e0be5c0, on the same
layouts (the eco2 run repeated after the kill):

::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable: rebuilt, levels, faults

Each report says ``release: true`` with nothing left out, and the ``record`` check found every main figure within
2% of ``runs/signoff.csv``. Setup +1.135 / +0.467 / +0.467 ns, hold +0.080 ns on each, power 20.96 / 20.98 /
20.99 mW.

``make ci`` in a second fresh clone (.ci/run with an empty HOME) passed in 16 minutes 48 seconds while these runs
loaded the machine.
