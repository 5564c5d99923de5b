# Tonlesap-FEC

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of a mobile-broadcast head-end chip, one per multiplex, in
IHP SG13G2 at 101.25 MHz. Software loads the random-number tables and writes K (4 to 256 source symbols) over APB.
A solver turns the constraint matrix of that K into a schedule of symbol XORs, and every 32-bit slice of a source
block is then streamed in, replayed through four SRAM symbol banks and streamed out as repair slices on AXI4-Stream.

![Routed layout of the base revision](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is
`doc/design_review.rst`, and the chip team's notes are `doc/integration.rst`.

## Revisions and status

Five revisions are delivered in the same outline. Revision A (`base`) is the frozen RTL of commit 64b1514, laid
out by `make final`. Revision B (`eco2`) adds two late changes as scripts on the routed base: ECO 1 bounds how long
the oldest op of the issue window can be passed over (`make eco1`, on the routed base), and ECO 2 adds the sticky
inactive-overflow bit `STATUS[6]` (`make eco2`, on the routed eco1). The RTL of each change is a patch in `eco/`.
Revision C (`revc`) is revision B's function laid out anew at 108 MHz (below). Revision D (`revd`) is revision
C's function with a reserve of spare cells, and revision D1 (`revd1`) makes ECO 3 on it on the metal masks alone
(below).

All six levels are signed off and released. **Release 1.2 is commit 0fc064c** (`runs/release-1.2.rst`): `make
signoff SIGNOFF_ARGS=--release` from a clean checkout rebuilt all six layouts, each final DEF identical to the one
signed off before, gave SIGNOFF PASS with the release bars on base, eco1, eco2, revc, revd and revd1, and passed
every own check (release-04). Release 1.1 is commit b5832bb (`runs/release-1.1.rst`). `make signoff` from a
clean checkout of it (release-03) rebuilt all four layouts, base, eco1 and eco2 byte-identical to release 1.0's
and revc to the recorded revc-rec, and passed every own check on every level; its base and revc runs gave SIGNOFF
PASS, and its eco1 and eco2 runs, killed for memory while four runs shared the machine, were repeated in the same
clone (release-03b, SIGNOFF PASS). `signoff run --release` then gave SIGNOFF PASS on all four levels (release-1.1).
Release 1.1 changes only the testbench hunks of ECO 2's patch for revisions A and B, so their figures below are
release 1.0's: base-rec, eco1-rec and eco2-rec (configurations as in e0be5c0, layouts of the scripts of commit
0cc796b), which the release runs of both releases repeat. Release 1.0 is commit e0be5c0 (`runs/release-1.0.rst`).

| Target | Specification | base | eco1 | eco2 (revision B) | Run (commit) |
|---|---|---|---|---|---|
| Setup at the slow corner, 9.876 ns | no negative slack | +1.135 ns | +0.467 ns | +0.467 ns | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Issue-loop slack kept for ECO 1 | at least 1.0 ns in the base | +1.135 ns | 0.67 ns of it used | - | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Hold, fast corner | no negative slack | +0.080 ns | +0.080 ns | +0.080 ns | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Slice interval, K = 256, 64 repair | at most 3,400 cycles | 2,296 | 2,308 | 2,308 | bench `workload` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Bench interval against the cycle model | equal at K = 256, 10, 255 | equal | equal | equal | bench `workload` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Longest wait of the oldest op, K = 256 | bounded by ECO 1 (limit 4) | 18 cycles | 7 | 7 | cycle model, not measured by the bench (de9442e) |
| Bound on that wait, any schedule and stream | derived and checked | none | 49 edges | 49 edges | `make model` and `make stream-proofs` (6a483da) |
| Core insertion delay | at most 2.7 ns | 1.99 ns; 2.196 ns own check | 1.99; 2.206 | 1.99; 2.206 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); own check in release-02 (e0be5c0), release-03 (b5832bb) |
| Core skew, macro clock pins included | at most 0.6 ns | 0.156 ns; 0.295 ns own check | 0.166; 0.305 | 0.166; 0.305 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); own check in release-02 (e0be5c0), release-03 (b5832bb) |
| Static IR drop | at most 3% per rail | 0.044% at 20.96 mW | 0.044% at 20.98 mW | 0.044% at 20.99 mW | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Outline | 1.5:1, 46%; die at most 5,252,253 um2 | 2,807.04 x 1,871.10 um, 5,252,252.544 um2 | same | same | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Cells moved or removed by the step | at most 150 | - | 0 (253 added) | 0 (20 added) | eco1-rec, eco2-rec `[frozen]`; own check in release-02 (e0be5c0), release-03 (b5832bb) |
| Equivalence with the (patched) RTL | proved | sign-off equiv and rtl | same, and the equivalence tool in two steps | same, and the tool in two steps | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb); tool in release-02 (e0be5c0), release-03 (b5832bb) |
| Cells without buffers and ties | about 31,000 (limit 62,000) | 30,558 (32,736 all) | 30,501 | 30,559 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Coverage, lines / branches | 90% | 97.98% / 96.20% | 97.99% / 96.22% | 98.23% / 96.52% | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Mutants caught, all / control | bars of the sign-off command | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0), release-1.1 (b5832bb) |
| Schedule size, every K | at most 6,144 op slots | 4,664 at K = 255 | same | same | `model/check_all_k.py` in CI (e0be5c0) |

