revf-power-01: revision F's power by group, unit and clock gate
===============================================================

Revision F has revision E1's function with 43 clock gates (``sg13g2_slgcp_1``) where revision E had two. Every gate
takes ``clk`` directly, so none is cascaded. The layout flow builds a tree below each gate (cells ``gate_tree_*``),
puts delay buffers in front of the SRAM clock pins (``sram_clock_delay_*``) and balances the root with buffers
``clock_balance_*``. This run splits revision F's power at the workload by group, top-level unit and clock gate,
beside revision E's, and holds it against the power plan's forecast of 8.37 mW. It decides nothing.

Revision F's figures come from its sign-off run revf-rec (``signoff run signoff/tonlesap_fec_revf.toml --record``,
layout scripts of commit 803247c, final DEF ae82a50b, report name ``tonlesap_fec-revf``, folder
``build/signoff/revf``), which passed and gave 7.4519 mW. The breakdown reads that folder and the final netlist
``build/revf/final/tonlesap_fec.v`` as they stand. Revision E's figures are those of reve-rec (``build/signoff/reve``,
21.5215 mW), read with the same scripts. The method, the timer passes and the caveats on the SRAM models are those
of run reve-power-01 and are not repeated here.

The scripts on revision F
-------------------------

``flow/power_breakdown.py`` traced revision F's clock tree without change. The gate trees, the SRAM delay buffers
and the balance buffers are all ``sg13g2_buf_*`` cells, so they are tree cells, and the tree's 1,045 buffers and 43
gates add up to the command's clock group (3.258 mW). The changes for revision F are these:

- Antenna diodes (``sg13g2_antennanp``) are physical cells like the fillers, so they have their own group and go
  to no unit. A trial layout held one. The final layout holds none.
- A gate's flops and tree are those below it and above the next gate, so a cascaded gate would not count its branch
  twice. The gate table names the clock or gate that feeds each gate (``clk`` for all 43).
- The branch table gives each branch's tree cells and power, and a further table splits the tree by position
  (above or below the gates) and kind (from the names above).
- Each flop gets a tree share: its part of every tree cell above it, each cell shared by the clock pins beneath it,
  as the unit table already did. ``--flops`` writes these to a table, and ``--reference`` compares the flops with
  those of another layout's table by name, without the synthesis suffix (``$_DFF_P_`` and the like).
- ``--plan-groups eco/revf/groups.json`` sums the same comparison by the power plan's groups (see Against the power
  plan).

``flow/power_split.tcl`` needed no change. ``flow/power.mk`` passes ``--flops`` always and, for revision F, revision
E's flop table as the reference and the plan's groups. On revision E both targets give the same figures as in
reve-power-01, to the last digit. The runs on revision F, with ``LEVEL=revf`` and nothing else set::

  make power-breakdown LEVEL=revf          # build/power/revf/breakdown.txt and flops.tsv, 3 s
  PASS: groups and units add to 7.4519 mW, the command's 7.4519 mW (within 0.005 mW).
  make power-split LEVEL=revf              # build/power/revf/split.txt, 1 min 26 s
  Total  7.4519 mW against the sign-off's 7.4519 mW (+0.0000%, limit 0.5%)

``make power-breakdown-negative LEVEL=revf`` passed with six cases. Besides the four of revision E it has a
reference table cut inside a line (``cut-flops.tsv:2471: cannot parse 'u_replay.u_issue'``) and plan groups with a
register pattern that matches no flop (``groups.json: no flop matches no_such_register``). ``make
power-split-negative LEVEL=revf`` passed with its five cases, among them ``total 7.4519 mW is -64.515% off the
sign-off's 21.0000 mW``.

All 4,876 flops of revision E were found in revision F, which has 18 new ones: a ``read_q`` flop on each of the 13
SRAM ports, ``early_tlast_seen`` and ``late_tlast_seen`` in ``u_regs``, ``slice_late`` in ``u_ingress``, ``done``
of ``u_tuple.u_lt.u_mod_a`` and one bit of ``u_replay.u_issue.share_q``.

Groups
------

All figures are in mW at ``typ_1p20V_25C`` for the workload (``test=workload,eco1``). The SRAM rows are estimates,
as in reve-power-01.

