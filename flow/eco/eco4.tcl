# ECO 4 on revision E's routed database, on its spare cells: STATUS bit 7 records an early TLAST and bit 8 a late
# one, each set by the drop and cleared by writing 1; ID bit 0 reads 1. Only connections change here. No cell is
# added, removed, moved or resized, and every wire stays in the database as it was. The pins that leave or join
# a net are listed for the wiring steps that follow.
source [file join [file dirname [info script]] eco_common.tcl]
eco_read
source $::env(ECO4_POINTS)

set block [eco_block]
set prefix eco4
set changes {}
set used {}

# Slack at the endpoints that the change rewires, before it, on revision E's extracted wires
set registers [list "u_regs.rdata_q\[7\]" "u_regs.rdata_q\[8\]" "u_apb.prdata_q\[0\]"]
set before {}
foreach name $registers {
  set pin [get_pins -of_objects [get_cells [[eco_register $name] getName]] -filter "lib_pin_name == D"]
  lappend before [list $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Spares whose pins a net that is never ripped up covers are skipped, with that net
set blocked {}
set handle [open $::env(ECO4_BLOCKED)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line cell pin net
  dict lappend blocked $cell "$pin:$net"
}
close $handle

# Free spares: gates whose outputs are open, and flops whose D is still on its tie
set free {}
set skipped {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]] || [regexp {_tie(lo|hi)$} [$inst getName]]} {
    continue
  }
  set open 1
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    set open [regexp {^spare_\d+_(low|high)$} [[[$inst findITerm D] getNet] getName]]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
  }
  if {!$open} {
    continue
  }
  if {[dict exists $blocked [$inst getName]]} {
    lappend skipped [list [$inst getName] [dict get $blocked [$inst getName]]]
    continue
  }
  lappend free $inst
}
utl::info ECO 40 "[llength $free] free spare cells, [llength $skipped] skipped under nets never ripped up"

# Centre of a list of instances, the point that a new gate joins
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_inst {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    utl::error ECO 41 "[$net getName] has no driver"
  }
  return [$driver getInst]
}

# Nearest free spare of a cell type to a point
proc take {master point role} {
  set best ""
  set best_distance inf
  foreach inst $::free {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $point]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 42 "no free $master left for $role"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  regexp {^spare_(\d+)_} [$best getName] -> cluster
  lappend ::used [list [$best getName] $master $cluster [format %.1f [eco_microns $best_distance]] $role]
  return $best
}

# A spare input leaves its tie for a logic net, and a pin moves from one net to another; both are listed
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set name [$inst getName]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::changes [list lose [$old getName] $name $pin]
  }
  $iterm connect $net
  lappend ::changes [list gain [$net getName] $name $pin]
}

proc drive {inst pin name} {
  set net [odb::dbNet_create $::block "$::prefix.$name"]
  [$inst findITerm $pin] connect $net
  lappend ::changes [list new [$net getName] [$inst getName] $pin]
  return $net
}

# A found net in its true polarity, or the copy behind a buffer nearest to a point, with room for one more
# load under the fanout limit of 8
proc found {name point} {
  foreach entry $::eco4_nets($name) {
    lassign $entry net_name polarity
    if {$polarity eq "true"} {
      set net [eco_tap [$::block findNet $net_name] $point]
      if {[llength [eco_loads $net]] < 8} {
        return $net
      }
    }
  }
  return ""
}

proc found_net {name point} {
  set net [found $name $point]
  if {$net eq ""} {
    utl::error ECO 43 "no net computes $name"
  }
  return $net
}

# A gate at the centre of what it joins: the drivers of its inputs, the loads of an output net that already
# exists and any other cells given
proc gate2 {master pins nets output name extra {out ""}} {
  set joined $extra
  foreach net $nets {
    if {$net ni $::far && [eco_driver $net] ne "NULL"} {
      lappend joined [driver_inst $net]
    }
  }
  if {$out ne ""} {
    foreach iterm [eco_loads $out] {
      lappend joined [$iterm getInst]
    }
  }
  set gate [take $master [centre_of $joined] $name]
  foreach pin $pins net $nets {
    move $gate $pin $net
  }
  if {$out ne ""} {
    [$gate findITerm $output] connect $out
    lappend ::changes [list new [$out getName] [$gate getName] $output]
    return $out
  }
  return [drive $gate $output $name]
}

# A net whose driver is taken once its loads are placed
proc later {name} {
  return [odb::dbNet_create $::block "$::prefix.$name"]
}

# Nets driven from beyond the lower macro row, whose drivers do not count towards a gate's place
set far {}

# Registers that the change starts from or rewires
set dropping_flop [eco_register u_ingress.dropping]
set pending_flop [eco_register u_regs.pending]
set rdata7_flop [eco_register "u_regs.rdata_q\[7\]"]
set rdata8_flop [eco_register "u_regs.rdata_q\[8\]"]
set prdata_flop [eco_register "u_apb.prdata_q\[0\]"]
set home [centre_of [list $rdata7_flop $rdata8_flop $pending_flop]]

