# Spare cells of revision G, placed by logic after global placement and fixed where they are made
#
# Revision E's cluster contents, ties and flops (flow/spares_logic.tcl), with the regions of revision G's
# floorplan (flow/spare_points_revg.py). Every cluster is set on free sites clear of the macros, their halos,
# the capture rows and the other clusters, and is fixed there, so that legalization, repair and the clock tree
# place the other cells around it and each region keeps the clusters it was given.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(FLOORPLAN_HALO)

# Cluster contents: cell, count, inputs tied low, inputs tied high
set cluster_cells {
  sg13g2_inv_2    2 {A}        {}
  sg13g2_nand2_1  2 {}         {A B}
  sg13g2_nor2_1   2 {A B}      {}
  sg13g2_and2_1   3 {}         {A B}
  sg13g2_or2_1    1 {A B}      {}
  sg13g2_xor2_1   1 {A B}      {}
  sg13g2_mux2_1   1 {A0 A1 S}  {}
  sg13g2_a21oi_1  1 {B1}       {A1 A2}
  sg13g2_o21ai_1  1 {A1 A2}    {B1}
  sg13g2_buf_4    1 {A}        {}
  sg13g2_sdfrbp_1 1 {D}        {}
}

# Two lines of cells, the ties in the middle of the lower one
set order [list [list sg13g2_tielo tielo {} {}] [list sg13g2_tiehi tiehi {} {}]]
foreach {cell count lows highs} $cluster_cells {
  set kind [regsub {^sg13g2_} $cell {}]
  for {set copy 0} {$copy < $count} {incr copy} {
    set suffix [expr {$count > 1 ? "_[string index abc $copy]" : ""}]
    lappend order [list $cell "$kind$suffix" $lows $highs]
  }
}
set half [expr {[llength $order] / 2}]
set lines_of_cells [list [concat [lrange $order 2 [expr {$half - 1}]] [lrange $order 0 1]] \
                         [lrange $order $half end]]
set line_widths {}
foreach cells $lines_of_cells {
  set width 0
  foreach item $cells {
    incr width [[$db findMaster [lindex $item 0]] getWidth]
  }
  lappend line_widths [expr {$width / double($dbu)}]
}

# Keep-outs: each macro, its halo, and the capture rows beyond the halo on its pin side, where
# flow/capture_place.tcl fixes the DOUT registers after this. Pins face down for R0 and up for MX.
set depth [expr {($::env(CAPTURE_ROWS) + 1) * 3.78}]
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set name [$inst getName]
  lappend keepouts [list $x0 $y0 $x1 $y1 $name]
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] $name]
  switch [$inst getOrient] {
    R0 - MY {
      lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo - $depth}] [expr {$x1 + $halo}] \
        [expr {$y0 - $halo}] $name]
    }
    MX - R180 {
      lappend keepouts [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] \
        [expr {$y1 + $halo + $depth}] $name]
    }
    default {
      utl::error FLW 977 "macro $name in orientation [$inst getOrient], whose pin side is not known here"
    }
  }
  incr macros
}
if {$macros == 0} {
  utl::error FLW 970 "no macro found for the spare points"
}

# Nets that every spare flop shares with the design
set clock_net [[$block findBTerm clk] getNet]
set reset_net ""
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_TREE_DRIVER) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set reset_net [$iterm getNet]
      }
    }
  }
}
set enable_net ""
foreach iterm [$clock_net getITerms] {
  set enable [[$iterm getInst] findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set enable_net [$enable getNet]
    break
  }
}
if {$reset_net eq "" || $enable_net eq "" || $enable_net eq "NULL"} {
  utl::error FLW 971 "core reset or scan enable net not found for the spare flops"
}

# Placed cells, keep-outs and row pieces for the points
set spare_input [file join $::env(RESULTS_DIR) spare_cells.txt]
set spare_rows [file join $::env(RESULTS_DIR) spare_rows.txt]
set spare_points [file join $::env(RESULTS_DIR) spare_points.txt]
set handle [open $spare_input w]
puts $handle [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach keepout $keepouts {
  puts $handle [format "keepout %.3f %.3f %.3f %.3f %s" {*}$keepout]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    regexp {^([^./]+)} [$inst getName] - unit
    puts $handle [format "macro %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $unit]
  } elseif {[$master getType] eq "CORE"} {
    puts $handle [format "cell %.3f %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
  }
}
close $handle

set rows {}
set handle [open $spare_rows w]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  puts $handle [format "row %.3f %.3f %.3f" [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}]]
}
close $handle

utl::info FLW 975 [exec python3 $::env(FLOW_DIR)/spare_points_revg.py --cells $spare_input --rows $spare_rows \
  --halo $halo --widths {*}$line_widths --output $spare_points]
set places {}
set handle [open $spare_points]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "place"} {
    lappend places [lmap value [lrange $line 2 5] {expr {round($value * $dbu)}}]
  }
}
close $handle
if {[llength $places] == 0} {
  utl::error FLW 976 "no spare places from flow/spare_points_revg.py"
}

proc row_orient {rows x y} {
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    if {$row_y == $y && $row_x0 <= $x && $x < $row_x1} {
      return $orient
    }
  }
  utl::error FLW 978 "no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for a spare cell"
}

# Clusters on their places, fixed as the macros and capture registers are. The database takes FIRM as its fixed
# status and writes it to the DEF as FIXED; the legalizer and repair move no cell in it.
set clusters 0
set spare_names {}
set tie_nets {}
foreach place $places {
  lassign $place low_x low_y high_x high_y
  set name "spare_$clusters"
  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]
  lappend tie_nets "${name}_low" "${name}_high"

  foreach left [list $low_x $high_x] row_y [list $low_y $high_y] cells $lines_of_cells {
    set orient [row_orient $rows $left $row_y]
    foreach item $cells {
      lassign $item cell kind lows highs
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      foreach pin $lows {
        [$inst findITerm $pin] connect $low
      }
      foreach pin $highs {
        [$inst findITerm $pin] connect $high
      }
      switch -glob $cell {
        sg13g2_tielo {
          [$inst findITerm L_LO] connect $low
          lappend spare_names "${name}_$kind"
        }
        sg13g2_tiehi {
          [$inst findITerm L_HI] connect $high
          lappend spare_names "${name}_$kind"
        }
        sg13g2_sdfrbp_1 {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm RESET_B] connect $reset_net
          [$inst findITerm SCE] connect $enable_net
        }
        default {
          lappend spare_names "${name}_$kind"
        }
      }
    }
  }
  incr clusters
}

# Spare gates and their tie nets are left alone by repair. The flops stay free of dont_touch, since the tree
# builder stops on a flop that may not be touched, and are held in place by their fixed status alone.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect
utl::info FLW 973 "spare cells: $clusters clusters placed by logic and fixed"

# Then the steps of every revision after global placement
source $::env(FLOW_DIR)/place_global.tcl
