# Checks on the placed design that CI holds the flow to
# Reads the placed DEF in plain OpenROAD and the committed SDC of each mode. Prints one CHECK line per item.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name $detail"
  } else {
    puts "CHECK FAIL $name $detail"
    incr failures
  }
}

# Macros inside the core, on the manufacturing grid and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  result macro_legal [expr {$inside && $on_grid && $placed}] "[$inst getName] [$inst getOrient]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      result macro_overlap 0 "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

# Every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || !([$net getSigType] in {POWER GROUND})} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
result supply_pins [expr {$unconnected == 0}] "$unconnected unconnected"

# The mode's constraints: every name matches, and no endpoint is unconstrained
# The wrapper counts the warnings printed between these markers.
set mode $::env(MODE)
puts "BEGIN SDC $mode"
read_sdc $::env(SDC_DIR)/tonlesap_fec_$mode.sdc
puts "END SDC $mode"
puts "BEGIN SETUP $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "END SETUP $mode"

if {$failures > 0} {
  puts "PLACED CHECKS FAIL ($failures)"
  exit 1
}
puts "PLACED CHECKS PASS"
exit 0
