route-01: clock tree, routing and the first GDS
===============================================

These runs took the placed design of window depth 15 (RTL of commit bec8169) through the clock tree, global and
detailed routing, fill and GDS. The flow that came out of them is commit da773b7.

cts-01: clock tree with repeaters every 150 um
----------------------------------------------

::

  Max level of the clock tree: 40
  limits missed: clk insertion 3.018 ns at slow

The tree builder put a repeater every 150 um along the trunk from the south-edge ``clk`` pin, and the tree grew to
40 levels and 3.0 ns of insertion, over the 2.7 ns cap. The stage's own check stopped the flow. With repeaters every
400 um the tree has 14 levels and about 1.7 ns of insertion, with the skew bound at 0.2 ns and at most 8 sinks a
cluster (the Liberty fanout limit).

grt-01: global route with Metal5 core straps
--------------------------------------------

::

  Overflow: 18792 tracks on 12367 gcell edges

Almost all of the overflow was vertical. Each Metal5 core strap was joined to the Metal1 rails under it along its
whole length, and each join is a via stack through Metal2 to Metal4, so every strap was a wall on those layers every
75.6 um. The core grid is now Metal1 rails and TopMetal1 straps every 75.6 um, with Metal5 only across the SRAMs'
Metal4 supply pins. Wider TopMetal1 pitches (151.2 and 302.4 um) routed, but the flow's drop estimate rose to 5 to
16%, so the pitch stayed at 75.6 um (0.63% in the flow's estimate).

After that the global router was 5 to 60 tracks over its reserve in places that moved with each netlist: the
junction of the banks and the schedule macros, the east mouth of the channel and the strap columns in the bank
channel. The logic was packed into the replay channel. Partial placement blockages (45% over the bank channel, 30%
over its two mouths), a placement target of 85% of the tracks and smaller routing reserves on Metal1 to Metal3 gave
zero overflow, with the tightest place at 93% of what detailed routing can fill.

final-01: first GDS
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Other
   * - placed, ideal clocks
     - +0.97 ns
     - -
     - 542 capture registers within 48 um of their DOUT pins
   * - clock tree
     - +0.89 ns
     - +0.15 ns
     - insertion 1.64 to 1.75 ns, skew 0.11 ns
   * - global route
     - +0.75 ns
     - +0.15 ns
     - no overflow
   * - routed, flow's extraction
     - +0.70 ns
     - +0.063 ns
     - insertion 1.43 to 1.64 ns, skew 0.205 ns
   * - sign-off extraction
     - +0.358 ns
     - +0.025 ns
     - clock skew 0.154 ns

Detailed routing ended with no violation after 16 iterations, and no antenna violation with 4 diodes. A single
TopMetal1 spacing fault over an SRAM was sometimes left, so a post-route step reroutes the named nets with a new
seed, up to three times. Sign-off first failed the port buffers of ``scan_in[1]`` and ``m_axis_tready``, which
repair had removed; port buffers are now kept. Hold into ``u_rng`` read +12 ps at sign-off with a 0.1 ns repair
margin, and +25 ps with 0.15 ns.

The worst setup paths are the issue window's (ingress request into the window's bank-need registers, 0.70 ns in the
flow and 0.36 ns at sign-off), below the 1.0 ns that the specification keeps for the first functional change. That
is open. Not run in these records: the DRC and LVS decks and the strict antenna deck; the whole sign-off run on this
layout is recorded in ``signoff-01.rst``.
