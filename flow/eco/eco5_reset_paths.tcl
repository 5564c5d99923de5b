# Delay from each reset port to the first flop of its synchronizer into the other domain, on the final layout
# with its sign-off parasitics at the slow corner. The crossing's clear order needs it under half a pclk period
# for rst_n and under one and a half clk periods for presetn, less the first flop's setup and hold window, taken
# as 0.5 ns against the kit's 0.20 ns setup at the slow corner (specification, Revisions A1 and G1).
set window [expr {[info exists ::env(PATHS_WINDOW)] ? $::env(PATHS_WINDOW) : 0.5}]
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

foreach {port sync limit} {rst_n u_rst_core_pclk 10.0 presetn u_rst_apb_clk 13.89} {
  set pins [get_pins -quiet "$sync.meta_n*/D"]
  if {[llength $pins] != 1} {
    puts "FAIL $port: [llength $pins] first-stage D pins of $sync"
    exit 1
  }
  set paths [find_timing_paths -from [get_ports $port] -to $pins -path_delay max -unconstrained]
  if {![llength $paths]} {
    puts "FAIL $port: no path to [get_full_name $pins]"
    exit 1
  }
  set delay [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  report_checks -from [get_ports $port] -to $pins -path_delay max -format full -unconstrained
  set bound [expr {$limit - $window}]
  puts [format "reset path %s -> %s: %.3f ns, %.3f ns under %.2f ns" $port [get_full_name $pins] $delay \
          [expr {$bound - $delay}] $bound]
  if {$delay >= $bound} {
    puts "FAIL $port: $delay ns is not under $bound ns"
    exit 1
  }
}
