# SRAM clock pins delayed towards their capture registers, revision G: revision F's step, with a late margin of
# its own for the symbol banks (SRAM_BANK_MASTER), whose DOUT arrives 2.1 ns earlier than the 1024-row bank's

source $::env(FLOW_DIR)/capture_registers.tcl

set early_target $::env(SRAM_EARLY_TARGET)
set late_margin $::env(SRAM_LATE_MARGIN)
set bank_late_margin $::env(SRAM_BANK_LATE_MARGIN)
set delay_cells [lmap name $::env(SRAM_DELAY_CELLS) {[ord::get_db] findMaster $name}]
set block [ord::get_db_block]

proc sram_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 990 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# How early the macro pin is against its first capture register: the largest and the smallest over the corners
proc sram_early {pin captures} {
  set most -1e9
  set least 1e9
  foreach scene [sta::scenes] {
    set macro_time [sram_arrival $pin $scene]
    set first [tcl::mathfunc::min {*}[lmap capture $captures {sram_arrival $capture $scene}]]
    set most [expr {max($most, $first - $macro_time)}]
    set least [expr {min($least, $first - $macro_time)}]
  }
  return [list $most $least]
}

foreach macro [sram_macros] {
  foreach pair [sram_captures $macro] {
    lassign $pair dout flop
    set port [lindex [split [[$dout getMTerm] getName] _] 0]
    lappend captures([$macro getName],$port) [get_pins "[$flop getName]/CLK"]
  }
}

set added 0
set delay_cells_added {}
foreach key [lsort [array names captures]] {
  lassign [split $key ,] name port
  set iterm [[$block findInst $name] findITerm ${port}_CLK]
  set margin [expr {[[[$block findInst $name] getMaster] getName] eq $::env(SRAM_BANK_MASTER) ? $bank_late_margin : $late_margin}]
  set pin [get_pins $name/${port}_CLK]
  set count 0
  lassign [sram_early $pin $captures($key)] most least
  set before $most
  set cell_index 0
  while {$most > $early_target && $count < 8 && $cell_index < [llength $delay_cells]} {
    set delay_cell [lindex $delay_cells $cell_index]
    set buffer_name "sram_clock_delay_[string map {. _} $name]_${port}_$count"
    set buffer [odb::dbInst_create $block $delay_cell $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    set feed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [$iterm getAvgXY] found x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$delay_cell getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$delay_cell getHeight])}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [sram_early $pin $captures($key)] next next_least
    if {$next_least < $margin} {
      # Too late at some corner: taken out, and a shorter delay tried
      [$buffer findITerm X] disconnect
      [$buffer findITerm A] disconnect
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      incr cell_index
      continue
    }
    set most $next
    set least $next_least
    lappend delay_cells_added $buffer_name
    incr count
    incr added
  }
  utl::info FLW 991 [format "%s/%s_CLK: %d delay buffers, early by %.3f ns before, %.3f to %.3f ns after (margin %.2f)" \
    $name $port $count $before $least $most $margin]
}
detailed_placement
if {[llength $delay_cells_added] > 0} {
  set_dont_touch [get_cells $delay_cells_added]
}
utl::info FLW 992 "$added delay buffers in front of SRAM clock pins"
