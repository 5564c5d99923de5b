place-01: first placement
=========================

Commit 68bebef, window depth 16, 34,699 synthesized cells. The die came out at 2,818.08 x 1,878.66 um from 46%
starting utilization (0.513 mm2 of cells and 1.868 mm2 of macros), 0.484 after placement.

The first try put a 55% partial placement blockage over the issue window. The detailed placer treats a partial
blockage as a full one, emptied the window and moved the issue logic away from the schedule macros, and the issue
loop fell to -10.1 ns. The flow now removes the blockage after global placement and pads every issue cell by one
site on each side. The second try gave a worst setup slack of +1.148 ns with ideal clocks (before repair -0.27 ns,
TNS -3.2 ns). Repair used sizing and buffering only.

::

  worst setup slack 1.148 ns, total negative slack 0.00 ns (slow corner, placed, ideal clocks)
  u_bank1                    1.148         0  u_bank1.u_macro/A_DOUT[19] -> u_bank1.a_rdata[19]$_DFF_P_/D
  u_replay.u_issue           1.215         0  u_ingress.queue_sym[0][0]$_DFFE_PP_/Q -> u_replay.u_issue.share_q[15][0]$_DFFE_PN0P_/D
  u_peel                     1.234         0  u_peel.u_macro/A_DOUT[11] -> u_peel.rdata[11]$_DFF_P_/D

Density by region: the spine 0.45, the south band 0.24, the east strip 0.04. Only 3,633 of the 8,877 issue cells
lie inside the padded window; the rest spill into the east strip. Not checked in this run: clock tree, hold,
routing, and the SRAM-to-capture skew (the capture registers are not yet held at the pin edges).
