# Scan flop swap, after the floorplan and before the power grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net"
}

# Plain flop to scan flop, pin names kept
array set scan_master $::env(SCAN_SWAP)

# Synchronizer flops stay out of the chains
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # The new cell takes the old one's name, so that registers keep the names of the netlist
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master($plain)] "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
