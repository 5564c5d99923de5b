# Timing view of the routed block in one mode at one corner
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The chip derates the view's arcs with its own factors, so the block's are taken off to avoid counting
# them twice.
unset_timing_derate

# Worst endpoints, for the log
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_TIMING_MODEL)
