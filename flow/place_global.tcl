# After global placement: port buffers kept, capture registers to their SRAM pin edges, scan chains by location

set block [ord::get_db_block]

# A buffer of our own on an input port that the flow left without one (it passed over m_axis_tready,
# whose only load also reads an output port), in the port's place in the row
proc input_port_buffer {bterm} {
  set block [ord::get_db_block]
  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set port_net [$bterm getNet]
  set name "input_port_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm $input] connect $port_net
  [$buffer findITerm $output] connect $net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

# The flow has just put a buffer on the ports. Timing repair removed some of them again, and every port
# that switches needs its own cell, so they are kept from here on.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set buffered 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      lappend port_buffers [$inst getName]
      set buffered 1
    }
  }
  if {!$buffered && [$bterm getIoType] eq "INPUT" && [llength $loads] > 0 && [$bterm getName] ni {clk pclk}} {
    lappend port_buffers [input_port_buffer $bterm]
  }
}
set_dont_touch [get_cells $port_buffers]
utl::info FLW 943 "[llength $port_buffers] port buffers kept"

source $::env(FLOW_DIR)/capture_place.tcl
if {[info exists ::env(RESET_TREE_DRIVER)]} {
  source $::env(FLOW_DIR)/reset_tree.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl
