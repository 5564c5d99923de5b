# Figures of a routed database that the ECO steps start from: slack of the issue loop, free sites, clock leaves,
# scan chains and hold near the two patch sites
source [file join [file dirname [info script]] eco_common.tcl]
eco_read
source $::env(ECO_POINTS)

set block [eco_block]
set out [open $::env(ECO_READY_REPORT) w]

proc say {line} {
  puts $::out $line
  puts $line
}

proc um {value} {
  return [format %.1f [eco_microns $value]]
}

proc point_um {point} {
  return "([um [lindex $point 0]], [um [lindex $point 1]])"
}

proc worst_through {nets corner delay} {
  set paths [find_timing_paths -through $nets -path_delay $delay -corner $corner -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Issue loop at the slow corner, through each patch point
say "== Setup slack at the slow corner through the patch points of ECO 1"
foreach key [lsort -dictionary [array names ::eco_points]] {
  set nets {}
  foreach point $::eco_points($key) {
    lappend nets [get_nets [lindex $point 0]]
  }
  lassign [worst_through $nets slow max] slack from to
  say [format "%-14s %8.3f ns  %s -> %s" $key $slack $from $to]
}
set issue_d {}
foreach inst [$block getInsts] {
  if {[string match "u_replay.u_issue.*\$_*" [$inst getName]]} {
    lappend issue_d [get_pins "[$inst getName]/D"]
  }
}
set paths [find_timing_paths -to $issue_d -path_delay max -corner slow -group_path_count 1]
foreach path $paths {
  say [format "%-14s %8.3f ns  %s -> %s" "issue worst" [get_property $path slack] \
         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Patch sites
set sched0 [eco_center [$block findInst u_sched0.u_macro]]
set sched1_box [[$block findInst u_sched1.u_macro] getBBox]
set sched0_box [[$block findInst u_sched0.u_macro] getBBox]
set window [list [$sched1_box xMin] [$sched1_box yMax] [$sched1_box xMax] [$sched0_box yMin]]

proc box_of {pattern margin} {
  set margin [expr {round($margin * [[eco_block] getDbUnitsPerMicron])}]
  set box {}
  foreach inst [[eco_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set b [$inst getBBox]
      if {$box eq ""} {
        set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                   [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
      }
    }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set sites [dict create \
  "issue window" $window \
  "core registers" [box_of "u_regs.*" 10] \
  "solver result registers" [box_of "u_solver.solve_*" 10]]

# Free sites: sites under filler cells or under nothing, inside each area
proc free_sites {area} {
  lassign $area ax0 ay0 ax1 ay1
  set total 0
  set free 0
  set occupied {}
  foreach inst [[eco_block] getInsts] {
    set master [$inst getMaster]
    if {[string match "sg13g2_fill*" [$master getName]] || [$master isBlock]} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMax] <= $ax0 || [$b xMin] >= $ax1 || [$b yMax] <= $ay0 || [$b yMin] >= $ay1} {
      continue
    }
    dict lappend occupied [$b yMin] [list [$b xMin] [$b xMax]]
  }
  set tiles {}
  foreach row [[eco_block] getRows] {
    set origin [$row getOrigin]
    set y [lindex $origin 1]
    if {$y < $ay0 || $y >= $ay1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [lindex $origin 0]
    set count [$row getSiteCount]
    set used {}
    if {[dict exists $occupied $y]} {
      set used [dict get $occupied $y]
    }
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + $index * $site}]
      if {$x < $ax0 || $x + $site > $ax1} {
        continue
      }
      incr total
      set taken 0
      foreach span $used {
        if {$x < [lindex $span 1] && $x + $site > [lindex $span 0]} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
        set tile "[expr {($x - $ax0) * 4 / ($ax1 - $ax0)}],[expr {($y - $ay0) * 2 / ($ay1 - $ay0)}]"
        dict incr tiles $tile
      }
    }
  }
  return [list $total $free $tiles]
}

say ""
say "== Free sites (under filler or empty)"
dict for {name area} $sites {
  lassign [free_sites $area] total free tiles
  say "$name: area ([um [lindex $area 0]], [um [lindex $area 1]]) to ([um [lindex $area 2]], [um [lindex $area 3]]),\
       $free of $total sites free ([format %.1f [expr {100.0 * $free / max($total, 1)}]]%)"
  set line "  by quarter west to east, south row then north:"
  for {set y 0} {$y < 2} {incr y} {
    for {set x 0} {$x < 4} {incr x} {
      append line " [expr {[dict exists $tiles $x,$y] ? [dict get $tiles $x,$y] : 0}]"
    }
  }
  say $line
}

# Clock leaves near each site: sinks against the limit of 8 and insertion delay against 2.7 ns
proc leaves_near {root point count {with_room 0}} {
  set found {}
  foreach net [[eco_block] getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    if {$with_room && [llength [eco_loads $net]] >= 8} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    lappend found [list [eco_distance [eco_center $inst] $point] $net $inst]
  }
  return [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
}

set engine_root [eco_leaf_suffix [eco_gated_root u_replay.u_cg_engine]]
say ""
say "== Clock leaves"
set issue_point [eco_center [eco_register u_replay.u_issue.valid_q\[0\]]]
set regs_point [eco_center [eco_register u_regs.last_result\[0\]]]
foreach {name root point} [list "oldest entry's valid flop (engine clock)" $engine_root $issue_point \
                             "core registers' result flop (clk)" clk $regs_point] {
  say "$name:"
  set room 0
  set free_slots 0
  foreach net [[eco_block] getNets] {
    if {[string match "clknet_leaf_*_$root" [$net getName]] && [llength [eco_loads $net]] < 8} {
      incr room
      incr free_slots [expr {8 - [llength [eco_loads $net]]}]
    }
  }
  say "  $room leaves with fewer than 8 sinks, $free_slots free sink places in all; nearest leaves:"
  foreach leaf [leaves_near $root $point 6] {
    lassign $leaf distance net inst
    set sinks [llength [eco_loads $net]]
    set latency [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
    say [format "  %-34s %d sinks, %.0f um away, insertion %.3f ns at the buffer" [$net getName] $sinks \
           [eco_microns $distance] $latency]
  }
  say "  nearest leaves with room:"
  foreach leaf [leaves_near $root $point 4 1] {
    lassign $leaf distance net inst
    set sinks [llength [eco_loads $net]]
    set latency [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
    say [format "  %-34s %d sinks, %.0f um away, insertion %.3f ns at the buffer" [$net getName] $sinks \
           [eco_microns $distance] $latency]
  }
}

# Scan chains
say ""
say "== Scan chains"
for {set chain 0} {$chain <= 7} {incr chain} {
  say "chain $chain: [llength [eco_chain_flops $chain]] flops"
}
foreach {name point} [list "oldest entry's valid flop" $issue_point "core registers' result flop" $regs_point] {
  set best {}
  for {set chain 0} {$chain <= 6} {incr chain} {
    set flops [eco_chain_flops $chain]
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set distance [eco_distance [eco_center $flop] $point]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index [$flop getName]]
      }
    }
  }
  lassign $best distance chain index flop
  say "$name: nearest scanned flop $flop, chain $chain position $index, [format %.0f [eco_microns $distance]] um\
       away"
}

# Hold at the fast corner near each site
say ""
say "== Hold slack at the fast corner"
foreach {name pattern} {"issue window" "u_replay.u_issue.*" "core registers" "u_regs.*"} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match "$pattern\$_*" [$inst getName]]} {
      foreach pin {D SCD} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/$pin"]
        }
      }
    }
  }
  set paths [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 1]
  foreach path $paths {
    say [format "%-16s %8.3f ns  %s -> %s" $name [get_property $path slack] \
           [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
