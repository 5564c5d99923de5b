release-05 and release 1.3: all seven levels from a clean checkout, signed off with the release bars
====================================================================================================

Release 1.3 is commit 729c9ec. It adds revision E (revision D1's function in a compact outline, ``ID``
0x5246_0300) to the six levels of release 1.2, which are unchanged.

release-05 is a fresh clone beside the project with an empty build folder. At commit c267698 it synthesized and
laid out the base, applied ECO 1 and ECO 2 to the routed databases, synthesized both patched copies, synthesized
and laid out revisions C and D, made the metal-only step of revision D1 on revision D's routed database and
synthesized revision D1's RTL (``make final`` and then ``make eco1 eco1-synth eco2 eco2-synth revc revd revd1
revd1-synth``, 14 minutes). The clone then took commit ce90cf8, whose changes since c267698 touch revision E's
flow, documents and runs only, laid out revision E (``make reve``, 2 minutes) and ran ``make signoff
SIGNOFF_ARGS=--release``. Every part was up to date, so it went straight to the seven sign-off runs, three at a
time, each with the release bars, and then to the own checks of every level.

Each final DEF is identical, byte for byte, to the one signed off before:

======  ==================  ======================================
Level   final DEF, sha256   identical to
======  ==================  ======================================
base    e1604c75ce4ecb0b…   release 1.2 (base-rec)
eco1    d4a7ed475d8dceb3…   release 1.2 (eco1-rec)
eco2    7c44489e08bd2f48…   release 1.2 (eco2-rec)
revc    152ed1da8811e5e2…   release 1.2 (revc-rec)
revd    2c4932bab86a37ef…   release 1.2 (revd-rec)
revd1   e3f83fbb6cbce0d9…   release 1.2 (revd1-rec)
reve    05fa61c5013a8e6a…   reve-rec
======  ==================  ======================================

The six levels of release 1.2 gave SIGNOFF PASS with the release bars. Revision E's run failed its ``record``
check alone, because reve-rec's figures were committed to ``runs/signoff.csv`` after ce90cf8 (in 58980b2)::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tonlesap_fec-reve: run once with --record, and commit it
  SIGNOFF FAIL tonlesap_fec-reve (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clone then took commit 729c9ec, whose changes since ce90cf8 are the README, the revision notes and
``runs/`` (the recorded figures among them), and repeated revision E's run with the release bars into a folder of
its own (release-05b, ``signoff run signoff/tonlesap_fec_reve.toml --release --out build/signoff/reve-b``)::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revd1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-reve: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release-05b, 17 minutes)

The own checks of ``make signoff``, on each level with its release run's parasitics:

::

  scan-sim PASS on every level; revd and revd1: 8 chains of 674 674 674 674 674 674 669 147 flops,
    reve: 8 chains of 674 674 674 674 674 674 671 147 flops (the 50 spare flops included)
  xcheck PASS on every level: control outputs known on 528 clk and 260 pclk cycles
  clock-check PASS on every level; port registers' mean against revision A's 1.829 / 1.150 / 0.772 ns
    (slow, typ, fast): revd 1.836 / 1.162 / 0.792, revd1 1.836 / 1.163 / 0.792, reve 1.787 / 1.154 / 0.810 ns
  moved-cells PASS: 0 of at most 150 cells moved or removed, 9 SRAMs in place (eco1 and eco2)
  equiv-eco1, equiv-eco2: both proofs of each EQUIVALENT (exit 0)
  check (base), floorplan-revc, floorplan-revd, floorplan-reve: 0 failed
  floorplan-revd-negative, floorplan-reve-negative: each fails on its bad copy, as it must
  revd1-masks PASS: only Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 differ

``make signoff`` ended with ``signoff failed: signoff-runs``, from revision E's record check above, and every
own check passed. The sign-off runs took 71 minutes and the own checks 26 (97 minutes in all).

The figures of every level are those of the README's table; the release runs repeat them.