# Drop cause beside ingress: a spare flop copies the dropping state, and a spare buf_4 beside it drives the one
# net that crosses the lower macro row
set cause_flop [take sg13g2_sdfrbp_1 [eco_center $dropping_flop] cause]
move $cause_flop D [eco_pin_net $dropping_flop Q]
set cause_q [eco_pin_net $cause_flop Q]
set cause_buffer [take sg13g2_buf_4 [eco_center $cause_flop] cause_buffer]
move $cause_buffer A $cause_q
set cause [drive $cause_buffer X cause]
lappend far $cause

# The two flags beside the core registers
set early_flop [take sg13g2_sdfrbp_1 $home early_flag]
set late_flop [take sg13g2_sdfrbp_1 $home late_flag]
set early_q [eco_pin_net $early_flop Q]
set late_q [eco_pin_net $late_flop Q]

# The flags' own gates are taken first, so that each flag's logic stays together. The clear of each bit is
# driven later, from the STATUS write decode, once its loads are in place.
set clear7_n [later clear7_n]
set clear8_n [later clear8_n]

# Set terms: the slice dropped in this cycle, with its cause
set dropped [found_net slice_dropped [eco_center $early_flop]]
lappend far $dropped
set cause_n [gate2 sg13g2_inv_2 {A} [list $cause] Y cause_n [list $early_flop]]
set early_set [gate2 sg13g2_and2_1 {A B} [list $dropped $cause_n] X early_set [list $early_flop]]
set late_set [gate2 sg13g2_and2_1 {A B} [list $dropped $cause] X late_set [list $late_flop]]

# Next state: a set wins over the clear of its cycle
set early_hold [gate2 sg13g2_and2_1 {A B} [list $early_q $clear7_n] X early_hold [list $early_flop]]
set early_d [gate2 sg13g2_or2_1 {A B} [list $early_set $early_hold] X early_d [list $early_flop]]
move $early_flop D $early_d
set late_hold [gate2 sg13g2_and2_1 {A B} [list $late_q $clear8_n] X late_hold [list $late_flop]]
set late_d [gate2 sg13g2_or2_1 {A B} [list $late_set $late_hold] X late_d [list $late_flop]]
move $late_flop D $late_d

# STATUS read: bits 7 and 8 join the read data on a STATUS read, where revision E loads 0. Where the decoded
# read has no room for another load, a spare AND makes a copy of it from its two terms.
foreach bit {7 8} flag [list $early_q $late_q] flop [list $rdata7_flop $rdata8_flop] {
  set status_read [found status_read [eco_center $flop]]
  if {$status_read eq ""} {
    set status_read [gate2 sg13g2_and2_1 {A B} [list [found_net status_reg [eco_center $flop]] \
                       [found_net read_command [eco_center $flop]]] X status_read_$bit [list $flop]]
  }
  set term [gate2 sg13g2_and2_1 {A B} [list $status_read $flag] X read_$bit [list $flop]]
  set old [eco_pin_net $flop D]
  set data [gate2 sg13g2_or2_1 {A B} [list $old $term] X rdata_${bit}_d [list $flop]]
  move $flop D $data
}

# STATUS write, taken as a clear of each bit that is written 1
set command [gate2 sg13g2_and2_1 {A B} [list [found_net pending $home] [found_net write $home]] X command {}]
set status_write [gate2 sg13g2_and2_1 {A B} [list $command [found_net status_reg $home]] X status_write {}]
gate2 sg13g2_nand2_1 {A B} [list $status_write [found_net wdata7 $home]] Y clear7_n {} $clear7_n
gate2 sg13g2_nand2_1 {A B} [list $status_write [found_net wdata8 $home]] Y clear8_n {} $clear8_n

# ID bit 0 is set on an ID read in the access's setup cycle, where revision E loads 0
set here [eco_center $prdata_flop]
set id_read [found id_read $here]
if {$id_read eq ""} {
  set id_read [gate2 sg13g2_and2_1 {A B} [list [found_net start $here] [found_net id_hit_read $here]] X id_read \
                 [list $prdata_flop]]
}
set old [eco_pin_net $prdata_flop D]
move $prdata_flop D [gate2 sg13g2_or2_1 {A B} [list $old $id_read] X prdata_0_d [list $prdata_flop]]

# Every pin that moved, the spares taken and skipped, and the slack before the change
set handle [open $::env(ECO4_CHANGES) w]
foreach change $changes {
  puts $handle [join $change " "]
}
close $handle
set handle [open $::env(ECO4_USED) w]
puts $handle "# spare cell, master, cluster, distance in um from the point it joins, role"
foreach entry $used {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $::env(ECO4_SKIPPED) w]
puts $handle "# free spare skipped, its pins under a net that is never ripped up (pin:net)"
foreach entry $skipped {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $::env(ECO4_BEFORE) w]
foreach entry $before {
  puts $handle [join $entry " "]
}
close $handle
utl::info ECO 44 "[llength $used] spare cells used, [llength $changes] pin changes, [llength $free] spares left"

write_def $::env(ECO4_CONNECTED_DEF)
