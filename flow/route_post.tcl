# Another pass of the router, each with a new seed, while violations are left, up to three passes.
# Single spacing knots on TopMetal1 over the SRAMs were left now and then, on the via of one net, and
# new starts around the standing wires kept them; routing those nets afresh opened them.
proc route_violations {file} {
  set nets {}
  set count 0
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      foreach word [regexp -all -inline {net:\S+} $line] {
        lappend nets [string range $word 4 end]
      }
    }
    close $handle
  }
  return [list $count [lsort -unique $nets]]
}

set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [route_violations $drc_file] count nets
  if {$count == 0} {
    break
  }
  utl::info FLW 950 "$count routing violations left, on nets [join $nets {, }]; pass $pass routes them afresh"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_file -or_seed [expr {$::env(OR_SEED) + $pass}] -verbose 1
}