Every target of the table is met in the run named, and `tb/pending` is empty. The drop figure feeds the grid at
every TopMetal1 pin and leaves out the chip grid's own drop. The longest wait is the cycle model's: the bench
matches the model's slice interval cycle for cycle but cannot see the window, so it prints the model's figure.

Still open or weak (revisions A and B):

- The longest wait of the oldest op is the cycle model's figure; the bench prints it (`FIGURE oldest_wait`)
  but does not measure it, because the sign-off's design check refuses a bench that reaches inside the design.
- ECO 1 took 0.67 ns of the issue loop's 1.0 ns reserve, more than the one gate level that the plan counted on,
  because the oldest entry's bank set has to reach all 14 younger entries (`runs/eco1-01.rst`).
- Hold margin is thin: +80 ps at the fast corner, on an SRAM data input, on every level.
- The equivalence tool proves each ECO step in two steps (the patched RTL's own synthesis, then the final netlist
  against it); the direct proof of the final netlist against the patched RTL ended with no answer.
- The mutants that survive the sign-off's draw (1 of 30, and 2 of 20 in control logic) are the three that are
  proved to change no output (`make mutant-proofs`); the proofs' assumptions are listed in the bench section of
  the specification.
- The core reset of revisions A and B reaches its flops through timing repair's buffer chains (up to 22 deep).
  Their recovery slack is +4.35 ns and their removal is met in the released runs, and the reset deasserts from its
  synchronizer on a clock edge, so the chains cost only slack; the released layouts keep them. Revision C has a
  planned tree.
- Revisions A and B keep their `[[retimed]]` entry on the egress last flags, whose names pair crosswise in the
  register-by-register check (`runs/syn-03-registers.rst`). Revision C declares the flags as a packed vector, and its
  configuration passes that check with no such entry (revc-01).
- Where the sign-off register-by-register check settles compare points by random simulation rather than proof
  (8 points, `u_cdc.c_rdata` from bit 26, on the released levels; the check of revc-01 prints no such note), the
  equivalence tool's proof of each synthesized netlist against its RTL covers every
  register, those included (`make equiv`, the ECO steps' `equiv-eco1` and `equiv-eco2`, and for revision C the
  run in revc-01), and the sign-off equivalence check proves each final netlist against that synthesis.
- Metastability is not modelled in any simulation. The block's GDS was not run against the density rules, which
  the chip team runs after its fill (`doc/integration.rst`).

## Revision C at 108 MHz

Revision C (`revc`) is revision B's function in RTL (`eco/revc.patch` on the two ECO patches) at 9.259 ns, laid out
anew in the same outline and pins (`make revc`, `signoff/tonlesap_fec_revc.toml`). It is **signed off**: revc-rec
gives SIGNOFF PASS with `--record` (29 checks passed, `runs/revc-02.rst`) on the layout of the scripts of commit
d0ad08f, whose final DEF the clean build of release 1.1 (b5832bb) reproduced byte for byte.

