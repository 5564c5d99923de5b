Tonlesap-FEC specification
==========================

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of the mobile-broadcast head-end chip. The chip carries two
of them, one per multiplex. Software loads the random-number tables and writes K (4 to 256 source symbols), the
systematic index J(K) and the repair count NR over APB. A solver turns the constraint matrix of that K into a list of
symbol XORs, the schedule, and stores it. Every 32-bit slice of a source block is then streamed in, the schedule is
replayed on that slice in four symbol banks, and the repair slices are streamed out. The schedule depends on K alone,
so it is built once for each change of K and replayed T/4 times for a block of T-byte symbols.

The block is one flat level, ``tonlesap_fec``, in IHP SG13G2 at 101.25 MHz (15/4 of the 27 MHz transport
reference, a period of 9.876 ns). What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_apb``
     - ``fec_apb_regs``
     - pclk
     - APB3 slave, local registers, V0 staging, starts commands
   * - ``u_cdc``
     - ``fec_cdc``
     - both
     - toggle request and acknowledge crossing of commands and their answers
   * - ``u_regs``
     - ``fec_core_regs``
     - clk
     - core registers, acceptance of commands, solver start, table writes, counters
   * - ``u_tuple``
     - ``fec_tuple_gen``
     - clk, gated
     - code parameters, Trip, Rand and Deg, LT rows, LDPC rows, Gray codes of the half rows
   * - ``u_solver``
     - ``fec_solver``
     - clk, gated
     - peeling with inactivation, dense elimination, op emission into the schedule
   * - ``u_replay``
     - ``fec_replay``
     - clk, gated
     - slot sequencing; contains ``u_fetch`` (``fec_sched_fetch``), ``u_issue`` (``fec_issue``) and ``u_lanes``
       (``fec_lanes``)
   * - ``u_ingress``, ``u_egress``
     - ``fec_ingress``, ``fec_egress``
     - clk
     - AXI4-Stream in and out, bank port requests
   * - ``u_rst_*``, ``u_cg_solver``
     - ``fec_reset_sync``, ``fec_clock_gate``
     -
     - reset synchronizers and the solver's clock gate

The command crossing and the core registers differ from the first plan, in which the register file sat in the pclk
domain. Acceptance of a command needs the state of the encoder in the same cycle, so it is decided in the clk domain
(second review, cases R1 to R3 in ``doc/design_review.rst``).

Memories
--------

Every macro sits behind a wrapper of its own (``rtl/fec_sram_*.sv``) that ties DLY to 1, BIST_EN to 0 and the bit
mask to all ones, and registers DOUT in a capture register with no logic in front of it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - symbol slices, bank = id[1:0], row = {slot[2:0], id[8:2]}
   * - ``u_sched0``, ``u_sched1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - schedule, three 21-bit ops a word, 6,144 op slots
   * - ``u_rng``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - V0 in bits 31:0 and V1 in bits 63:32, loaded over APB
   * - ``u_peel``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - solver working state (memory map in the solver section)
   * - ``u_dense``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - dense core, one row of up to 64 inactive columns a word

Timing budget of an SRAM read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow-corner clock-to-DOUT of the 1024-word macros is 7.25 to 7.41 ns, and 7.78 ns with the 5% late derate. The
period is 9.876 ns and the setup uncertainty 0.30 ns, which leaves 1.80 ns for the DOUT wire, the capture
register's setup and the skew between the macro's clock pin and the capture register. We hold wire and setup to
1.0 ns, so the macro-to-capture skew must stay within about 0.2 ns in the late direction, or the macro is clocked
early. The capture register therefore sits in the wrapper and is placed at the macro's pin edge. Address, enable and
data pins are driven from registers through at most one mux, because the macros' setup times are large at the slow
corner.

RTL freeze
----------

The RTL is frozen at commit 64b1514, the RTL of the whole sign-off run signoff-01. From there on every change to
``rtl/`` names, in its commit message, the report, review or failing test that needs it. The two functional
changes that follow the freeze are made as scripts on the routed database, with their RTL as patches in ``eco/``,
and leave this RTL as it is.

.. include:: plan/solver.rst

.. include:: plan/replay.rst

.. include:: plan/models.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Use
   * - ``clk``
     - ``clk``
     - 9.876 ns
     - 50 ns
     - core
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - 50 ns
     - APB, asynchronous to ``clk``

In mode ``func`` both clocks run at speed and ``scan_en`` is 0. In mode ``shift`` both run at 20 MHz, ``scan_en`` is
1 and the eight chains shift (chains 0 to 6 on ``clk``, chain 7 on ``pclk``). The clock gates open when ``scan_en``
is 1. Setup uncertainty is 0.30 ns on ``clk`` and 0.60 ns on ``pclk``, hold uncertainty 50 ps, with 5% derates early
and late on cells and nets.

Each reset has its own synchronizer in each domain (asynchronous assertion, deassertion after two edges), and the
synchronizer flops are not scanned. The behaviour of each reset, its minimum length and the schedule rebuild after
a core reset alone are given in the interface specification.

Port budgets count from the mean clock arrival at the registers, because the core tree is balanced with the packet
buffer and packetizer trees. The core clock's insertion delay is at most 2.7 ns and its skew at most 0.6 ns over every
sink, macro clock pins included.

.. include:: plan/floorplan.rst

.. include:: plan/bench.rst

.. include:: plan/signoff.rst
