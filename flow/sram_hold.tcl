# Functional constraints for timing repair, with more hold margin where an SRAM captures its inputs
#
# An SRAM data or address input needs about 0.38 ns of hold at the fast corner. Revision C's worst sign-off
# hold path (+0.034 ns) ran into the rng SRAM's data input and had lost about 0.1 ns between the last repair
# on estimated wires and the extracted sign-off. Paths into the SRAMs are therefore repaired against a larger
# hold uncertainty at the SRAM clock pins, the constraints' 0.05 ns and the margin. Setup into the SRAMs has
# several nanoseconds to spare.

source $::env(SRAM_HOLD_SDC)

set sram_clock_pins [get_pins -quiet {*u_macro/A_CLK *u_macro/B_CLK}]
if {[llength $sram_clock_pins] == 0} {
  error "no SRAM clock pins for the hold margin"
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
