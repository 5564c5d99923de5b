# Tonlesap-FEC

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of a mobile-broadcast head-end chip, one per multiplex, in
IHP SG13G2 at 101.25 MHz. Software loads the random-number tables and writes K (4 to 256 source symbols) over APB.
A solver turns the constraint matrix of that K into a schedule of symbol XORs, and every 32-bit slice of a source
block is then streamed in, replayed through four SRAM symbol banks and streamed out as repair slices on AXI4-Stream.

![Routed layout of the base revision](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is
`doc/design_review.rst`, and the chip team's notes are `doc/integration.rst`.

## Revisions and status

Two revisions are delivered in the same outline. Revision A (`base`) is the frozen RTL of commit 64b1514, laid out
by `make final`. Revision B (`eco2`) adds two late changes as scripts on the routed base: ECO 1 bounds how long the
oldest op of the issue window can be passed over (`make eco1`, on the routed base), and ECO 2 adds the sticky
inactive-overflow bit `STATUS[6]` (`make eco2`, on the routed eco1). The RTL of each change is a patch in `eco/`.

All three levels are signed off. **Release 1.0 is commit e0be5c0**: `signoff run --release` gives SIGNOFF PASS on
base, eco1 and eco2 (run release-1.0), and `make signoff` from a clean checkout of that commit (release-02) rebuilt
all three layouts identical to the signed-off ones, gave SIGNOFF PASS on each sign-off run and passed the own
checks on every level; its eco2 run, killed for memory while six runs shared the machine, was repeated in the
same clone (release-02b, `runs/release-1.0.rst`). The figures below come from base-rec, eco1-rec and eco2-rec
(configurations as in e0be5c0, layouts of the scripts of commit 0cc796b), which the release runs repeat.

| Target | Specification | base | eco1 | eco2 (revision B) | Run (commit) |
|---|---|---|---|---|---|
| Setup at the slow corner, 9.876 ns | no negative slack | +1.135 ns | +0.467 ns | +0.467 ns | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Issue-loop slack kept for ECO 1 | at least 1.0 ns in the base | +1.135 ns | 0.67 ns of it used | - | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Hold, fast corner | no negative slack | +0.080 ns | +0.080 ns | +0.080 ns | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Slice interval, K = 256, 64 repair | at most 3,400 cycles | 2,296 | 2,308 | 2,308 | bench `workload` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Bench interval against the cycle model | equal at K = 256, 10, 255 | equal | equal | equal | bench `workload` in base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Longest wait of the oldest op, K = 256 | bounded by ECO 1 (limit 4) | 18 cycles | 7 | 7 | cycle model, not measured by the bench (de9442e) |
| Core insertion delay | at most 2.7 ns | 1.99 ns; 2.196 ns own check | 1.99; 2.206 | 1.99; 2.206 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0); own check in release-02 (e0be5c0) |
| Core skew, macro clock pins included | at most 0.6 ns | 0.156 ns; 0.295 ns own check | 0.166; 0.305 | 0.166; 0.305 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0); own check in release-02 (e0be5c0) |
| Static IR drop | at most 3% per rail | 0.044% at 20.96 mW | 0.044% at 20.98 mW | 0.044% at 20.99 mW | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Outline | 1.5:1, 46%; die at most 5,252,253 um2 | 2,807.04 x 1,871.10 um, 5,252,252.544 um2 | same | same | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Cells moved or removed by the step | at most 150 | - | 0 (253 added) | 0 (20 added) | eco1-rec, eco2-rec `[frozen]`; own check in release-02 (e0be5c0) |
| Equivalence with the (patched) RTL | proved | sign-off equiv and rtl | same, and the equivalence tool in two steps | same, and the tool in two steps | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0); tool in release-02 (e0be5c0) |
| Cells without buffers and ties | about 31,000 (limit 62,000) | 30,558 (32,736 all) | 30,501 | 30,559 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Coverage, lines / branches | 90% | 97.98% / 96.20% | 97.99% / 96.22% | 98.23% / 96.52% | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Mutants caught, all / control | bars of the sign-off command | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | base-rec, eco1-rec, eco2-rec (e0e598c); release-1.0 (e0be5c0) |
| Schedule size, every K | at most 6,144 op slots | 4,664 at K = 255 | same | same | `model/check_all_k.py` in CI (e0be5c0) |

Every target of the table is met in the run named, and nothing of revisions A and B is listed as pending; `tb/pending` lists only revision C's items (below). The drop figure feeds the grid at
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

## Revision C at 108 MHz (open)

Revision C (`revc`) is revision B's function in RTL (`eco/revc.patch` on the two ECO patches) at 9.259 ns, laid out
anew in the same outline and pins (`make revc`, `signoff/tonlesap_fec_revc.toml`). Its layout of commit d0ad08f
(sources of 389ef35) and the whole sign-off run revc-01 give the figures below (`runs/revc-01.rst`). Revision C
is **not signed off**: one test of the specification's testbench fails at its clock, and release 1.1 has not been made.

![Routed layout of revision C](doc/layout_revc.png)

