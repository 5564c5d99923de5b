# Mean clock arrival at the clk registers of a layout stage, on estimated wires, at each corner
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env(CLOCK_MEAN_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CLOCK_MEAN_ODB)
source $::env(CLOCK_MEAN_SET_RC)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_MEAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
foreach corner {slow typ fast} {
  puts [format "mean clk arrival %s %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
