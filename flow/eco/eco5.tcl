# ECO 5 on a routed layout of revision A or G: SLICE_COUNT counts the TLAST transfer at the egress port, and each
# reset port enters the other clock's domain through a falling-edge and a rising-edge flop of that clock. One gate
# and two clock inverters are added; the rest is rewiring. Every cell of the start database stays where it is.
source [file join [file dirname [info script]] eco_common.tcl]
eco_read

set block [eco_block]
set prefix u_regs.eco5
set ::eco_new_cells {}
set changed_nets {}
set start_positions [eco_positions]

# Net inside a port's buffer: the input buffer's output, or the output buffer's input
proc port_inside {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 50 "no net on port $name"
  }
  set driver [eco_driver $net]
  if {$driver ne "NULL"} {
    set buffer [$driver getInst]
    set pin A
  } else {
    set loads [eco_loads $net]
    if {[llength $loads] != 1} {
      utl::error ECO 51 "port $name has [llength $loads] loads"
    }
    set buffer [[lindex $loads 0] getInst]
    set pin X
  }
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    utl::error ECO 52 "port $name is not buffered: [$buffer getName]"
  }
  return [eco_pin_net $buffer $pin]
}

# Load pins of a net and of the buffer tree behind it
proc tree_loads {net} {
  set loads {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend loads {*}[tree_loads [eco_pin_net $inst X]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A pin moved to another net; the reset trees of revisions E to G are marked untouchable, which the move lifts
# for its own two nets and then puts back
proc rewire {iterm net} {
  set kept {}
  foreach each [list [$iterm getNet] $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend kept $each
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $kept {
    $each setDoNotTouch 1
  }
}

# Slack through the loads that move, before
set send_done [eco_register u_egress.send_done]
set done_net [eco_pin_net $send_done Q]
set counted {}
foreach iterm [tree_loads $done_net] {
  if {[string match "u_regs.*" [[$iterm getInst] getName]]} {
    lappend counted $iterm
  }
}
if {![llength $counted]} {
  utl::error ECO 53 "no load of u_egress.send_done in the core registers"
}
foreach iterm $counted {
  utl::info ECO 54 "counted slice: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
report_checks -through [get_nets [$done_net getName]] -path_delay max -corner slow -format end -group_path_count 5

remove_fillers
global_route -start_incremental

# Slice sent: the TLAST word transferred at the egress port
set here [eco_center [[lindex $counted 0] getInst]]
set valid [eco_tap [port_inside m_axis_tvalid] $here]
set ready [eco_tap [port_inside m_axis_tready] $here]
set last [eco_tap [port_inside m_axis_tlast] $here]
set sent [eco_output [eco_add slice_sent sg13g2_and3_1 $here [list A $valid B $ready C $last X ${prefix}_slice_sent_y]]]
foreach iterm $counted {
  set old [$iterm getNet]
  rewire $iterm $sent
  if {[lsearch -exact $changed_nets $old] < 0} {
    lappend changed_nets $old
  }
}

# Reset synchronizers into the other domain: the port goes to the first flop's D, the first flop takes the
# falling edge through an inverter beside it, and neither flop keeps its asynchronous clear. The first flop's D
# was the constant 1 of a tie cell, which now holds both clears off.
foreach sync {u_rst_apb_clk u_rst_core_pclk} {
  set first [eco_register $sync.meta_n]
  set second [eco_register $sync.sync_n]
  set port_net [eco_pin_net $first RESET_B]
  if {[eco_pin_net $second RESET_B] ne $port_net} {
    utl::error ECO 55 "$sync: the two flops are cleared by different nets"
  }
  set one [eco_pin_net $first D]
  set tie [eco_driver $one]
  if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    utl::error ECO 56 "$sync: the first flop's D is not tied high"
  }
  rewire [$first findITerm D] $port_net
  foreach flop [list $first $second] {
    rewire [$flop findITerm RESET_B] $one
  }
  lappend changed_nets $port_net $one

  set leaf [eco_pin_net $first CLK]
  set inverter [eco_cell $sync.eco5_falling sg13g2_inv_2 [eco_center $first] [list Y $sync.eco5_falling_y]]
  rewire [$inverter findITerm A] $leaf
  rewire [$first findITerm CLK] [eco_output $inverter]
  lappend changed_nets $leaf [eco_output $inverter]

  # The flops take the names that synthesis gives a register with no reset
  foreach flop [list $first $second] name [list $sync.meta_n $sync.sync_n] {
    set reference [eco_reference_register $name]
    utl::info ECO 57 "[$flop getName] renamed $reference"
    $flop rename $reference
  }
}

global_connect

# New gate beside its loads, nothing else moves; the changed nets repaired, the repair's buffers legalized
eco_legalize $start_positions
eco_repair $changed_nets
eco_legalize $start_positions
set changed_nets [eco_changed_nets $start_positions $changed_nets]
utl::info ECO 58 "[llength [eco_added $start_positions]] cells added, [eco_moved $start_positions] cells of the\
  start database moved"
report_checks -through [get_nets ${prefix}_slice_sent_y] -path_delay max -corner slow -format end -group_path_count 5
report_checks -through [get_nets ${prefix}_slice_sent_y] -path_delay min -corner fast -format end -group_path_count 5

eco_route $changed_nets
utl::info ECO 59 "after routing: [eco_moved $start_positions] cells of the start database moved"
write_db $::env(ECO_RESULT_ODB)