![Routed layout of revision C](doc/layout_revc.png)

| Target | Specification | revc | Run (commit) |
|---|---|---|---|
| Setup at the slow corner, 9.259 ns | no negative slack | +0.292 ns | revc-rec (a897f39); release-1.1 (b5832bb) |
| Hold, fast corner | no negative slack | +0.034 ns | revc-rec (a897f39); release-1.1 (b5832bb) |
| Issue loop, slow corner, sign-off parasitics | - | +0.29 ns (revision B: +0.47 at 9.876 ns, -0.15 at 9.259 ns) | revc-01 (d0ad08f) |
| SRAM DOUT wire and capture setup | at most 0.9 ns | 0.33 ns on the banks, 0.44 ns worst | revc-01 (d0ad08f) |
| Core insertion, skew over every sink | at most 2.7 ns, 0.6 ns | sign-off clocks check passes; own check 2.218 ns, 0.316 ns (slow) | revc-rec (a897f39); own clock check in release-03 (b5832bb) |
| SRAM clock against its capture registers | never later; early within 0.6 ns less the spread | met at every corner; worst macro -0.058 ns (earlier than its registers), most early 0.240 ns against 0.448 ns at slow | own clock check in release-03 (b5832bb) |
| Mean arrival at the port registers against revision A | within 0.1 ns at each corner | +0.087, +0.046, +0.013 ns (slow, typ, fast) | own clock check in release-03 (b5832bb) |
| Core reset | planned tree, recovery and removal reported | 4 buffers deep, +6.83 / +0.27 ns | revc-01 (d0ad08f) |
| Slice interval, K = 256, 10, 255 | equal to revision B | 2,308, 264, 2,806 | revc-rec bench (a897f39) |
| Equivalence with revision B | proved | top without the issue window by matched registers (12,471 points); the issue window by k-induction from reset | `make revc-equiv` (389ef35; repeated on the sources of 2c2d8cc, revc-equiv-2) |
| Oldest-op wait, RTL assertion | at most 49 edges (L (R + 1) + R with both streams) | longest 7 in the workload; the assertion fails at a bound of 6 | revc-rec bench, `make revc-wait-negative` (174fbe4) |
| Set and clear of `STATUS[6]` in one cycle | the set wins | `solve_abort` passes at 9.259 ns; fails on a copy where the clear wins | revc-rec bench, `make clear-wins-negative` (4e0e4dc) |
| Pins against revision A | identical | 174 of 174 pins equal | own floorplan check in release-03 (b5832bb) |
| Scan shift | every chain | 667 x 6, 663, 147 flops | own scan check in release-03 (b5832bb) |
| IR drop, DRC, LVS | 3%, clean | 0.05% at 22.27 mW; DRC clean; LVS clean | revc-rec (a897f39); release-1.1 (b5832bb) |
| Cells at synthesis | reported against revision B | 33,128 (30,917 without buffers and ties) against 32,793 (30,568) | revc-01 (389ef35) |
| Coverage, lines / branches | 90% | 98.25% / 96.55% | revc-rec (a897f39) |
| Mutants caught, all / control | bars of the sign-off command | 29/30, 18/20 (survivors proved on revision C's sources) | revc-rec (a897f39), `make mutant-proofs` (4e0e4dc) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 passed with --record, 30 with --release | revc-rec (a897f39); release-1.1 (b5832bb) |

Open or weak on revision C:

- Hold slack on revision C is +0.034 ns at the fast corner, thinner than the released levels' +0.080 ns.
- The wait bound of 49 edges rests on three facts about the stream grants, proved on the RTL by `make
  stream-proofs`; the Murphi model's exact longest wait (37) is the model's, and the bench's longest is 7.
- Duplication left: the issue-window miter (`tb/revc/issue_miter.sv`) repeats the window's port list for each
  revision and the replay engine's instance of it.
- The stream proofs' harness (`model/streams/streams_top.sv`) wires ingress, egress and the replay engine by hand
  as the top does; it is not checked against `rtl/tonlesap_fec.sv`, as with the table proof's `tb/proofs/rng_core.sv`.
- The clock balance with the chip holds by the project's check (mean at the port registers), but the timing
  views' insertion figure, the latest sink of the whole tree, moves by 0.104 ns at the slow corner; the
  integration notes say so.

## Revisions D and D1: spare cells and a metal-only change

Revision D (`revd`) is revision C's function laid out again with a reserve of spare cells, as a new base-layer
stepping with `ID` 0x5246_0200 (`eco/revd.patch`, `make revd`, `signoff/tonlesap_fec_revd.toml`): 48 clusters of
16 cells and two ties on an 11 x 7 grid of about 250 um, points in an SRAM or halo dropped, 864 spare cells (2.1%).
Revision D1 (`revd1`) is ECO 3 on revision D's routed layout, on Metal1 to Metal4 and Via1 to Via3 alone: a write
to `DROP_COUNT` clears it, and `ID` reads 0x5246_0201 (`eco/eco3.patch`, `make revd1`,
`signoff/tonlesap_fec_revd1.toml`). Revisions A, B and C stay as released in 1.1; D1 applies to D only.

![Revision D's placement with the spare cells in red](doc/layout_revd_spares.png)

| Target | Specification | revd | revd1 | Run (commit) |
|---|---|---|---|---|
| Setup at the slow corner, 9.259 ns | no negative slack | +0.471 ns | +0.471 ns | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| Hold, fast corner | no negative slack | +0.122 ns (into u_bank2's SRAM; revision C +0.034 ns) | +0.122 ns (the same path) | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| Core insertion, skew (own check, slow) | at most 2.7 ns, 0.6 ns | 2.114 ns, 0.402 ns | 2.115 ns, 0.402 ns | revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c) |
| SRAM clock against its capture registers | never later | worst -0.077 ns at slow | same tree | revd-rec (bb48dd3); release-04 (0fc064c) |
| Mean arrival at the port registers against revision A | within 0.1 ns | +0.007, +0.012, +0.020 ns | +0.007, +0.013, +0.020 ns | revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c) |
| Pins against revision A | identical | 174 of 174 | same DEF section | revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c) |
| Spare cells | about 43 clusters, about 2% | 48 clusters, 864 cells, 2.10% | 28 gates used, 692 gates and 48 flops left | revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c) |
| Masks changed by the metal-only step | Metal1 to Metal4 and Via1 to Via3 only | - | only those; every placed cell identical | revd1-part (`make revd1-masks`) and sign-off frozen check; release-04 (0fc064c) |
| Timing of the changed paths | met at 9.259 ns | - | worst setup +3.311 ns (drop_count[15]), hold at least +0.399 ns | revd1-part (e2f2cdf); release-04 (0fc064c) |
| Scan shift | every chain, spares included | 674 x 6, 669, 147 | same | revd-rec (bb48dd3); revd1-part (e2f2cdf); release-04 (0fc064c) |
| IR drop, DRC, LVS | 3%, clean | 0.054%; clean; clean | 0.054%; clean; clean | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| Cells at synthesis (no spares) | reported | 33,076 | 33,171 (revision D1's RTL) | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| Coverage, lines / branches | 90% | 98.25% / 96.55% | 98.34% / 96.70% | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| Mutants caught, all / control | bars of the sign-off command | 29/30, 18/20 | 29/30, 18/20 | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |
| ECO 3 wrong copies | bench fails | - | fails on a clear that loses its drop and on a refused write | `make eco3-negative` (8715a33); release-04 (0fc064c) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed with --record, 30 with --release | SIGNOFF PASS, 30 passed with --record (frozen included), 31 with --release | revd-rec (bb48dd3); revd1-rec (e2f2cdf); release-04 (0fc064c) |

Revision D's record is `runs/revd-01.rst` and revision D1's `runs/revd1-01.rst`. Release-04 repeated every
sign-off figure of the table with the release bars and every own check on the same DEFs. Every target of the table
is met; what follows is open or weak. The two deviations of the metal-only step from the plan are not rows of a
pending list, because the specification's `tb/pending` is locked and the sign-off command takes one list only;
they stand here and in `runs/revd1-01.rst`.

Open or weak on revisions D and D1:

- ECO 3's `slice_dropped` load joins its net at a scan input 1,005 um away, because the router found no clean way
  onto the nearer pin and joining a kept wire at a point other than a pin was refused by the router
  (`runs/revd1-01.rst`).
- The tie nets of the spare clusters used, and the D nets of the rewired flops, were routed afresh on Metal1 to
  Metal4 rather than kept and cut. None had held-layer wire, so every held mask is unchanged.
- Spares that the router could not reach cleanly are left out by name (`ECO3_AVOID` in `flow/eco/revd1.mk`); the
  list holds for this revision D layout only.
- The metal-only step's own route check counts only the router's faults on the new connections: the scratch DEF's
  fixed shapes show 442 faults of their own (a patch cut off its wire is narrower than the minimum width), which
  the merged wiring does not have. The merged layout is judged by the sign-off's router check and design-rule
  decks, which pass.
- revd1-rec's log also holds the last lines of the failed revd1-01 run, which was still running in the same output
  folder; the verdict and figures used are revd1-rec's own (`runs/revd1-01.rst`).
- The project's SRAM-input hold report (`make build/revd/sram_hold.txt`) puts the worst SRAM input at +0.139 ns,
  the sign-off's timing at +0.122 ns; the sign-off's figure is the one given.
- `flow/eco/eco3_points.py` repeats the command-line and simulation set-up of `flow/eco/find_points.py`.
- Revision D's clock balance with revision A rests on a calibrated target (revision A's mean plus revision D's
  own offset between the stage estimate and extraction, measured on an earlier layout of the same floorplan).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the base and its lock, design
