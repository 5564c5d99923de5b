# Spare cells for metal-only changes, created after global placement and legalized with the rest
#
# A cluster of 16 cells with a tie-low and a tie-high cell of its own goes on every point of a regular grid
# over the core. A point that falls in a macro or its halo is dropped, not moved, so that the rows between the
# macros keep their density. Gate inputs sit at the value that lets the gate pass its other inputs, so that a
# change can use a gate with only some of its inputs moved. The flop is an ordinary scan flop of the clk tree,
# with D tied low, and the chains take it by location like any other.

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
  utl::error FLW 970 "no macro or halo found for the spare grid"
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

# Grid of about SPARE_PITCH over the core, one point at the middle of each grid cell
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($::env(SPARE_PITCH) * $dbu)))}]
set lines [expr {max(1, round($core_height / ($::env(SPARE_PITCH) * $dbu)))}]
set step_x [expr {$core_width / double($columns)}]
set step_y [expr {$core_height / double($lines)}]

# Rows that hold the cluster's two lines of cells, the lower one at or below the point
proc cluster_rows {rows y} {
  set index 0
  foreach row $rows {
    if {[lindex $row 0] > $y} {
      break
    }
    incr index
  }
  set index [expr {max(0, min($index - 1, [llength $rows] - 2))}]
  return [lrange $rows $index [expr {$index + 1}]]
}

set clusters 0
set dropped 0
set spare_names {}
set tie_nets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    set inside ""
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 owner
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside $owner
        break
      }
    }
    if {$inside ne ""} {
      incr dropped
      utl::info FLW 972 "spare point ([expr {$x / $dbu}], [expr {$y / $dbu}]) in $inside: dropped"
      continue
    }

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
    foreach row [cluster_rows $rows $y] cells $lines_of_cells {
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
}

# Spare gates and their tie nets are left alone by repair. The flops stay free, since the tree builder
# stops on a flop that may not be touched.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect
utl::info FLW 973 "spare cells: $clusters clusters on a $columns x $lines grid, $dropped points dropped in macros and halos"

# Then the steps of every revision after global placement
source $::env(FLOW_DIR)/place_global.tcl
