# Steps shared by the ECO scripts and the readiness report, on a routed database

# Libraries of both corners, the start database, the functional constraints on the built tree and the start's
# sign-off parasitics
proc eco_read {} {
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
  read_db $::env(ECO_START_ODB)
  source $::env(ECO_SET_RC)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_microns {value} {
  return [expr {double($value) / [[eco_block] getDbUnitsPerMicron]}]
}

# Register instance by its RTL name, as synthesis wrote it (name$_DFF...); the database escapes the brackets
proc eco_register {name} {
  set found {}
  foreach inst [[eco_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set full [string map {\\ {}} [$inst getName]]
    set cut [string first "\$" $full]
    if {$cut > 0 && [string range $full 0 [expr {$cut - 1}]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 1 "register $name: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net of a signal, or of a buffer behind it, with room for one more load, nearest to a point. Synthesis
# and repair left buffer trees on many register outputs, so a new load joins the copy that is close and has
# fewer than 8 loads.
proc eco_tap {net point} {
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver [eco_driver $current]
    if {[llength [eco_loads $current]] < 8} {
      set where [expr {$driver eq "NULL" ? $point : [eco_center [$driver getInst]]}]
      set distance [eco_distance $where $point]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [eco_loads $current] {
      set master [[$iterm getInst] getMaster]
      if {[string match "sg13g2_buf_*" [$master getName]]} {
        set out [[$iterm getInst] findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $best
}

# New cell, placed at a point and connected pin by pin; a connection is a net object or the name of a new net
proc eco_cell {name master point connections} {
  set block [eco_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error ECO 3 "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    utl::error ECO 4 "instance $name exists"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {![string match "_*_p_odb__dbNet" $net]} {
      set name_of_net $net
      set net [$block findNet $name_of_net]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name_of_net]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_new_cells $inst
  return $inst
}

# Every load of a net moves to another net
proc eco_move_loads {from to} {
  foreach iterm [eco_loads $from] {
    $iterm disconnect
    $iterm connect $to
  }
}

# Nearest leaf of a clock tree with room for one more sink. Leaves are the nets that clock buffers drive under
# the named root; a leaf of another gated clock never qualifies because it has another root.
proc eco_clock_leaf {root_name point} {
  set best NULL
  set best_distance inf
  foreach net [[eco_block] getNets] {
    if {![string match "clknet_leaf_*_$root_name" [$net getName]]} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [llength [eco_loads $net]] >= 8} {
      continue
    }
    set distance [eco_distance [eco_center [$driver getInst]] $point]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error ECO 5 "no leaf of $root_name with fewer than 8 sinks"
  }
  return $best
}

# A scan chain, traced from scan_in through each flop's scan data input; repair left buffers and inverter pairs
# on the way
proc eco_chain_flops {chain} {
  set block [eco_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next NULL
    set queue [list $net]
    while {[llength $queue] && $next eq "NULL"} {
      set queue [lassign $queue current]
      foreach iterm [eco_loads $current] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
          break
        }
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
          lappend queue [[$inst findITerm X] getNet]
        } elseif {[string match "sg13g2_inv_*" $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [eco_pin_net $next Q]
  }
  return $flops
}

# A new scan flop goes into the nearest of chains 0 to 6, just ahead of the chain's flop nearest to it
proc eco_scan_insert {flop} {
  set point [eco_center $flop]
  set best NULL
  set best_distance inf
  for {set chain 0} {$chain <= 6} {incr chain} {
    set flops [eco_chain_flops $chain]
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set candidate [lindex $flops $index]
      set distance [eco_distance [eco_center $candidate] $point]
      if {$distance < $best_distance} {
        set best [list $chain $index $candidate [llength $flops]]
        set best_distance $distance
      }
    }
  }
  lassign $best chain index next length
  set scan_net [eco_pin_net $next SCD]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_net
  [$next findITerm SCD] connect [eco_pin_net $flop Q]
  [$flop findITerm SCE] connect [eco_tap [eco_pin_net $next SCE] $point]
  utl::info ECO 10 "[$flop getName] joins chain $chain ahead of [$next getName] (position $index of $length)"
  return [list $chain $index $length]
}

# New cells are legalized with every other cell locked, so nothing else moves
proc eco_legalize {start_positions} {
  set status {}
  foreach inst [[eco_block] getInsts] {
    if {[dict exists $start_positions [$inst getName]]} {
      # Sizing a new cell can push a neighbour aside by a site; it goes back and the new cell moves instead
      if {[$inst getLocation] ne [dict get $start_positions [$inst getName]]} {
        $inst setLocation {*}[dict get $start_positions [$inst getName]]
      }
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  # A free site on each side of a new cell gives the router room to reach its pins next to locked neighbours
  set added {}
  foreach inst [eco_added $start_positions] {
    lappend added [$inst getName]
  }
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement
}

# Cells of the start database that are no longer where they were, counted against the limit
proc eco_moved {start_positions} {
  set moved 0
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_positions $name] && [dict get $start_positions $name] ne [$inst getLocation]} {
      incr moved
      utl::info ECO 11 "moved: $name from [dict get $start_positions $name] to [$inst getLocation]"
    }
  }
  return $moved
}

proc eco_positions {} {
  set positions {}
  foreach inst [[eco_block] getInsts] {
    if {![string match "FILLER*" [$inst getName]]} {
      dict set positions [$inst getName] [$inst getLocation]
    }
  }
  return $positions
}

# Incremental routing of the nets whose pins changed, then fill; the router reruns its first passes
proc eco_route {changed_nets} {
  foreach name $changed_nets {
    set net [[eco_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  set drc $::env(ECO_REPORTS)/route_drc.rpt
  detailed_route -output_drc $drc -or_seed $::env(OR_SEED) -verbose 1
  if {[check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $drc -or_seed $::env(OR_SEED) -verbose 1
  }

  # Nets left with violations are routed afresh with another seed, up to three times, as in the base flow
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets {}
    set handle [open $drc]
    foreach line [split [read $handle] "\n"] {
      foreach word [regexp -all -inline {net:\S+} $line] {
        lappend nets [string range $word 4 end]
      }
    }
    close $handle
    if {![llength $nets]} {
      break
    }
    utl::info ECO 12 "violations left on [join [lsort -unique $nets] {, }]; pass $pass routes them afresh"
    foreach name [lsort -unique $nets] {
      set net [[eco_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc -or_seed [expr {$::env(OR_SEED) + $pass}] -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

proc eco_area_center {area} {
  lassign $area x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Leaf nets of a tree are named after its root net, with dots as underscores
proc eco_leaf_suffix {net} {
  return [string map {. _} [$net getName]]
}

# Root of a gated clock: the output of the gate cell inside the named wrapper
proc eco_gated_root {wrapper} {
  set inst [[eco_block] findInst "$wrapper.u_icg"]
  if {$inst eq "NULL"} {
    utl::error ECO 6 "no clock gate $wrapper.u_icg"
  }
  return [eco_pin_net $inst GCLK]
}

# Slew, capacitance, fanout, setup and hold repaired by sizing and buffering on the changed nets alone: every
# other cell and net of the start database is kept as it is
proc eco_repair {changed_nets} {
  set marked_cells {}
  foreach inst [[eco_block] getInsts] {
    if {[lsearch -exact $::eco_new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked_cells $inst
    }
  }
  set marked_nets {}
  foreach net [[eco_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $changed_nets $net] < 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked_nets $net
    }
  }
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.1
  repair_timing -hold -hold_margin 0.05

  # The marks are kept in the database, and the next step must be free to connect to these nets
  foreach inst $marked_cells {
    $inst setDoNotTouch 0
  }
  foreach net $marked_nets {
    $net setDoNotTouch 0
  }
}

# Names of the nets on every cell that the start database did not have, with those already changed; repair may
# have removed some of the nets changed before it
proc eco_changed_nets {start_positions changed_nets} {
  set names {}
  foreach net $changed_nets {
    if {![catch {$net getName} name]} {
      dict set names $name 1
    }
  }
  foreach inst [[eco_block] getInsts] {
    if {[dict exists $start_positions [$inst getName]] || [string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

proc eco_added {start_positions} {
  set added {}
  foreach inst [[eco_block] getInsts] {
    if {![dict exists $start_positions [$inst getName]] && ![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Name of a new register as the step's own synthesis of the patched RTL wrote it (name$_DFF..., with the
# database's escaped brackets), so that the equivalence checks pair it with the reference
proc eco_reference_register {name} {
  set handle [open $::env(ECO_REFERENCE)]
  set text [read $handle]
  close $handle
  set pattern {\\}
  append pattern [string map {. \\. [ \\[ ] \\] $ \\$} $name] {\$(_[A-Z0-9_]+)}
  if {![regexp $pattern $text -> suffix]} {
    utl::error ECO 7 "register $name is not in $::env(ECO_REFERENCE)"
  }
  return "[string map {[ \\[ ] \\]} $name]\$$suffix"
}

# New gate of a step, named after the step's prefix; the nets on its pins join the step's changed nets. Both
# variables are the step script's own.
proc eco_add {name master point connections} {
  global prefix changed_nets
  set inst [eco_cell "${prefix}_$name" $master $point $connections]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch -exact $changed_nets [$iterm getNet]] < 0} {
      lappend changed_nets [$iterm getNet]
    }
  }
  return $inst
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
