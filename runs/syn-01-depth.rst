syn-01 and syn-02: first synthesis and the window depth
=======================================================

The first synthesis of the whole RTL (commit 68bebef, slow corner, registers kept) gave 34,699 cells, 32,170 without
buffers and ties, against the specification's estimate of 31,000. The issue window was the largest unit, 9,600 cells
against 6,000 planned, so we synthesized the same RTL at window depths 12, 14 and 15 to apply the depth rule.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (no buffers, ties)
     - of which ``u_replay.u_issue``
     - Issue rate, K = 256
     - Slice interval, K = 256
     - Worst slice interval, any K
   * - 12
     - 27,991
     - 6,541
     - 1.696
     - 2,343
     - 2,844 (K = 255)
   * - 14
     - 29,739
     - 7,978
     - 1.730
     - 2,297
     - -
   * - 15
     - 30,631
     - 8,657
     - 1.730
     - 2,297
     - 2,810 (K = 255)
   * - 16
     - 32,170
     - 9,600
     - 1.738
     - 2,286
     - 2,780 (K = 250)

The rates and intervals come from the cycle model (``model/replay_model.py``, four slices, 64 repair symbols, on
the solver's op stream). Depth 15 comes nearest 31,000 cells, and its slice interval at K = 256 (2,297 cycles) is
11 cycles longer than at 16 and well inside the 3,400-cycle target, so ``WINDOW_DEPTH`` is 15.

The synthesis estimate left 0.02 ns on the path from the ingress symbol queue into the issue window's
shared-source matrix (``u_ingress.queue_sym`` to ``u_replay.u_issue.share_q``). Placement gave it 1.215 ns
(place-01), above the 1.0 ns kept for the first functional change, so no RTL change was made for it yet.