================================  ==========  ==========  ==========  ==========
Group                             Cells E     E (mW)      Cells F     F (mW)
================================  ==========  ==========  ==========  ==========
Clock tree buffers and inverters  970         6.057       1,045       3.167
Clock gates                       2           0.007       43          0.091
Registers                         4,876       14.148      4,894       2.889
Combinational and repair buffers  36,739      0.708       37,901      0.703
SRAM macros (estimate)            9           0.602       9           0.602
Fillers and antenna diodes        79,566      0           77,538      0
Total                             122,162     21.521      121,430     7.452
================================  ==========  ==========  ==========  ==========

Revision F's internal, switching and leakage power are 5.334, 2.104 and 0.014 mW. The registers fell by 80% and
the tree by nearly half, so the tree is now 42% of the total and the registers 39%. The timer passes put 2.506 mW of
the registers' 2.889 mW on the clock pin and 0.383 mW on the data side (13.783 and 0.365 mW on revision E). With no
conditional clock group the registers would take 1.337 mW.

Clock tree
~~~~~~~~~~

==========================  ===================  ============  ========  ============  ========
Clock                       Kind                 Cells E       E (mW)    Cells F       F (mW)
==========================  ===================  ============  ========  ============  ========
clk, above the gates        tree synthesis       458           3.859     121           2.004
clk, above the gates        root balance         3             0.017     1             0.015
clk, above the gates        SRAM clock delay     0             0         20            0.062
clk, below a gate           tree synthesis       481           2.072     0             0
clk, below a gate           ``gate_tree_*``      0             0         877           0.950
pclk                        tree synthesis       28            0.109     26            0.136
Total                                            970           6.057     1,045         3.167
==========================  ===================  ============  ========  ============  ========

4,532 of the 4,894 flops (92.6%) sit behind a gate, against 63.2% on revision E. The tree above the gates shrank
from 461 cells to 142 but still takes 2.081 mW. It feeds 207 flops, 43 gates and 13 SRAM clock pins spread over
the whole die, at the full clock rate. The 877 cells below the gates take 0.950 mW together.

Units
-----

Tree, gates, registers, combinational and SRAM are revision F's. A tree cell is shared by the clock pins beneath
it, as in reve-power-01.

===============  ======  ======  =====  =====  =====  =========  =============  =====  ======
Unit             E (mW)  Cells   Flops  Tree   Gates  Registers  Combinational  SRAM   F (mW)
===============  ======  ======  =====  =====  =====  =========  =============  =====  ======
u_solver         5.739   7,961   1,050  0.730  0.030  0.635      0.202          0      1.597
u_replay         2.624   19,958  1,786  0.493  0.005  0.675      0.280          0      1.453
u_tuple          2.608   3,463   495    0.163  0.017  0.094      0.013          0      0.288
u_egress         1.996   1,566   300    0.061  0.003  0.004      0.009          0      0.078
u_regs           1.332   919     204    0.106  0.003  0.138      0.003          0      0.249
u_ingress        1.202   1,056   186    0.030  0.002  0.007      0.079          0      0.118
u_cdc            0.944   685     185    0.399  0      0.676      0.016          0      1.092
u_peel           0.777   297     33     0.081  0.004  0.081      0.020          0.491  0.677
u_sched1         0.474   403     64     0.069  0.002  0.008      0.001          0.004  0.083
u_sched0         0.466   476     64     0.079  0.002  0.016      0.002          0.010  0.109
u_rng            0.457   410     65     0.059  0.002  0.011      0.001          0.002  0.075
u_bank2          0.444   811     66     0.092  0.003  0.021      0.007          0.020  0.144
u_bank0          0.433   835     66     0.096  0.004  0.021      0.009          0.023  0.152
u_dense          0.432   489     65     0.039  0.002  0.015      0.002          0.011  0.069
spare cells      0.424   940     50     0.452  0      0.234      0.000          0      0.686
u_bank3          0.423   847     66     0.063  0.004  0.022      0.010          0.020  0.118
u_bank1          0.421   882     66     0.067  0.004  0.023      0.011          0.021  0.125
u_apb            0.227   375     75     0.066  0      0.167      0.009          0      0.242
shared buffers   0.033   1,164   0      0      0      0          0.021          0      0.021
u_rst_core       0.019   7       2      0.012  0      0.014      0.000          0      0.026
u_rst_apb_clk    0.017   3       2      0.006  0      0.014      0.000          0      0.020
u_rst_core_pclk  0.008   3       2      0.002  0      0.006      0.000          0      0.008
u_rst_apb        0.008   4       2      0.002  0      0.006      0.000          0      0.008
top level        0.008   254     0      0      0      0          0.007          0      0.007
u_cg_solver      0.005   1       0      0      0.006  0          0              0      0.006
output ports     0.002   82      0      0      0      0          0.002          0      0.002
Total            21.521  43,892  4,894  3.167  0.091  2.889      0.703          0.602  7.452
===============  ======  ======  =====  =====  =====  =========  =============  =====  ======

