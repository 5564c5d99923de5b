eco-ready: the signed-off base as the start of the two ECO steps
================================================================

Read by ``make eco-ready`` (``flow/eco/eco_ready.tcl``) on the routed base database of commit c1ed4b6, whose
DEF is identical to that of release-01, with the base's sign-off parasitics (``signoff run --only parasitics``)
and the functional constraints at the slow and fast corners. The full report is ``build/eco/base/ready.txt``.
The patch points of ECO 1 come from ``flow/eco/find_points.py``, which simulates the routed netlist with random
register values and finds the nets whose function equals each younger entry's ready term
(``valid_q[k] && !(|dep_q[k])``) and the oldest entry's select (``sel0[0]``).

Issue loop, setup at the slow corner
------------------------------------

ECO 1 lengthens the paths through the ready nets by one gate, and the counter's next state hangs on the oldest
entry's select. The worst path of the issue window today runs from a bank-need register through the pair select
to the forward selects.

.. list-table::
   :header-rows: 1

   * - Through
     - Slack (ns)
     - Worst path
   * - any path into ``u_issue``
     - +1.134
     - ``need1_q[9][0]`` to ``iss_fwd_dst[9]``
   * - the oldest entry's select
     - +1.238
     - ``need1_q[12][2]`` to ``share_q[13][9]``
   * - ready of entries 1 to 14
     - +1.350 to +1.520
     - worst through entry 4 (+1.350) and entry 1 (+1.351), all ending at ``iss_fwd_dst``

Each ready term has one root net, driven by a gate of the window logic (entries 2 to 5, 8 to 11, 13 and 14 also
have a buffered copy behind it). Nine of the fourteen roots carry the inverted term. The oldest entry's select
has 35 copies in the netlist.

Free sites
----------

Sites under filler cells or empty, inside each area:

.. list-table::
   :header-rows: 1

   * - Area
     - Box (um)
     - Free sites
   * - issue window's reserved channel between the schedule macros
     - (1542.7, 1103.8) to (2327.2, 1519.6)
     - 106,744 of 143,792 (74.2%), spread evenly (11,606 to 16,680 in each eighth)
   * - core registers (all ``u_regs`` cells, 10 um around)
     - (1016.7, 114.7) to (1963.6, 682.8)
     - 149,736 of 285,780 (52.4%)
   * - solver result registers (``u_solver.solve_*``, 10 um around)
     - (1531.3, 303.7) to (1770.6, 365.3)
     - 4,108 of 7,952 (51.7%)

Clock leaves
------------

The engine clock (behind ``u_replay.u_cg_engine``) has 66 leaves with fewer than 8 sinks, 103 free places in
all. The nearest to the oldest entry's valid flop is ``clknet_leaf_81`` with 6 sinks, 11 um away, then
``clknet_leaf_79`` with 7 sinks, 48 um away, so the three counter flops fit on two leaves. Their insertion is
2.110 and 2.115 ns at the buffer, against the cap of 2.7 ns.

``clk`` has 55 leaves with fewer than 8 sinks, 132 free places. Every leaf within 130 um of the core registers'
result flop is full. The nearest with room is ``clknet_leaf_137_clk`` (7 sinks, 133 um away, 2.127 ns), then
``clknet_leaf_138_clk`` (5 sinks, 185 um). ECO 2's flop will therefore hang on a leaf about 130 um away.

Scan chains
-----------

Chains 0 to 5 have 666 flops, chain 6 has 660 and chain 7 (``pclk``) 147. The nearest scanned flop to the
oldest entry is ``u_replay.u_issue.valid_q[0]`` itself, at position 250 of chain 3. At the core registers it is
``u_regs.last_result[0]``, position 543 of chain 1. A new flop goes into the chain just ahead of its nearest
scanned flop, so these chains grow by three and by one.

Hold at the fast corner
-----------------------

The worst hold slack into the issue window's registers is +0.138 ns (``scan_in[4]`` to an ``iss_fwd_dst``
scan input) and into the core registers +0.143 ns (``u_solver.solve_ops[8]`` to a ``last_ops`` scan input).
The design's worst is +0.080 ns, at ``u_peel``'s data input, far from both sites.
