Integration notes
=================

These notes are for the chip team that places two copies of Tonlesap-FEC, one per multiplex. The ports and
registers are specified in ``doc/interface.rst`` and the design in ``doc/plan.rst``.

Block
-----

The block is one flat hard macro, ``tonlesap_fec``, in IHP SG13G2. Its outline is a 1.5:1 rectangle sized for 46%
starting utilization (2,818.08 x 1,878.66 um for the netlist of run place-01). Signal pins are on Metal2 and Metal3,
ingress on the west edge, egress on the east edge, and APB, clocks, resets and scan on the south edge. The supply
pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. TopMetal2 is left free for the chip grid, which lands on
those straps.

Each copy loads its own random-number tables over its own APB port. The two copies share nothing.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budget at the block's ports
   * - ``clk``
     - 9.876 ns (101.25 MHz, 15/4 of the 27 MHz transport reference)
     - ingress 4.0 ns in and out, egress 4.4 ns in and out
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - APB 8.0 ns in and out

Port budgets count from the mean arrival of the block's clock at its port registers. The core clock tree inside the
block is held to an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns, and the chip balances the packet
buffer's and the packetizer's trees against that insertion delay. The constraints to use at the chip level are the
block's own (``flow/constraints/``), in mode ``func`` for function and ``shift`` for scan shift at 20 MHz.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside the block into both clock domains.
Each must be held low for at least 80 ns with both clocks running. They may be released in any order. After
``rst_n`` alone the tables and the schedule must be loaded again, as ``doc/interface.rst`` describes.

Scan
----

Eight chains are stitched by location: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` selects shift and opens the clock gates. The reset synchronizer flops and the crossing's
synchronizer flops are not on a chain. Hold both resets high during shift.

Power
-----

The static IR-drop limit of 3% of the supply on each rail is the block's share, measured from its TopMetal1 pins.
The chip grid's own drop to those pins adds to it and must be budgeted at the chip level. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

Views
-----

``make views`` is planned to write the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF and SDC) under ``build/base/views/``. It is not written yet, so no views are delivered at this stage.