The units that stay ungated now lead. ``u_cdc``, the spare cells, ``u_apb`` and the reset synchronizers take 2.08
mW, 28% of the total, and all but the two reset synchronizers on pclk take more than on revision E. Their flops are
unchanged, but the tree above the gates now serves few clock pins, so each one's share of it grew. The tree share of
the 50 spare flops alone went from 0.191 to 0.452 mW.

Clock gates
-----------

Enable duty is that of the gate's ``GATE`` pin in the activity file, and edges passed is the gated clock's toggle
rate over ``clk``'s. ``SCE`` never rises in the workload, so the two agree. Tree is the gate's own tree down to the
flops, Flops the power of the flops behind it.

========================================  ======  ======  =====  =====  ======  ======  ====
Gate (``u_icg`` of)                       Duty    Edges   Flops  Tree   Tree    Flops   Gate
                                                  passed         cells  mW      mW      uW
========================================  ======  ======  =====  =====  ======  ======  ====
``u_cg_solver``                           0.9380  0.9380  90     28     0.368   0.373   5.89
``u_egress.u_cg_control``                 0.0019  0.0019  36     11     0.000   0.001   1.64
``u_egress.u_cg_queue``                   0.0018  0.0018  264    39     0.001   0.003   1.62
``u_ingress.u_cg_ingress``                0.0054  0.0054  186    34     0.003   0.007   1.64
``u_regs.u_cg_regs``                      0.1463  0.1463  204    31     0.071   0.138   2.64
``u_replay.u_cg_access``                  0.0074  0.0074  140    36     0.004   0.008   1.65
``u_replay.u_cg_engine``                  0.0512  0.0512  1,538  266    0.220   0.518   1.82
``u_replay.u_cg_schedule``                0.0089  0.0089  77     25     0.004   0.004   1.68
``u_bank0.u_cg_a_capture``                0.0194  0.0194  32     9      0.002   0.005   1.76
``u_bank0.u_cg_b_capture``                0.0222  0.0222  32     9      0.003   0.006   1.75
``u_bank1.u_cg_a_capture``                0.0180  0.0180  32     9      0.002   0.006   1.76
``u_bank1.u_cg_b_capture``                0.0186  0.0186  32     9      0.002   0.007   1.74
``u_bank2.u_cg_a_capture``                0.0178  0.0178  32     9      0.002   0.005   1.75
``u_bank2.u_cg_b_capture``                0.0183  0.0184  32     9      0.002   0.006   1.74
``u_bank3.u_cg_a_capture``                0.0187  0.0187  32     9      0.002   0.006   1.76
``u_bank3.u_cg_b_capture``                0.0181  0.0181  32     9      0.002   0.006   1.74
``u_dense.u_cg_capture``                  0.0239  0.0239  64     9      0.003   0.011   1.87
``u_peel.u_cg_capture``                   0.2923  0.2923  32     5      0.024   0.075   4.06
``u_rng.u_cg_capture``                    0.0108  0.0108  64     9      0.002   0.007   1.68
``u_sched0.u_cg_capture``                 0.0218  0.0218  63     9      0.003   0.011   1.80
``u_sched1.u_cg_capture``                 0.0075  0.0075  63     9      0.001   0.004   1.68
``u_tuple.u_gray.u_cg_gray``              0.0028  0.0028  24     4      0.000   0.000   1.62
``u_tuple.u_ldpc.u_cg_ldpc``              0.0008  0.0008  24     4      0.000   0.000   1.61
``u_tuple.u_lt.u_cg_multiply``            0.0234  0.0234  116    24     0.009   0.013   1.73
``u_tuple.u_lt.u_cg_row``                 0.1088  0.1088  62     17     0.026   0.030   3.57
``u_tuple.u_lt.u_cg_table``               0.0161  0.0161  64     15     0.003   0.006   1.80
``u_tuple.u_lt.u_mod_a.u_cg_divide``      0.0609  0.0609  49     8      0.007   0.021   1.90
``u_tuple.u_lt.u_mod_b.u_cg_divide``      0.0609  0.0609  49     8      0.007   0.021   1.90
``u_tuple.u_params.u_cg_params``          0.0022  0.0022  85     13     0.000   0.001   1.63
``u_tuple.u_params.u_trial.u_cg_divide``  0.0019  0.0019  22     4      0.000   0.000   1.63
``u_solver.u_cg_build``                   0.0229  0.0229  61     13     0.004   0.006   1.88
``u_solver.u_cg_dense_write``             0.0115  0.0115  64     9      0.002   0.004   1.76
``u_solver.u_cg_elim``                    0.0392  0.0392  100    21     0.013   0.017   1.97
``u_solver.u_cg_fetch``                   0.0148  0.0148  83     14     0.003   0.006   1.85
``u_solver.u_cg_packer``                  0.0197  0.0197  251    41     0.013   0.024   1.80
``u_solver.u_cg_param``                   0.0022  0.0022  66     19     0.001   0.001   1.63
``u_solver.u_cg_pattern``                 0.0100  0.0100  73     16     0.002   0.004   1.79
``u_solver.u_cg_peel``                    0.0064  0.0064  70     21     0.002   0.002   1.69
``u_solver.u_cg_peel_write``              0.0578  0.0578  32     5      0.005   0.010   1.92
``u_solver.u_cg_row_read``                0.0991  0.0991  31     8      0.011   0.021   2.86
``u_solver.u_cg_store``                   0.0051  0.0051  32     5      0.000   0.002   1.63
``u_solver.u_cg_stream``                  0.0175  0.0175  23     7      0.002   0.002   1.75
``u_solver.u_cg_sweep``                   0.4578  0.4578  74     18     0.116   0.161   7.51
Total                                                     4,532  877    0.950   1.564   91.1
========================================  ======  ======  =====  =====  ======  ======  ====

