release-08: release 1.5, all nine levels from a clean checkout of 98837df
=========================================================================

Release 1.5 is commit 98837df. It adds revision F (revision E1's function with 43 clock gates, laid out anew in
revision E's slot, ``ID`` 0x5246_0400; run records revf-01 and revf-power-01) to the eight levels of release 1.4,
which are unchanged.

release-08 is a fresh clone of 98837df beside the project with an empty build folder. Every record row was
committed before it (revf-rec). One command, ``make signoff SIGNOFF_ARGS=--release``, built every level (about 20
minutes), ran the nine sign-off runs with the release bars, three at a time (72 minutes), then the own checks of
every level in turn (about 72 minutes), and ended with ``signoff: every part passed`` and exit 0 after 165
minutes. The same own checks were also run beside the sign-off runs, level by level as each run's parasitics
appeared (54 checks, all passed), so that their outcome was known early; their figures are those below.

Each final DEF is identical, byte for byte, to the one signed off before:

======  ==================  ======================================
Level   final DEF, sha256   identical to
======  ==================  ======================================
base    e1604c75ce4ecb0b…   release 1.4 (base-rec)
eco1    d4a7ed475d8dceb3…   release 1.4 (eco1-rec)
eco2    7c44489e08bd2f48…   release 1.4 (eco2-rec)
revc    152ed1da8811e5e2…   release 1.4 (revc-rec)
revd    2c4932bab86a37ef…   release 1.4 (revd-rec)
revd1   e3f83fbb6cbce0d9…   release 1.4 (revd1-rec)
reve    05fa61c5013a8e6a…   release 1.4 (reve-rec)
reve1   b841ece1909c8a95…   release 1.4 (reve1-rec2)
revf    ae82a50b7672a427…   revf-rec
======  ==================  ======================================

Every sign-off run passed with the release bars, and each ``record`` check matched its level's rows::

  SIGNOFF PASS tonlesap_fec-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revd1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-reve: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-reve1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tonlesap_fec-revf: 30 passed; not applicable: frozen, rebuilt, levels, faults

==============  =========  =========  ========  ======  ======================  ===============
Level           Setup ns   Hold ns    Power mW  IR      Coverage lines          Mutants control
==============  =========  =========  ========  ======  ======================  ===============
base            +1.135     +0.080     20.96     0.044%  97.98%                  90%
eco1            +0.467     +0.080     20.98     0.044%  97.99%                  90%
eco2            +0.467     +0.080     20.99     0.044%  98.23%                  90%
revc            +0.292     +0.034     22.27     0.046%  98.25%                  90%
revd            +0.471     +0.122     22.82     0.054%  98.25%                  90%
revd1           +0.471     +0.122     22.82     0.054%  98.34%                  90%
reve            +0.417     +0.102     21.52     0.066%  98.34%                  90%
reve1           +0.417     +0.102     21.53     0.066%  98.35%                  85%
revf            +0.443     +0.116     7.45      0.038%  98.52%                  85%
==============  =========  =========  ========  ======  ======================  ===============

The power figures rest on the kit's typical-only SRAM views and are estimates (runs reve-power-01 and
revf-power-01). Revision F's power goal of at most 15.0 mW is among its ``goals``.

The own checks, on each level with its release run's parasitics::

  scan-sim PASS on every level; revf: 8 chains of 677 677 677 677 677 677 671 147 flops
  xcheck PASS on every level: control outputs known on 528 clk and 260 pclk cycles
  clock-check PASS on every level; revf: insertion and skew within 2.7 and 0.6 ns, port registers -0.004,
    +0.038 and +0.053 ns against revision A at slow, typ and fast
  check (base), moved-cells and equiv-eco1/eco2, floorplan-revc/revd/revd1/reve and their negatives, revd1-masks,
  reve1-masks and its negative, eco-lengths, eco-reach and their negatives, reve1-proofs: PASS
  floorplan-revf and floorplan-revf-negative, revf-gate-check (12 of 12 runs) and revf-gate-check-negative,
  revf-equiv (every unit proved) and revf-equiv-negative, revf-gate-activity, revf-proofs: PASS

ci-98837df, ``make ci`` through ``.ci/run`` from a fresh clone of the same commit with an empty HOME, passed in
627 s beside this run.

Commits after 98837df change records and documents only, apart from 4248413, which adds the sign-off bench to
``make revf-gate-check-negative``'s copies; that target passed on its own (each copy fails the bench) and is not
part of this run.