and bench checks on revisions B, C, D and D1, the placement check of the set-and-clear test (`make placement-reach`),
the stream proofs behind the wait bound (`make stream-proofs`), the model check over every K, synthesis and the
flow through global placement with the placed-design, floorplan and scan checks, equivalence of the placed
netlist to the RTL, and the early sign-off on the placed design. It took 10 minutes 3 seconds (`.ci/run` with an
empty HOME) from a fresh clone of commit e2f2cdf (run ci-e2f2cdf).

Outside CI: `make final` takes the base to GDS (a few minutes), `make eco1` and `make eco2` apply the two ECO
steps to the routed database (a few minutes each), `make revc` synthesizes and lays out revision C, and `make
signoff` rebuilds all four levels, runs the sign-off command on each, three at a time, and the project's own
checks (scan shift through every chain, a four-state check of the control outputs after reset, clock insertion
and skew on the final layout, for the ECO steps the moved-cell check and the equivalence tool's proof, and for
revision C the clock balance against revision A and the floorplan check with revision A's pins). `make views`,
`make views VARIANT=eco2` and `make views VARIANT=revc` write the hand-off views (GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC), `make model` runs the Murphi models (Debian package rumur), `make
mutant-proofs` reruns the proofs that the surviving mutants change no output, and `make revc-equiv`,
`make clear-wins-negative` and `make revc-wait-negative` are revision C's equivalence and negative checks.
`make revd` lays out revision D with its spare cells, and `make revd1` makes ECO 3 on revision D's routed layout
on the metal masks alone. `make floorplan-revd` checks the spare clusters against the grid rule
(`floorplan-revd-negative` shows it failing on a spare cell in a halo), `make revd1-masks` compares revision D1's
GDS with revision D's layer by layer, and `make eco3-negative` shows the bench failing on two wrong versions of
ECO 3. `make signoff` covers all six levels (release-04, `runs/release-1.2.rst`).

Tools the project needs: the `signoff` command (sign-off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, Python 3 with NumPy, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference encoder, solver model, replay cycle model, vector generator, Murphi models |
| `tests/` | `fixtures/` tables of RFC 5053; `cases/` vectors written by `model/gen_vectors.py` |
| `flow/` | constraints by mode, floorplan, power grid, placement, scan, clock tree, routing, ECO and view scripts |
| `tools/` | synthesis script and the tool-specific parts of the flow |
| `eco/` | the two late changes as patches to the frozen RTL and testbench |
| `signoff/` | sign-off configurations of the three levels, the specification's limits, the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the sign-off figures |