No SRAM clock pin sits behind a gate. The 43 gates are those of the gate list in the specification (Revision F, the
power recovery, section Clock gates), and 37 of them have as many flops in the netlist as in that list. Six differ:
``u_replay.u_cg_engine`` (1,463 in the list, 1,538 in the netlist), the two scheduler captures (64 and 63),
``u_solver.u_cg_fetch`` (96 and 83), ``u_solver.u_cg_store`` (41 and 32) and ``u_tuple.u_params.u_cg_params`` (86
and 85). Only five gates are open more than 10% of the time: ``u_cg_solver`` (0.938), ``u_cg_sweep`` (0.458),
``u_peel``'s capture (0.292), ``u_regs`` (0.146) and ``u_tuple.u_lt.u_cg_row`` (0.109). With their trees and flops
these five take 1.41 mW of the 2.61 mW behind all gates. ``u_cg_solver`` still holds 90 solver registers at nearly
the full clock rate, and its tree of 28 cells spans the solver.

Against the power plan
----------------------

The power plan (specification, Revision F, section Power plan, with its table in ``build/revf-plan/plan.txt``)
forecast 21.52 - 13.186 mW saved + 10 gates x 3.5 uW = 8.369 mW. It took each flop at 4.36 uW for its clock pin and
1.3 uW for its tree, and a gated flop at that cost times the share of edges on which its group changes. Revision F
gives 7.452 mW, 0.917 mW below the forecast, although the forecast was meant as a lower bound.

The breakdown sums the comparison with revision E's flops by the plan's groups (``--plan-groups``, the table
"Flops and gates by the plan's groups" in ``build/power/revf/breakdown.txt``). A flop goes to the first group with
a register pattern in ``eco/revf/groups.json`` that matches its register, and a group that names a clock
(``replay_ungated``, on ``clk``) takes only flops that were on that clock without a gate on revision E. The file
gives no patterns for the solver, whose phases the plan found in simulation, so a solver flop that stayed behind
``u_cg_solver`` counts as shared and every other as in a phase. Each gate goes to the group of most of its flops.
E is each flop's power with its tree share on revision E, F the same on revision F with the gates.

