eco2-01: ECO 2 on the routed eco1
=================================

``make eco2`` on the routed eco1 database of eco1-01, ECO scripts of commit 0cc796b, 4 threads, then the whole
sign-off run eco2-rec (``signoff run signoff/tonlesap_fec_eco2.toml --record``). The step's record of its own is
``build/eco/eco2/eco.log``.

What the step did
-----------------

The script found every object by name: the result flop of bit 6 (``u_regs.rdata_q[6]``), the error flop, the
decision cycle's ``pending`` flop, the crossing's core-side payload (``u_cdc.c_reg``, ``c_write``, ``c_wdata[6]``)
and the solver's result registers. It inserted 15 cells: the status flop ``u_regs.inactive_overflow``, the STATUS
decode, the set term (``solve_done``, result 1, all 64 columns inactivated), the clear term, an AND-OR in front of
``rdata_q[6]`` and a gate in front of ``error_q``. The flop hangs on ``clknet_leaf_137_clk``, the nearest ``clk``
leaf with room (7 sinks before, about 130 um away; every nearer leaf has 8), and goes into chain 1 just ahead of
``rdata_q[6]``. Repair added 5 buffers for fanout and resized one new cell; 48 nets were rerouted, with no
violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 (eco1-rec)
     - eco2 (eco2-rec)
   * - cells added, removed, resized, moved (``[frozen]``, start eco1)
     - -
     - 20, 0, 0, 0
   * - setup slack, slow corner, func
     - +0.467 ns
     - +0.467 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.080 ns
   * - clock latency, skew (sign-off)
     - 1.993 ns, 0.166 ns
     - 1.993 ns, 0.166 ns
   * - power at the workload, IR drop
     - 20.98 mW, 0.044%
     - 20.99 mW, 0.044%
   * - coverage, lines and branches
     - 97.99%, 96.22%
     - 98.23%, 96.52%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean

The status logic sits far from the issue loop, so the design's worst path is the one of eco1.

Checks of the step
------------------

eco2-rec: SIGNOFF PASS, 30 checks passed, rebuilt, levels, faults and record not applicable (the run recorded the
figures). The bench's ECO 2 sequence (set by an inactivation overflow, left clear by a row-store overflow, clear
after the solver's clock has stopped, set against clear in one cycle, each reset alone) passed on the patched RTL
and in the gate-level runs of the final netlist. The own checks passed: scan shift with chain 1 at 667 flops and
the status flop at position 233, the four-state check on the patched RTL, the clock check (2.206 ns insertion,
0.305 ns skew), the moved-cell check against eco1 (0 moved, 20 added) and the equivalence tool's two proofs, both
EQUIVALENT.
