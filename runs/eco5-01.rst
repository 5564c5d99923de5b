eco5-01: ECO 5 on revisions A and G, and the sign-off of revisions A1 and G1
============================================================================

``make final revg`` rebuilt the start layouts in this checkout, identical to the released ones (final DEFs
e1604c75 and 5cbde30a). ``make reva1 revg1`` then ran ECO 5 on them (``flow/eco/eco5.tcl``, 4 threads) with the
RTL of commit 45649e6 and the script of 44b06bd, giving final DEFs b0407ab3 (reva1) and be0cff45 (revg1).
``signoff run signoff/tonlesap_fec_reva1.toml --record`` and the same for revg1 (runs reva1-rec and revg1-rec)
signed them off, and ``make ownchecks-reva1 ownchecks-revg1`` ran the own checks on their parasitics.

What the step changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Revision A1
     - Revision G1
   * - Loads of ``u_egress.send_done`` moved to the new ``sg13g2_and3_1``
     - ``u_regs._1088_/B``, ``u_regs._1089_/B``
     - ``u_regs._1172_/A``, ``u_regs._1173_/B``, ``u_regs.u_cg_regs._04_/A`` (the clock gate's enable)
   * - Synchronizers into the other domain
     - D to the port, clears tied off, inverter on the first flop's clock, four flops renamed
     - the same, with the nets of revision G's reset tree marked untouchable lifted for the move
   * - Cells added, start cells moved
     - 13, 0
     - 12, 0
   * - ``[frozen]``
     - 7 of 7, 4 placement and 10 clock-tree changes in the excepted names
     - the same

The cells added are the gate, the two inverters and the buffers and sizes of the changed nets' repair.

Sign-off
--------

::

  SIGNOFF PASS tonlesap_fec-reva1: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed, 70 s
  PASS  frozen       7 of 7 items passed, 487 s
  PASS  drc          3 of 3 items passed, 4498 s
  PASS  goals        4 of 4 items passed, 0 s

  SIGNOFF PASS tonlesap_fec-revg1: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 292 s
  PASS  drc          3 of 3 items passed, 3210 s
  PASS  goals        5 of 5 items passed, 0 s

Revision G1's goals read power_mw 7.7788 (at most 7.8), cells_moved 0 (at most 0) and cells_added 12 (at most 20).
Both runs were made with ``--record`` after the same runs without it had passed every check but ``record``, which
had no rows yet. Every input's hash in both reports matches the files after the runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - revision A (release 1.5)
     - reva1-rec
     - revg-rec / revg1-rec
   * - Setup, slow
     - +1.135 ns
     - +0.868 ns
     - +0.488 / +0.174 ns
   * - Hold, fast
     - +0.080 ns
     - +0.080 ns
     - +0.128 / +0.128 ns
   * - Power, typical, at the workload
     - 20.96 mW
     - 20.97 mW
     - 7.777 / 7.779 mW (goal at most 7.8)
   * - IR drop
     - 0.044%
     - 0.044%
     - 0.045% / 0.045%
   * - Coverage, lines and branches
     - 97.98 / 96.20%
     - 98.08 / 96.34%
     - 98.52 / 96.71% and 98.60 / 96.81%
   * - Mutants, all and control
     - 29/30, 18/20
     - 29/30, 18/20
     - 26/30, 18/20 and 26/30, 18/20

The worst setup path of both levels is new: ``m_axis_tready`` (input budget 4.4 ns) through its input buffer,
an ``sg13g2_buf_1`` whose load grew by the gate (0.62 ns, slew 0.74 ns at slow), the gate (0.48 ns) and the
counter's increment to ``u_regs.slice_count[15]``. In revision G1 it is +0.174 ns at 9.259 ns, against +0.488 ns
for revision G's worst path, which is unchanged. The step's repair saw it at +0.48 ns in revision A1 on estimated
wires and left the buffer, which belongs to the start, as it was.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Revision A1
     - Revision G1
   * - ``scan-sim``
     - 8 chains of 666 x 6, 660 and 147 flops
     - 8 chains of 676 x 6, 673 and 147 flops
   * - ``xcheck``
     - control outputs known on 528 clk and 260 pclk cycles
     - the same
   * - ``clock-check``
     - 2.196 / 0.295 ns at slow; falling-edge sink ``u_rst_apb_clk.meta_n`` at 2.170 ns of tree
     - 2.249 / 0.319 ns; port registers +0.005, +0.053 and +0.077 ns against revision A at slow, typ and fast;
       falling-edge sink at 2.091 ns of tree
   * - ``reset-crossing``
     - pass, 4,843 registers, 645,825 pairs
     - pass, 4,866 registers, 719,010 pairs
   * - ``eco5-reset-paths``, slow
     - ``rst_n`` 0.387 ns, ``presetn`` 0.447 ns
     - ``rst_n`` 0.392 ns, ``presetn`` 0.505 ns
   * - ``reset-crossing-negative``
     - revision A's synthesis fails with 115 pairs; revision G's with 246, ``c_valid_q`` into ``pending`` and
       the pclk end into the APB slave among them
     -
   * - ``eco5-negative``
     - ``small_blocks`` with the repaired bench fails six times on revision A's RTL (one for each NR, for
       example ``NR = 16, 8 of 16 repair words sent: SLICE_COUNT 20, 19 expected``)
     - the same on revision G's RTL

