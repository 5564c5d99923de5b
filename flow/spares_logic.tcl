# Spare cells of revision E for metal-only changes, created after global placement and legalized with the rest
#
# Revision D's cluster contents, ties and flops (flow/spares.tcl), placed by logic: the placed cells, macros and
# halos go to flow/spare_points.py, which shares the clusters out among the floorplan's regions by their cell
# area and puts them at the area-weighted centres of each region's cells, outside every macro and halo.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# Keep-outs: each macro's halo is a placement blockage that belongs to the macro
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$blockage getInstance] getName]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $keepouts] == 0} {
  utl::error FLW 970 "no macro or halo found for the spare points"
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]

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

# Points by logic
set spare_input [file join $::env(RESULTS_DIR) spare_cells.txt]
set spare_points [file join $::env(RESULTS_DIR) spare_points.txt]
set handle [open $spare_input w]
puts $handle [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 owner
  puts $handle [format "keepout %.3f %.3f %.3f %.3f %s" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $owner]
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
utl::info FLW 975 [exec python3 $::env(FLOW_DIR)/spare_points.py --cells $spare_input --halo $::env(FLOORPLAN_HALO) \
  --output $spare_points]
set points {}
set handle [open $spare_points]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "point"} {
    lappend points [list [lindex $line 1] [expr {round([lindex $line 2] * $dbu)}] [expr {round([lindex $line 3] * $dbu)}]]
  }
}
close $handle
if {[llength $points] == 0} {
  utl::error FLW 976 "no spare points from flow/spare_points.py"
}

# Rows that hold the cluster's two lines of cells, the lower one at or below the point. Macros and halos cut
# the rows into pieces, so each line takes the piece at its height that lies nearest the point.
proc cluster_rows {rows x y} {
  set heights [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set index 0
  foreach height $heights {
    if {$height > $y} {
      break
    }
    incr index
  }
  set index [expr {max(0, min($index - 1, [llength $heights] - 2))}]
  set chosen {}
  foreach height [lrange $heights $index [expr {$index + 1}]] {
    set best {}
    set best_gap -1
    foreach row $rows {
      lassign $row row_y row_x0 row_x1
      if {$row_y != $height} {
        continue
      }
      set gap [expr {$x < $row_x0 ? $row_x0 - $x : ($x > $row_x1 ? $x - $row_x1 : 0)}]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best $row
        set best_gap $gap
      }
    }
    lappend chosen $best
  }
  return $chosen
}

set clusters 0
set spare_names {}
set tie_nets {}
foreach point $points {
  lassign $point region x y

  set name "spare_$clusters"
  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]
  lappend tie_nets "${name}_low" "${name}_high"

  # Cells side by side on two rows, centred on the point, the ties in the middle of the lower row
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
  foreach row [cluster_rows $rows $x $y] cells $lines_of_cells {
    lassign $row row_y row_x0 row_x1 orient site
    set width 0
    foreach item $cells {
      incr width [[$db findMaster [lindex $item 0]] getWidth]
    }
    set left [expr {max($row_x0, min($row_x1 - $width, $x - $width / 2))}]
    set left [expr {$row_x0 + (($left - $row_x0) / $site) * $site}]
    foreach item $cells {
      lassign $item cell kind lows highs
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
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

# Spare gates and their tie nets are left alone by repair. The flops stay free, since the tree builder
# stops on a flop that may not be touched.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect
utl::info FLW 973 "spare cells: $clusters clusters placed by logic"

# Then the steps of every revision after global placement
source $::env(FLOW_DIR)/place_global.tcl
