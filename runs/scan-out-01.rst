scan-out-01: the RTL's scan outputs through every bench run
===========================================================

``make scan-out`` (``signoff/scripts/scan_out.py`` and ``scan_out_harness.sv``) runs the bench's 12 runs on a
level's RTL with the design's ``scan_out`` sampled at both edges of both clocks and at each change. No layout was
built for these runs; each level's RTL copy was made by ``make build/LEVEL/src/design.json``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - Result
   * - scan-out-mut-01
     - c012a43 (files before commit)
     - the fault itself: ``rtl/tonlesap_fec.sv`` line 538 changed to ``assign scan_out = 8'h01;`` in the
       working tree, ``make scan-out`` FAIL, 12 of 12 runs; the file was restored from a copy and the change never
       committed
   * - scan-out-eco1-00
     - c012a43 (files before commit)
     - failed run: ``make scan-out LEVEL=eco1`` built eco1's RTL copy while the working tree held the change above,
       so that copy had ``scan_out`` at ``8'h01`` and the check failed (first sample at 0.000 ns). With the file
       restored the copy was rebuilt, as its source digest had changed, and the check passed
   * - scan-out-01
     - c012a43
     - PASS on all twelve levels, 12 of 12 runs each, the bench passing every run
   * - scan-out-neg-01
     - c012a43
     - ``make scan-out-negative``: the check fails as required in 12 of 12 runs, and the bench passes each of them
   * - ci-c012a43
     - c012a43
     - ``make ci`` through ``.ci/run`` from a fresh clone with an empty HOME: passed in 728 s, the check and its
       negative included

Samples in scan-out-01
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Levels
     - ``clk`` edges
     - ``pclk`` edges
     - Other than 0
   * - base
     - 4,877,096
     - 2,409,008
     - 0
   * - eco1
     - 4,877,657
     - 2,409,284
     - 0
   * - eco2
     - 5,138,248
     - 2,537,994
     - 0
   * - revc, revd
     - 5,191,150
     - 2,404,188
     - 0
   * - revd1, reve
     - 5,488,210
     - 2,541,768
     - 0
   * - reve1, revf, revg
     - 5,738,770
     - 2,657,812
     - 0
   * - reva1
     - 4,957,902
     - 2,448,922
     - 0
   * - revg1
     - 5,821,060
     - 2,695,924
     - 0

Levels with the same function run the same bench and give the same counts.

Excerpt of scan-out-neg-01
--------------------------

::

  test=workload: bench passed; scan_out sampled at 1376496 clk and 679918 pclk edges, 2056415 samples other than 0 (3 s)
    SCAN_OUT FAIL 0.000 ns at clk edge: scan_out 00000001, rst_n 1, presetn 1, scan_en 0
  ...
  scan-out fails on scan_out tied to 8'h01 in all 12 runs, each of which the bench passes

Not run, and weak
-----------------

- The stitched netlist's ``scan_out`` in mode ``func`` is not compared with the interface specification's table of
  ports during and after reset, which gives 0. After stitching each port shows its chain's last flop; some chained
  flops have no reset, so that value need not be 0 in reset. This is reasoning and was not simulated.
- CI runs the check on the base RTL alone; ``make signoff`` runs it on every level.
- ``scan_out.py`` starts each run as ``eco/revf/gates/run_bench.py`` does (the same six-line shape of command and
  time-out). That script is revision F's gate check, which is left as it is rather than shared.
