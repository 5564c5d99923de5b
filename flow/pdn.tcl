# Power grid of tonlesap_fec: Metal1 rails, TopMetal1 straps, Metal5 stripes over every SRAM

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the chip grid.
# The rails reach the straps by via stacks where they cross. Metal5 straps along the rows, joined to the
# rails, would stack vias along their whole length: a wall on Metal2 to Metal4 every strap pitch, which
# vertical wires could cross on TopMetal1 alone. The core grid therefore has no Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4, VDD! and VSS! over the periphery and VDDARRAY! over the
# array. Stripes every 10 um cross both parts, also on the 64-word macro, whose periphery is 39 um tall.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
