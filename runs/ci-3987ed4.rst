ci-3987ed4: make ci after the scan_out row's correction
=======================================================

``.ci/run`` (which runs ``make ci``) from a fresh clone of 3987ed4 beside the project, with an empty HOME and the
environment reduced to PATH, FLOW_HOME, PDK_ROOT, PDK, PYTHON_EXE and TERM. The commit changes the text of the
interface specification, the integration notes, the specification and the README alone; no file that a test
reads was changed. Result: exit status 0 in 736 s (real 12 min 16 s, user 36 min 40 s).

Excerpt of the log (lines as printed; the early sign-off groups of each level are of the same form):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 21 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 136 s
   SIGNOFF PARTIAL tonlesap_fec-base (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   scan-out PASS: scan_out 0 at every edge of 4877096 clk and 2409008 pclk edges in 12 runs, each of which passed the bench
   scan-out fails on scan_out tied to 8'h01 in all 12 runs, each of which the bench passes

What was not run: no layout, no full sign-off run; ``make ci`` runs what the README's CI sentence lists.