``eco5-reset-paths`` was seen to fail with ``PATHS_WINDOW=9.8`` (a bound of 0.2 ns against 0.387 ns).
``make views VARIANT=reva1`` and ``VARIANT=revg1`` passed (17 and 18 files, 172 port bits, 6 timing views each);
make ran the synthesis and the step again first, and both gave the same final DEFs, b0407ab3 and be0cff45.

The crossing model
------------------

``model/murphi/run.sh`` (all models, 8 min 53 s on two threads while other runs shared the machine): the crossing
passes with 79,150 states, variants 1 and 2 fail as before, and variant 3, the far end cleared through two
rising-edge flops, fails on an answer of another command. A first run was cut at five minutes on the replay
model, which is unchanged and passed in 222 s alone. An iverilog harness of ``fec_cdc`` and its reset
synchronizers, with the reset net's skew swept from 0 to 16 ns and the fall in 0.25 ns steps (clock periods 9.259
and 20 ns, no setup or hold), gave no failure on the RTL of 45649e6 up to the 9.259 ns bound (1,444 points for
``presetn``, 3,040 for ``rst_n``), and failed first at 14.0 and 10.25 ns. The harness is not in the repository.

Runs that failed
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What failed, and the fix
   * - first RTL
     - Two rising-edge flops into the other domain and the command pulse on the core reset alone. The model
       failed on the design (a request seen while the last one was open), and scratch models and the harness
       showed a repeated command after ``presetn`` and an old answer without ``apb_pslverr`` after ``rst_n`` from
       0.25 ns of reset skew (703 of 1,444 and 703 of 3,040 points). The first stage now takes the falling edge and
       the pulse stays with the clk end's reset.
   * - first sign-off, partial
     - ``frozen`` counted the renamed synchronizer flops as removed and added (now excepted by name with their
       inverters); revision G1's netlist had a cell and a net both named ``u_regs.eco5_slice_sent``, which the
       frozen check's reader refused (the net is now ``..._y``).
   * - bench on the first RTL
     - ``reset_crossing`` failed on both seeds: ``access to 008 completed without pslverr 56.386 ns after the
       core reset fell``. The pclk end now learns of ``rst_n`` at an edge, so an answer already sent can end the
       access; the specification's row gives the edges and the bench copy's bound follows (2.5 periods).
   * - design check
     - ``bench/runs: 13 runs (at most 12)`` with the test as a run of its own; it now runs at the end of
       ``small_blocks``.
   * - ``core_reset`` on the falling-edge RTL
     - ``STATUS at the fourth pclk edge after rst_n: completed 1, pslverr 0, 6 wait states``: the pclk end now
       leaves reset one edge sooner, and the bench copy reads at the third edge.
   * - own clock check on reva1
     - insertion 7.005 ns and skew 5.105 ns at slow: the falling-edge flop's rising clock comes half a period
       late. The check now counts such a sink by the tree's delay of the edge that it takes.
   * - reva1, revg1 without ``--record``
     - 30 passed, ``record`` failed for want of rows; repeated with ``--record``.

Rules changed
-------------

Each of these was changed on a run of this record and is written down where it stands:

- The bench copies of A1 and G1 allow an access to end without ``apb_pslverr`` up to 2.5 ``pclk`` periods after a
  core reset (locked bench: one period) and read the start-up ``STATUS`` at the third ``pclk`` edge (locked
  bench: the fourth), as the interface specification's reset rows now give.
- The crossing model allows an unexpected acknowledge or request at an edge after which a reset clears that end,
  and an error answer whenever a reset came during the access (specification, Protocol models).
- The own clock check counts a falling-edge sink by the tree's delay of the edge it takes.
- ``[frozen]`` of both levels excepts the four synchronizer flops and their inverters by name.
- CI runs ``eco5-negative`` and ``reset-crossing-negative`` on revision A alone, after ci-3307ca6 took 1,265 s;
  ``make signoff`` runs them on both revisions.

Not checked
-----------

The kit's setup and hold window of the falling-edge flop is taken as 0.5 ns rather than read from the Liberty.
Metastability is not simulated. The delay sweep covers the crossing's units alone, with a zero-delay toggle path.
The edges at which ``apb_pready`` rises under ``rst_n`` in the interface specification are derived from the RTL;
the bench holds only the 2.5-period bound. Release 1.6 and a release with the two new levels were not run.
