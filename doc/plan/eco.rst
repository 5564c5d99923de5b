ECO steps on the routed database
--------------------------------

Revision B is built from the routed base in two scripted steps, ``make eco1`` and ``make eco2``
(``flow/eco/layout.mk``). Each step reads its start database (``6_final.odb`` of base, then of eco1) and the
start's sign-off parasitics, taken by ``signoff run --only parasitics`` on the start's final layout. It patches
the netlist in place, legalizes the new cells with every other cell locked, repairs the changed nets, routes
incrementally, fills, and writes the result as the fill stage of a layout variant of its own. The flow's final
report and GDS steps then run on that variant, and the final files land in ``build/eco1/final`` and
``build/eco2/final``. No stage of the base flow runs again on the whole design. The patched RTL of each step
(``eco/``) is synthesized on its own as the reference of the equivalence checks, and the new registers take the
names that this synthesis gives them, so that both checks pair them.

Finding the patch points
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 changes the ready term of every younger window entry, and synthesis left those terms without names.
``flow/eco/find_points.py`` simulates the routed netlist with 1,024 random patterns (every register output and
macro output random, the dependence bits sparse so that entries are often ready), computes each entry's
``valid_q[k] && !(|dep_q[k])`` and the oldest entry's select ``sel0[0]`` from the same register values as the RTL
writes them, and lists every net whose value matches in either polarity. A term computed nowhere stops the step.
The script also tries both ways in which synthesis can name the bits of an unpacked array and keeps the one that
explains the netlist, so it maps the RTL's register names to instances.

Each ready term has one root, the match that no buffer or inverter of another match drives. The mask goes in
right behind the root, so every copy and every load of the term sees it. The select has 35 copies in the base,
and any copy serves the counter, so the step takes the one with room for a load nearest the oldest entry.

ECO 2 reads and rewires named registers only (``u_regs.rdata_q[6]``, ``u_regs.error_q``, ``u_regs.pending``,
``u_cdc.c_reg``, ``u_cdc.c_write``, ``u_cdc.c_wdata[6]`` and the solver's ``solve_done``, ``solve_result`` and
``solve_inactive``), so it applies to eco1 or to base alike.

What each step adds
~~~~~~~~~~~~~~~~~~~

ECO 1 inserts the three counter flops and their next-state logic beside the oldest entry's valid flop, the limit
decode, the oldest entry's bank set (read banks and the decoded destination bank) in two copies, one placed
among entries 1 to 7 and one among 8 to 14, and per younger entry two AND-OR gates for the shared read banks, a
4:1 multiplexer for its destination bank, a NAND3, a NAND2 with the limit flag and the masking gate on the ready
root (125 cells before repair). The oldest entry's select and the issue flag come late in the cycle, so each
enters the counter's next state through its last gate.

ECO 2 inserts the status flop, its set term (``solve_done``, result 1 and all 64 columns inactivated), its
clear term (an accepted STATUS write with bit 6 set), an AND-OR in front of ``rdata_q[6]``, and a gate in front
of ``error_q`` that stops a STATUS write from being refused.

ECO 3 (revision D1) is made on revision D's routed layout with the metal and via masks alone, so it adds no
flop and takes its gates from the spare cells. It needs the clear term from ``u_regs.pending``, ``u_cdc.c_write``
and ``u_cdc.c_reg``, a gate in front of each of the 16 ``u_regs.drop_count`` flops that loads
``{15'd0, slice_dropped}`` on the clear, the ``DROP_COUNT`` term in the write decode that feeds ``error_q`` and
the accept term, and bit 0 of the ``ID`` constant in the next state of ``u_apb.prdata_q[0]``.

Clock, scan and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

A new flop joins the nearest leaf with fewer than 8 sinks of the tree that clocks it in the patched RTL: the
engine clock (leaves named after the output of ``u_replay.u_cg_engine``) for the counter, ``clk`` for the status
bit. It goes into the nearest of chains 0 to 6, just ahead of the chain's nearest scanned flop; the chains are
traced from ``scan_in`` through the scan inputs, across the repair's buffers and inverter pairs.

New cells are placed at their logic and legalized with every other cell locked. Sizing a new cell can push a
neighbour aside by a site, so a moved cell of the start is put back and the new cell moves instead. Slew,
capacitance, fanout, setup and hold are then repaired with every other cell and untouched net marked do-not-touch,
and the marks are taken off again, because they are kept in the database and the next step must connect to
those nets.

Routing
~~~~~~~

Fill cells are removed and incremental global routing is opened before the edits. The wires of every net with a
changed or new pin are destroyed, the incremental global route is closed, and detailed routing runs with antenna
repair. Nets left with violations are routed afresh with another seed, up to three times, as in the base flow.
Then fill cells go back and supplies are connected.
