# Revision A1: ECO 5 on the routed revision A, on the patched sources of make reva1-src
include = "signoff/tonlesap_fec.limits.toml"
name = "tonlesap_fec-$variant"
design = "build/reva1/src/design.json"

[vars]
variant = "reva1"

[files]
synth = "build/reva1/syn/tonlesap_fec.v"
def = "build/$variant/final/tonlesap_fec.def"
gds = "build/$variant/final/tonlesap_fec.gds"

# Functional mode is the main one
[[mode]]
name = "func"
sdc = ["flow/constraints/tonlesap_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tonlesap_fec_shift.sdc"]

# Port budgets beyond the specification's functional ones: scan in both modes, the functional ports in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The kit's SRAMs
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# The two low address bits select bytes, and every register is a whole word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# Crossings between pclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset has a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.p_req_toggle", "u_cdc.c_ack_toggle", "u_cdc.c_up"]
reason = "request and acknowledge toggles, and the core side's reset state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.p_write", "u_cdc.p_reg", "u_cdc.p_wdata"]
reason = "command payload, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.c_rdata", "u_cdc.c_error"]
reason = "command result, held from the acknowledge toggle until the next request"

# Synthesis names the bits of the egress queue's one-bit last-flag array by element, and the register-by-register
# comparison's RTL reader numbers them from the other end, so it pairs the flags crosswise (run syn-03). Each flag,
# traced cone by cone, follows its own RTL element, and the equivalence proof of the final netlist passes.
[[retimed]]
registers = ["u_egress.queue_last*"]
reason = "the flags' names pair crosswise between synthesis and the RTL reader; each flag follows its RTL element (run syn-03)"

# The step starts from the routed revision A: pins, their order, the outline, every placed cell and the clock
# tree stay as they were
[frozen]
start = "build/base/final/tonlesap_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rst_apb_clk.*", "u_rst_core_pclk.*"]
reason = "the reset synchronizers into the other domain keep their places and clock leaves; each takes an inverter for its falling-edge first flop, and both flops take the names of registers with no reset"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20
