# Tonlesap-FEC

Tonlesap-FEC is the RFC 5053 Raptor systematic encoder of a mobile-broadcast head-end chip, one per multiplex, in
IHP SG13G2 at 101.25 MHz. Software loads the random-number tables and writes K (4 to 256 source symbols) over APB.
A solver turns the constraint matrix of that K into a schedule of symbol XORs, and every 32-bit slice of a source
block is then streamed in, replayed through four SRAM symbol banks and streamed out as repair slices on AXI4-Stream.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan
is `doc/design_review.rst`.

## Status

Stage reached: trial netlist (specification, models, RTL, testbench, constraints, synthesis and placement). Not
routed and not signed off. The figures below name the run and commit that gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 101.25 MHz (9.876 ns) | not yet measured | |
| Slice interval, K = 256, 64 repair, 16 entries | at most 3,400 cycles | not yet measured | |
| Schedule size, every K | at most 6,144 op slots | 4,664 at K = 255 | `model/check_all_k.py`, commit fe4e0ae |
| Inactivated columns, every K | at most 64 | 50 at K = 255 | `model/check_all_k.py`, commit fe4e0ae |
| Insertion delay, skew | at most 2.7 ns, 0.6 ns | not yet built | |
| Static IR drop | at most 3% per rail | not yet built | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, the model check over every K, synthesis and the flow
through global placement with the floorplan and scan checks, equivalence of the placed netlist to the RTL, and the
early sign-off on the placed design. `make signoff` is the full run to GDS and sign-off, outside CI.

Tools the project needs: the `signoff` command (sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
Verilator, Yosys, Python 3 with NumPy, and the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`. `make model` runs the Murphi models (Debian package rumur) outside CI.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench; `tb/pending` lists its misses |
| `model/` | reference encoder, solver model, replay cycle model, vector generator, Murphi models |
| `tests/` | `fixtures/` tables of RFC 5053; `cases/` vectors written by `model/gen_vectors.py` |
| `flow/` | constraints by mode, floorplan, power grid, placement and scan scripts |
| `tools/` | synthesis script and the tool-specific parts of the flow |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
