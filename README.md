# Tonlesap-FEC

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of a mobile-broadcast head-end chip, one per multiplex, in
IHP SG13G2. Software loads the random-number tables and writes K (4 to 256 source symbols) over APB. A solver
turns the constraint matrix of that K into a schedule of symbol XORs, and every 32-bit slice of a source block is
then streamed in, replayed through four SRAM symbol banks and streamed out as repair slices on AXI4-Stream.

Revision A (`base`) is the frozen RTL of commit 64b1514 at 101.25 MHz. Revision B (`eco2`) adds ECO 1 (`eco1`)
and then ECO 2 as scripts on the routed base. Revision C (`revc`) is revision B's function laid out anew at 108 MHz,
revision D (`revd`) adds a reserve of spare cells, and revision D1 (`revd1`) makes ECO 3 on revision D with the
metal masks alone. Revisions A to D1 share one outline and one set of pins. Revision E (`reve`), the compact
derivative, is revision D1's function laid out anew in a 23% smaller die at 60% starting utilization, with its own
pins and spares placed by logic. Revision E1 (`reve1`) makes ECO 4, the drop cause in `STATUS[8:7]`, on revision
E's metal masks alone, on 22 of its spares. Revision F (`revf`) is revision E1's function with 43 clock gates, laid
out anew in revision E's slot, and takes 7.45 mW at the workload where revision E takes 21.52 mW. Revision G
(`revg`) is revision F's function with each symbol bank on the kit's 256-row macro, laid out anew in a 28% smaller
die of its own. Revisions A1 (`reva1`) and G1 (`revg1`) are revisions A and G with ECO 5, a script on each routed
layout: `SLICE_COUNT` counts a slice once its TLAST word has left, and each reset port reaches the other clock's
end of the command crossing only at an edge of that clock. Revisions A to G carry both faults.

![Revision G's routed layout without its supply wires](doc/layout_revg.png)

The specification, the interface specification, the design review, the integration notes and the revision notes
(every target, release and open item) are in `doc/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks on the sources of every revision, A1 and G1 included,
with mutants and coverage on the base, the bench's failure on four wrong versions of ECO 4 and on revision A's RTL
before ECO 5, the reset-crossing check's failure on revision A's synthesis, the reach check's failure on its small
case, the refusal of a second sign-off run into an output folder in use, the placement check of the set-and-clear
test, the stream proofs behind the wait bound, the model check over every K, the flow through placement with its
checks, equivalence of the placed netlist, the early sign-off on it, and the base RTL's scan outputs held at 0
through every bench run, with that check's failure on a copy that ties them to `8'h01`. It took 12 minutes 16
seconds from a fresh clone of 3987ed4 with an empty HOME (run ci-3987ed4).

| Target | Result |
|---|---|
| `make final` | revision A to GDS |
| `make eco1`, `make eco2` | ECO 1 on the routed base, ECO 2 on the routed eco1 |
| `make revc`, `make revd` | revisions C and D synthesized and laid out |
| `make revd1` | ECO 3 on revision D's routed layout, metal masks only |
| `make reve` | revision E synthesized and laid out in its own outline |
| `make reve1` | ECO 4 on revision E's routed layout, metal masks only |
| `make revf` | revision F synthesized and laid out in revision E's outline |
| `make revf-power-plan` | revision F's power plan from a register activity run on revision E1's RTL |
| `make revf-gate-check`, `make revf-equiv` | revision F's gates against revision E1 in every bench run, and unit by unit |
| `make revg`, `make revg-checks` | revision G synthesized and laid out in its own outline; its function against revision F |
| `make reva1`, `make revg1` | ECO 5 on revision A's and revision G's routed layouts |
| `make reset-crossing LEVEL=reva1`, `make eco5-negative` | the netlist's reset crossings; ECO 5's test failing before the repair |
| `make views VARIANT=reve1` | hand-off views of a level |
| `make scan-out`, `make scan-out-negative` | the RTL's scan outputs at 0 through every bench run (`LEVEL=` a level's); the check failing on them tied high |
| `make model`, `make mutant-proofs`, `make reve1-proofs` | Murphi models, proofs of the surviving mutants |
| `make power-breakdown`, `make power-split`, `make power-stream` | a signed-off level's power by group, unit and clock gate, and on the streaming run |