| Target | Specification | revc | Run (commit) |
|---|---|---|---|
| Setup at the slow corner, 9.259 ns | no negative slack | +0.292 ns | revc-01 (d0ad08f) |
| Hold, fast corner | no negative slack | +0.034 ns | revc-01 (d0ad08f) |
| Issue loop, slow corner, sign-off parasitics | - | +0.29 ns (revision B: +0.47 at 9.876 ns, -0.15 at 9.259 ns) | revc-01 (d0ad08f) |
| SRAM DOUT wire and capture setup | at most 0.9 ns | 0.33 ns on the banks, 0.44 ns worst | revc-01 (d0ad08f) |
| Core insertion, skew over every sink | at most 2.7 ns, 0.6 ns | sign-off clocks check passes; own check 2.218 ns, 0.316 ns (slow) | revc-01 (d0ad08f), own clock check (7845379) |
| SRAM clock against its capture registers | never later; early within 0.6 ns less the spread | met at every corner | own clock check, revc-01 (7845379) |
| Mean arrival at the port registers against revision A | within 0.1 ns at each corner | +0.087, +0.046, +0.013 ns (slow, typ, fast) | own clock check, revc-01 (7845379) |
| Core reset | planned tree, recovery and removal reported | 4 buffers deep, +6.83 / +0.27 ns | revc-01 (d0ad08f) |
| Slice interval, K = 256, 10, 255 | equal to revision B | 2,308, 264, 2,806 | revc-01 bench (389ef35) |
| Equivalence with revision B | proved | top without the issue window by matched registers (12,471 points); the issue window by k-induction from reset | `make revc-equiv` (389ef35) |
| Oldest-op wait, RTL assertion | at most 24 edges | longest 7 in the workload; the assertion fails at a bound of 6 | revc-01 bench, `make revc-wait-negative` (389ef35) |
| Pins against revision A | identical | 174 of 174 pins, 394 shapes | own floorplan check (7845379) |
| Scan shift | every chain | 667 x 6, 663, 147 flops | own scan check (7845379) |
| IR drop, DRC, LVS | 3%, clean | 0.05% at 22.3 mW; DRC clean; LVS clean | revc-01 (d0ad08f) |
| Cells at synthesis | reported against revision B | 33,128 (30,917 without buffers and ties) against 32,793 (30,568) | revc-01 (389ef35) |
| Coverage, mutants | bars of the sign-off command | not produced: their reference runs include the failing test | revc-01 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; bench, gatesim, coverage and mutants fail on the `solve_abort` test (now listed), and record has no `--record` row for revc yet | revc-01 (d0ad08f) |

Open on revision C:

- The testbench's test `solve_abort` fails at revision C's clock. The simulator runs the 9.259 ns clock at 9.260 ns
  (1 ps steps), and at that ratio to `pclk` the test's search finds no edge that lands a command on its core
  cycle. Revision B's sources fail the same way at that clock, and revision C passes all 16 bench runs at
  9.258 ns. The testbench is the specification's, so the test is listed in `tb/pending` with the coverage, mutant and
  netlist-simulation checks that run it.
- The sign-off record has no row for revision C: revc-01 ran without `--record` (listed in `tb/pending`).
- Hold slack on revision C is +0.034 ns at the fast corner, thinner than the released levels' +0.080 ns.
- The wait bound of 24 edges comes from a model with one port a bank; in the design ingress and egress can take
  both ports of one bank in a cycle, so the design's worst case is not shown to stay within it (the bench's
  longest is 7).
- Duplication left: the issue-window miter (`tb/revc/issue_miter.sv`) repeats the window's port list for each
  revision and the replay engine's instance of it.
- The clock balance with the chip holds by the project's check (mean at the 464 port registers, +0.087 ns at the
  slow corner), but the timing views' insertion figure, the latest sink of the whole tree, moves by 0.104 ns at
  that corner; the integration notes say so.
- Release 1.1 (`make signoff` from a clean checkout and `--release` on four levels) has not been run.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the base and its lock, design
and bench checks on revisions B and C (revision C's bench is open on its listed test), the model check over every K, synthesis and the flow through global placement with
the placed-design, floorplan and scan checks, equivalence of the placed netlist to the RTL, and the early sign-off
on the placed design. It took 6 minutes 52 seconds from a fresh clone of commit 7845379 while one sign-off run
shared the machine.

Outside CI: `make final` takes the base to GDS (a few minutes), `make eco1` and `make eco2` apply the two ECO
steps to the routed database (a few minutes each), and `make signoff` rebuilds all three levels, runs the sign-off
command on each and the project's own checks (scan shift through every chain, a four-state check of the control
outputs after reset, clock insertion and skew on the final layout, and for the ECO steps the moved-cell check and
the equivalence tool's proof). `make views` and `make views VARIANT=eco2` write the hand-off views (GDS, LEF,
Liberty at three corners, netlist, SPEF and SDC), `make model` runs the Murphi models (Debian package rumur), and
`make mutant-proofs` reruns the proofs that the surviving mutants change no output.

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
