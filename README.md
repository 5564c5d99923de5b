# Tonlesap-FEC

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of a mobile-broadcast head-end chip, one per multiplex, in
IHP SG13G2 at 101.25 MHz. Software loads the random-number tables and writes K (4 to 256 source symbols) over APB.
A solver turns the constraint matrix of that K into a schedule of symbol XORs, and every 32-bit slice of a source
block is then streamed in, replayed through four SRAM symbol banks and streamed out as repair slices on AXI4-Stream.

![Routed layout of the base revision](doc/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is
`doc/design_review.rst`, and the chip team's notes are `doc/integration.rst`.

## Status

The base revision is routed to GDS and signed off: the whole sign-off run signoff-02 on the layout and RTL of
commit 64b1514 ends in SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable), and the
project's own checks (scan shift, four-state, clock) pass on the same layout. `make signoff` from a clean checkout
(release-01) rebuilt the layout, gave SIGNOFF PASS and passed the own checks. The RTL is frozen at commit 64b1514.
The two functional ECOs have not been started, so the ECO revisions and their sign-off do not exist yet.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 101.25 MHz (9.876 ns) | +1.135 ns worst slack (issue window) | signoff-02 (d2611eb) |
| Hold, fast corner | no negative slack | +0.080 ns | signoff-02 (d2611eb) |
| Issue loop, setup at the slow corner | at least 1.0 ns kept for ECO 1 | +1.135 ns | signoff-02 (d2611eb) |
| Slice interval, K = 256, 64 repair | at most 3,400 cycles | 2,296 cycles (window depth 15) | signoff-02 (d2611eb), bench `workload` |
| Schedule size, every K | at most 6,144 op slots | 4,664 at K = 255 | `model/check_all_k.py`, commit e38a8dc |
| Inactivated columns, every K | at most 64 | 50 at K = 255 | `model/check_all_k.py`, commit e38a8dc |
| Core insertion delay | at most 2.7 ns | 1.99 ns (sign-off); 2.20 ns with the port's driver counted, extracted wires | signoff-02 (d2611eb); release-01 clock check (6c38a7c) |
| Core skew, macro clock pins included | at most 0.6 ns | 0.156 ns (sign-off); 0.295 ns, extracted wires | signoff-02 (d2611eb); release-01 clock check (6c38a7c) |
| SRAM clock against its capture registers | at most 0.2 ns late | every macro clocked early or within 0.031 ns | release-01 clock check (6c38a7c) |
| Static IR drop | at most 3% per rail | 0.044% at 21.6 mW, fed at every TopMetal1 pin | signoff-02 (d2611eb) |
| Outline | 1.5:1 at 46% starting utilization | 2,807.04 x 1,871.10 um, 5.25 mm2 | final-02 (64b1514) |
| Cells | about 31,000 (limit 62,000) | 30,558 without buffers and ties, 32,736 in all | signoff-02 (d2611eb) |
| DRC, LVS | clean | 0 markers, LVS clean | signoff-02 (d2611eb) |
| Coverage, mutants | 90% lines and branches; bars of the sign-off command | 97.98% / 96.20%; 27 of 30 and 18 of 20 | signoff-02 (d2611eb) |

The drop figure feeds the grid at every TopMetal1 pin, as the chip grid on TopMetal2 will, and leaves out the chip
grid's own drop. The SRAMs are the kit's views, with slow, typical and fast Liberty.

Layout and RTL of every sign-off figure are those of commit 64b1514; the commit in the table is the configuration
that the run read. Still open, each also in `signoff/pending`:

- ECO 1 and ECO 2: not started, so no ECO revision, script, patch or sign-off configuration exists.
- The strict antenna deck and the kit's density rules were not run on the GDS.
- The drop figure leaves out the chip grid's own drop (see above).
- Hold margin is thin: +80 ps at the fast corner.
- Five mutants survive (the bench section of the specification says why); one of them, a write-back flag stuck at
  1 in the ingress grant, only costs cycles and needs a bench check of the exact slice interval, which is not written.
- Metastability is not modelled in any simulation.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the model check over every K,
synthesis and the flow through global placement with the placed-design, floorplan and scan checks, equivalence of
the placed netlist to the RTL, and the early sign-off on the placed design. About five minutes on this machine.

Outside CI: `make final` takes the design to GDS (a few minutes), `make signoff` runs the whole sign-off and the
project's own checks (scan shift through every chain, a four-state check of the control outputs after reset, clock
insertion and skew on the final layout), `make views` writes the hand-off views (GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC), and `make model` runs the Murphi models (Debian package rumur).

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
| `flow/` | constraints by mode, floorplan, power grid, placement, scan, clock tree, routing and view scripts |
| `tools/` | synthesis script and the tool-specific parts of the flow |
| `signoff/` | sign-off configuration, the specification's limits, the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the sign-off figures |
