include = "signoff/tonlesap_fec.limits.toml"
name = "tonlesap_fec-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/syn/tonlesap_fec.v"
def = "build/$variant/final/tonlesap_fec.def"
gds = "build/$variant/final/tonlesap_fec.gds"

# Functional mode is the main one
[[mode]]
name = "func"
sdc = ["flow/constraints/tonlesap_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tonlesap_fec_shift.sdc"]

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
