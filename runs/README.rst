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