================  ======  =======  =====  ======  ======  ======  ======  ==========
Plan group        Flops   Flops F  Gates  E       F       Saving  Plan    Difference
                  (plan)  (new)           (mW)    (mW)    (mW)    (mW)    (mW)
================  ======  =======  =====  ======  ======  ======  ======  ==========
egress            300     300      2      1.989   0.068   1.920   1.695   +0.225
replay_ungated    252     248      2      1.650   0.366   1.284   1.342   -0.058
core_regs         204     204 (2)  1      1.329   0.246   1.083   0.986   +0.097
ingress           186     186 (1)  1      1.122   0.039   1.083   1.047   +0.036
bank_capture      256     256      8      1.570   0.158   1.412   1.378   +0.034
table_capture     288     286      5      2.049   0.282   1.767   1.159   +0.608
tuple             496     495 (1)  9      2.596   0.275   2.321   2.314   +0.007
solver_phases     728     960      13     5.051   0.635   4.416   3.266   +1.150
solver_shared     344     90       1      0.490   0.766   -0.276  0       -0.276
Plan groups                        42     17.846  2.835   15.011  13.186  +1.825
================  ======  =======  =====  ======  ======  ======  ======  ==========

Outside the plan's groups the power rose by 0.94 mW, which the plan did not foresee:

=================================================  ======  ======  ======
Outside the plan's groups                          E (mW)  F (mW)  Change
=================================================  ======  ======  ======
Replay engine (1,538 flops and its gate)           0.689   0.807   +0.118
Not gated: ``u_cdc``, ``u_apb``, resets, spares    1.620   2.057   +0.437
New ``read_q`` flops of the 13 SRAM ports          0       0.191   +0.191
Tree share of the SRAM clock pins                  0.050   0.257   +0.207
Combinational and repair buffers                   0.708   0.703   -0.005
Revision E's two gates                             0.007   -       -0.007
=================================================  ======  ======  ======

So the gated groups saved 1.82 mW more than forecast, and the rest of the design gave back 0.94 mW of it. The
plan's 0.035 mW for gates is in neither table, since the gates are in the groups' F column (0.091 mW for all 43).
Rows do not always add to the last digit, because each is rounded. The reasons, group by group:

- The flops cost more on revision E than the plan took. The plan's 1.3 uW of tree per flop is the share of a flop
  behind the solver's gate on revision E, but a flop on ``clk`` took 1.8 to 3.8 uW (2.0 uW in ``u_egress``, whose
  flops took 6.63 uW each in all, against the plan's 5.66 uW). Every group that was on ``clk`` therefore saved more
  than forecast, unless something else took it back. This is most of the difference for egress (+0.225),
  ``core_regs``, ingress and bank capture.
- Table capture (+0.608): the plan weighed the 288 flops by the share of edges on which any of them changes
  (0.289, mostly ``u_peel``), as for one gate. The layout has one gate for each SRAM, each open at its own duty
  (0.0075 to 0.292). The plan's own rows for each SRAM add to 1.566 mW, and the rest of the gap is the flops' cost
  on revision E, as above.
- Solver phases (+1.150) and solver shared (-0.276): the RTL gates 960 solver flops on 13 gates, where the plan had
  728 on three, so most of the plan's shared registers left ``u_cg_solver``. The 90 that stay are clocked at 0.938
  as before, but their gate's tree still reaches across the solver, and their power with it rose from 5.4 to 8.4 uW
  a flop.
- Replay outside the engine (-0.058): 31 of the 248 flops stay on ``clk`` (``bank_full``, ``bank_half``,
  ``egr_index``, the fill, replay and send pointers, ``port_busy`` and ``slot_state``) and take 0.303 mW.
- The new flops: each SRAM port has a new ungated flop (``read_q``) that drives its capture enable. The 13 take
  0.191 mW with their tree share, 0.117 mW of it in the banks.
- The ungated flops and the SRAM clock pins: the tree above the gates fell from 3.876 to 2.081 mW, not in
  proportion to the pins it feeds. Its leaf buffers, now shared by few pins, put 0.437 mW more on the ungated flops
  and 0.207 mW more on the SRAM clock pins (20 delay buffers among them). The engine's tree grew from 251 cells
  (0.130 mW) to 266 (0.220 mW).