`make signoff` builds and signs off all levels (base, eco1, eco2, revc, revd, revd1, reve, reve1, revf, revg, reva1
and revg1), three sign-off runs at a time, ending with the project's own checks on every level. `SIGNOFF_ARGS=--release` applies
the release bars.

Tools the project needs: the machine's `signoff` command (sign-off), OpenROAD and OpenROAD-flow-scripts with the
IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`), Verilator, Yosys, Python 3 with NumPy and
rumur (Debian package) for the models. The tools for synthesis, layout, simulation and equivalence are described,
with their versions, in `tools/`.

## Targets by level

Each figure comes from the run and commit under its level's name unless its cell names another. Setup is at
9.876 ns up to eco2 and in reva1, and at 9.259 ns from revc on. IR drop is the block's share from its TopMetal1 pins. The power
figures are estimates, since they rest on the kit's typical-only SRAM views: runs reve-power-01 and revf-power-01 put
the SRAMs at 3.56 mW rather than 0.60 mW once their enables are weighed as the RTL drives them.

| Target | base (base-rec, e0e598c) | eco1 (eco1-rec, e0e598c) | eco2 (eco2-rec, e0e598c) | revc (revc-rec, a897f39) | revd (revd-rec, bb48dd3) | revd1 (revd1-rec, e2f2cdf) | reve (reve-rec, 3218c23) | reve1 (reve1-rec2, 487ddf8) | revf (revf-rec, 695005c) | revg (revg-rec, 413b7ee) | reva1 (reva1-rec, 44b06bd) | revg1 (revg1-rec, 44b06bd) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Setup, slow, no negative slack | +1.135 ns | +0.467 ns | +0.467 ns | +0.292 ns | +0.471 ns | +0.471 ns | +0.417 ns | +0.417 ns | +0.443 ns | +0.488 ns | +0.868 ns | +0.174 ns |
| Hold, fast, no negative slack | +0.080 ns | +0.080 ns | +0.080 ns | +0.034 ns | +0.122 ns | +0.122 ns | +0.102 ns | +0.102 ns | +0.116 ns | +0.128 ns | +0.080 ns | +0.128 ns |
| IR drop, at most 3% (power) | 0.044% (20.96 mW) | 0.044% (20.98 mW) | 0.044% (20.99 mW) | 0.05% (22.27 mW) | 0.054% (22.82 mW) | 0.054% (22.82 mW) | 0.066% (21.52 mW) | 0.066% (21.53 mW) | 0.038% (7.45 mW, goal at most 15.0 mW) | 0.045% (7.78 mW, goal at most 7.8 mW) | 0.044% (20.97 mW) | 0.045% (7.78 mW, goal at most 7.8 mW) |
| Insertion / skew (own check, slow), at most 2.7 / 0.6 ns | 2.196 / 0.295 ns (release-01, 6c38a7c) | 2.206 / 0.305 ns (eco1-01, 0cc796b) | 2.206 / 0.305 ns (release-02, e0be5c0) | 2.218 / 0.316 ns (release-03, b5832bb) | 2.114 / 0.402 ns | 2.115 / 0.402 ns (revd1-part, e2f2cdf) | 2.143 / 0.380 ns | 2.144 / 0.380 ns (reve1-01, ba6e6c2) | 2.085 / 0.296 ns | 2.249 / 0.319 ns | 2.196 / 0.295 ns (own check on reva1-rec, 4cb5aca) | 2.249 / 0.319 ns (own check on revg1-rec, 4cb5aca) |
| Die area, at most 5,252,253 um2 (A to D1) and 4,100,000 um2 (E, E1, F) | 5,252,253 um2 | 5,252,253 um2 | 5,252,253 um2 | 5,252,253 um2 | 5,252,253 um2 | 5,252,253 um2 | 4,037,254 um2 | 4,037,254 um2 | 4,037,254 um2 | 2,918,410 um2 (goal at most 3,100,000 um2) | 5,252,253 um2 | 2,918,410 um2 |
| Slice interval, K = 256, at most 3,400 cycles | 2,296 | 2,308 | 2,308 | 2,308 | 2,308 | 2,308 | 2,308 | 2,308 | 2,308 | 2,308 | 2,296 | 2,308 |
| Coverage, lines / branches, at least 90% | 97.98 / 96.20% | 97.99 / 96.22% | 98.23 / 96.52% | 98.25 / 96.55% | 98.25 / 96.55% | 98.34 / 96.70% | 98.34 / 96.70% | 98.35 / 96.73% | 98.52 / 96.71% | 98.52 / 96.71% | 98.08 / 96.34% | 98.60 / 96.81% |
| Mutants caught, all / control | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | 29/30, 18/20 | 29/30, 17/20 (102 proved equivalent, reve1-proofs) | 26/30, 17/20 (3 caught by gate activity, 4 proved, revf-01) | 26/30, 18/20 (as revf, revg-checks) | 29/30, 18/20 | 26/30, 18/20 |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |

## Closed and open

Every target of the table is met on every level, and no sign-off item is pending. Revisions E to G1 put their port
registers' clock within 0.1 ns of revision A's at each corner. Revision F keeps revision E1's function (run
revf-01), and revision G revision F's (`make revg-checks`, run revg-01).

Revisions A1 and G1 are signed off (runs reva1-rec and revg1-rec, SIGNOFF PASS, 30 passed each, record in
`runs/eco5-01.rst`). ECO 5 adds one gate and two clock inverters and moves no cell. Its test of `SLICE_COUNT` fails
six times on the RTL before it, the reset-crossing check fails on the syntheses of revisions A and G (115 and 246
pairs) and passes on A1 and G1, and the crossing model passes with the new reset order and fails without it.

Release 1.5 is commit 98837df (run release-08, `runs/release-1.5.rst`): `make signoff SIGNOFF_ARGS=--release` from a
clean checkout rebuilt all nine layouts of that release, each identical to the one signed off before, gave SIGNOFF
PASS with the release bars on all nine and passed every own check. The figures up to revf are that run's; revg's
are run revg-rec's (413b7ee), reva1's and revg1's their own. Still open or weak:

- Rules changed for A1 and G1, each written where it stands: their bench copies let an access end without
  `apb_pslverr` up to 2.5 `pclk` periods after a core reset (the locked bench: one) and read the start-up `STATUS`
  at the third edge (locked: the fourth), following the specification's new reset rows; the crossing model allows
  an unexpected request or acknowledge at an edge after which a reset clears that end, and an error answer whenever
  a reset came during the access; the own clock check counts a falling-edge sink by the tree's delay of that edge;
  `[frozen]` excepts the four synchronizer flops and their inverters; CI runs ECO 5's two negative checks on
  revision A alone (`make signoff` runs both revisions).
- No release holds revisions G, A1 and G1 yet. Revisions A to G, as released, carry the two faults that ECO 5
  mends, and `ID` does not tell A1 from A or G1 from G. `tb/pending`, the specification's locked file, keeps its
  two rows for them (`slice_count_sent`, `reset_crossing`); neither test fails on A1 or G1.
- Revision G1's power goal is met by 0.021 mW, revision G's by 0.023 mW, less than the spread between layouts of
  like settings; revision G's SRAM delay margin on the non-bank ports is 0.03 ns, not 0.06 ns (run revg-rec1).
- In revision A1 the reset crossing's order rests on the layout (0.387 ns from `rst_n` to its first flop against
  half a `pclk` period), since the constraints bound that path only to 9.876 ns. The new worst setup path of A1
  and G1 starts at `m_axis_tready` (+0.868 and +0.174 ns).
- The bench does not test `scan_out`, since it also runs on the stitched netlist, where each port shows its
  chain's last flop; `make scan-out` holds the RTL's at 0 in every bench run instead. In mode `func` no check of
  ours samples the stitched block's `scan_out`.
- Revision G's layout and check scripts copy revision E's and F's, so that no released layout's inputs change.
- Revision F's own rules changed to pass and its lowered flow margins stay as recorded in run revf-01. The power
  figures rest on the kit's typical-only SRAM views; weighed as exclusive, the SRAMs add about 3 mW.
- Older items (revision E1's skipped spares, revision D1's wiring deviations, thin hold on A to C, the proofs of
  mutants 31 and 102 under their assumptions, metastability not modelled) are listed in `doc/revisions.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | RTL and the self-checking testbench |
| `model/`, `tests/` | reference and Murphi models, RFC 5053 tables, vectors |
| `flow/` | constraints, layout, ECO and view scripts |
| `tools/` | the tool-specific parts of the flow |
| `eco/` | each revision's patch to the frozen RTL and testbench |
| `signoff/` | sign-off configuration of every level, own checks |
| `doc/`, `runs/` | documents, run records |
