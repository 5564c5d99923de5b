eco1-01: ECO 1 on the routed base
==================================

``make eco1`` on the routed base (RTL of 64b1514, layout identical to release-01), ECO scripts of commit 0cc796b,
4 threads, then the whole sign-off run eco1-rec (``signoff run signoff/tonlesap_fec_eco1.toml --record``).
The step's record of its own is ``build/eco/eco1/eco.log``.

What the step did
-----------------

The patch-point search found the ready term of each of the 14 younger entries with one root net each (9 of
them inverted) and 18 copies of the oldest entry's select. The script inserted 125 cells: the three counter
flops (``u_replay.u_issue.oldest_passed[0..2]``, on the engine clock's ``clknet_leaf_81`` and ``clknet_leaf_79``,
into chain 3 just ahead of ``valid_q[0]``), the limit decode, the oldest entry's bank set in two copies, and
six gates per younger entry ending in the masking gate on its ready root. Repair of the changed nets with every
other cell and net marked do-not-touch added 67 buffers for fanout and slew, then repair of setup under
placement estimates (949 endpoints under 0 with every net estimated, +0.071 ns at the end) sized 189 new cells
and added 93 buffers. Incremental global routing rerouted 365 nets, and detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (signoff of base-rec)
     - eco1 (eco1-rec)
   * - cells added, removed, resized, moved (``[frozen]``)
     - -
     - 253, 0, 0, 0 (limit 150 moved or removed)
   * - setup slack, slow corner, func
     - +1.135 ns
     - +0.467 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.080 ns
   * - clock latency, skew (sign-off)
     - 1.992 ns, 0.156 ns
     - 1.993 ns, 0.166 ns
   * - power at the workload, IR drop
     - 20.96 mW, 0.044%
     - 20.98 mW, 0.044%
   * - slice interval, K = 256 (bench, equal to the model)
     - 2,296 cycles
     - 2,308 cycles
   * - DRC, LVS
     - 0, clean
     - 0, clean

The issue loop lost 0.67 ns, more than the one gate level that the plan counted on. The worst path now starts at
the oldest entry's destination bits (``dst_q[0][1]``), runs through the bank decode, the copy of the oldest
entry's bank set for entries 8 to 14 and its inverters, entry 11's 4:1 multiplexer, NAND3, NAND2 and masking gate,
and then through the original pick to ``iss_fwd_dst[9]``. The mask uses registered state only, but the bank set
has to reach 14 entries spread over the window, so its broadcast and the gates behind it, not the counter, set
the new arrival of each ready term. The 1.0 ns kept in the base covered it with 0.47 ns to spare.

Failures on the way
-------------------

The first layouts of the step failed checks, each traced to its cause before the next run:

- Instances and their output nets had the same names, which the netlist reader of the sign-off command refuses;
  output nets now end in ``_y``.
- The counter flops were named without escaped brackets and with another type suffix than the synthesis of the
  patched RTL gives them, so neither equivalence check paired them. They now take their names from that
  synthesis.
- The do-not-touch marks of the repair stayed in the database and stopped the eco2 step from connecting to the
  same nets; they are now taken off after the repair.
- Sizing a new cell pushed three cells of the base aside by one site. They are now put back before
  legalization, and new cells get a free site on each side, which also cleared a Metal1 spacing violation at a
  multiplexer's output that three reroutes had not.
- The counter took a copy of the oldest entry's select that had matched on 1,024 random patterns but differs in
  one state of about 4,096. Both equivalence checks named the three counter registers. The search now uses
  65,536 patterns at two densities of the dependence bits, which drops that copy and 16 others, and takes a
  root copy.

Checks of the step
------------------

eco1-rec: SIGNOFF PASS, 30 checks passed, rebuilt, levels, faults and record not applicable (the run recorded
the figures). ``frozen`` passed its 7 items, with the three counter flops as the clock tree's allowed changes.
The own checks passed on this layout: scan shift through every chain with chain 3 at 669 flops and the counter
at positions 251 to 253, the four-state check on the patched RTL, the clock check (insertion 2.206 ns, skew
0.305 ns at the slow corner), the moved-cell check (0 moved, 0 removed, 253 added, every SRAM in place), and the
equivalence tool's proof in two steps (the patched RTL's own synthesis against the RTL, and the final netlist
against that synthesis), both EQUIVALENT. The direct proof of the final netlist against the RTL ended with no
answer and is not used.