SRAM enables
------------

As in reve-power-01, the timer weighs ``MEN``, ``REN`` and ``WEN`` as independent, while the RTL makes them
exclusive. Revision F's SRAM activity is that of revision E, since the function and the workload are the same.
The enables' duties agree to three digits, and so do all figures (mW):

=============  ===========  ==================  ==================  ========================
SRAM           Sign-off     Clock pins,         Clock pins,         Whole macro, exclusive
               (estimate)   independent         exclusive           (timer passes)
=============  ===========  ==================  ==================  ========================
u_peel         0.491        0.485               1.589               1.596
u_bank0        0.023        0.016               0.370               0.378
u_bank1        0.021        0.014               0.340               0.347
u_bank2        0.020        0.014               0.335               0.342
u_bank3        0.020        0.014               0.330               0.337
u_sched0       0.010        0.008               0.254               0.257
u_dense        0.011        0.008               0.146               0.149
u_sched1       0.004        0.001               0.089               0.091
u_rng          0.002        0.001               0.060               0.061
Total          0.602        0.560               3.515               3.558
=============  ===========  ==================  ==================  ========================

reve-rec and revf-rec give these same figures, and the two layouts differ by at most 0.0001 mW in any macro. With
exclusive enables revision E would take 24.477 mW (as in reve-power-01) and revision F 10.408 mW. On revision F the
SRAMs' share would thus be 34% of the total instead of 8%, which makes their model matter more than it did on
revision E. The estimate rests on the typical-only, scalar SRAM Liberty, as before.

Streaming activity
------------------

The sign-off workload runs all interval cases of the bench. For a figure of one K solved once and its slices then
sent back to back, ``make power-stream`` copies the level's sign-off configuration into the build folder with the
power workload set to ``+test=workload +eco1 +k=256``, the first case of ``tests/cases/slice_cycles.hex``
(K = 256, NR = 64, 10 slices), and runs the power check alone on it (``flow/ci/signoff_run.sh COPY --only power
-j 4 --out build/power/LEVEL/stream``). The bench passed on both layouts (slice interval 2,308 cycles, as the cycle
model gives). The run lasts 3,057,696 ns.

======================  ==========  ====================  ===========  =========
Layout                  Run         Workload power (mW)   Streaming    Energy
                                                          (mW)         (nJ)
======================  ==========  ====================  ===========  =========
Revision E              reve-rec    21.521                22.191       67,855
Revision F              revf-rec    7.452                 7.911        24,190
======================  ==========  ====================  ===========  =========

Revision F's run is ``build/power/revf/stream`` (``make power-stream LEVEL=revf``, 2 min 52 s). Revision E's was not
run again: ``build/power/reve/stream`` holds the earlier ``make power-stream LEVEL=reve`` (2 min 4 s), whose inputs
are reve-rec's, final DEF included. The streaming figure is 3.1% above the workload's on revision E and 6.2% on
revision F, and revision F saves 64.4% of revision E's power in it, against 65.4% at the workload. The breakdown of
the streaming runs (``build/power/*/stream-breakdown``, ``make power-breakdown`` with ``POWER_SIGNOFF_DIR`` and
``POWER_DIR`` set to these folders and ``POWER_REFERENCE`` empty) shows why: the solver's gate is open 0.910 of the
time instead of 0.938, the engine's 0.070 instead of 0.051, and combinational power and the SRAMs rise a little
(0.832 and 0.645 mW on revision F). The figure is reported beside the sign-off's, and no limit applies to it.

What was not checked
--------------------

- The six gates whose flop count in the netlist differs from the RTL's gate list were not looked into.
- The comparison with the plan rests on the tree being shared by clock pins, as in reve-power-01, and not weighed by
  pin or wire capacitance. The solver's split into phases and shared follows revision F's gates, not the plan's own
  phase list.
- The exclusive SRAM estimate was not compared with a count of accesses in the bench, and the timer passes were not
  run on the streaming workload. The streaming runs' clock-pin estimate is 4.091 mW on both layouts.
- Glitch power, power at the slow and fast corners, and our reading of the clock pin's group without a condition
  remain as unchecked as in reve-power-01.
