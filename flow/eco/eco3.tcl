# ECO 3 on revision D's routed database, on its spare cells: a write to DROP_COUNT clears the count, and a slice
# dropped in the cycle of the clear is counted; ID bit 0 reads 1. Only connections change here. No cell is added,
# removed, moved or resized, and every wire stays in the database as it was. The pins that leave or join a net are
# listed for the wiring steps that follow, which cut and add wire on the lower metal layers alone.
source [file join [file dirname [info script]] eco_common.tcl]
eco_read
source $::env(ECO3_POINTS)

set block [eco_block]
set prefix eco3
set changes {}

# Slack at the endpoints that the change rewires, before it, on revision D's extracted wires
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend registers "u_regs.drop_count\[$bit\]"
}
lappend registers u_regs.error_q "u_apb.prdata_q\[0\]"
set before {}
foreach name $registers {
  set pin [get_pins -of_objects [get_cells [[eco_register $name] getName]] -filter "lib_pin_name == D"]
  lappend before [list $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Free spares: gates and flops of the clusters whose outputs are open. A spare whose input lies under another
# net's wire, where the router found no way in, is left out by name (ECO3_AVOID).
set avoid [expr {[info exists ::env(ECO3_AVOID)] ? $::env(ECO3_AVOID) : {}}]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || [$inst getName] in $avoid} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    lappend free $inst
  }
}
utl::info ECO 30 "[llength $free] free spare cells"

# Nearest free spare of a cell type to a point
proc take {master point} {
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
    utl::error ECO 31 "no free $master left"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  lappend ::used [list [$best getName] $master [format %.1f [eco_microns $best_distance]] \
                    [format %.1f [eco_microns [lindex $point 0]]] [format %.1f [eco_microns [lindex $point 1]]]]
  return $best
}

# A given free spare, recorded like one that take finds
proc take_named {name point} {
  set inst [$::block findInst $name]
  set ::free [lsearch -all -inline -not -exact $::free $inst]
  lappend ::used [list $name [[$inst getMaster] getName] \
                    [format %.1f [eco_microns [eco_distance [eco_center $inst] $point]]] \
                    [format %.1f [eco_microns [lindex $point 0]]] [format %.1f [eco_microns [lindex $point 1]]]]
  return $inst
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

# A found net in its true polarity, or the copy behind a buffer nearest to a point
proc found {name point} {
  foreach entry $::eco3_nets($name) {
    lassign $entry net_name polarity
    if {$polarity eq "true"} {
      return [eco_tap [$::block findNet $net_name] $point]
    }
  }
  return ""
}

# A found net, or else a spare AND of two found nets that make it
proc found_or_and {name first second point} {
  set net [found $name $point]
  if {$net eq ""} {
    set inputs [list [found $first $point] [found $second $point]]
    if {"" in $inputs} {
      utl::error ECO 32 "no net computes $name, nor both of $first and $second"
    }
    set gate [take sg13g2_and2_1 $point]
    move $gate A [lindex $inputs 0]
    move $gate B [lindex $inputs 1]
    set net [drive $gate X $name]
  }
  return $net
}

proc register_of {name} {
  return [eco_register $name]
}

set used {}
set pending_flop [eco_register u_regs.pending]
set decode_point [eco_center $pending_flop]

# Clear decision: the pending command is a write to register 4
set command [found_or_and command pending write $decode_point]
set drop_reg [found_or_and drop_reg reg_high reg_low $decode_point]
set gate [take sg13g2_nand2_1 $decode_point]
move $gate A $command
move $gate B $drop_reg
set clear_gate_n [drive $gate Y clear_gate_n]

# One buffer drives the 17 gates of the clear
set buffer [take sg13g2_buf_4 [eco_center $gate]]
move $buffer A $clear_gate_n
set clear_n [drive $buffer X clear_n]

# Count bit 0 takes the drop of the clear's cycle
set flop [register_of u_regs.drop_count\[0\]]
set here [eco_center $flop]
set old [eco_pin_net $flop D]
set dropped [eco_tap [eco_pin_net [eco_register u_ingress.slice_dropped] Q] $here]
set mux [take sg13g2_mux2_1 $here]
move $mux A0 $dropped
move $mux A1 $old
move $mux S $clear_n
move $flop D [drive $mux X drop_count_0_d]

# Every other count bit and the command error are forced low by the clear: an AND gate where a cluster has one,
# else a mux with its low input kept on the tie, else a NAND and an inverter
proc clear_gate {name flop} {
  set here [eco_center $flop]
  set old [eco_pin_net $flop D]
  set options {}
  foreach master {sg13g2_and2_1 sg13g2_mux2_1 sg13g2_nand2_1} penalty {0 0 40} {
    foreach inst $::free {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }

      # A NAND counts only where its own cluster still has a free inverter for it
      regexp {^(spare_\d+)_} [$inst getName] -> cluster
      if {$master eq "sg13g2_nand2_1"
          && ![llength [lsearch -all -glob [lmap spare $::free {$spare getName}] "${cluster}_inv_2_*"]]} {
        continue
      }
      lappend options [list [expr {[eco_microns [eco_distance [eco_center $inst] $here]] + $penalty}] $master \
                         [$inst getName]]
    }
  }
  if {![llength $options]} {
    utl::error ECO 34 "no spare gate left for $name"
  }
  lassign [lindex [lsort -real -index 0 $options] 0] distance master spare_name
  set gate [take_named $spare_name $here]
  switch $master {
    sg13g2_and2_1 {
      move $gate A $old
      move $gate B $::clear_n
      set out [drive $gate X ${name}_d]
    }
    sg13g2_mux2_1 {
      move $gate A1 $old
      move $gate S $::clear_n
      set out [drive $gate X ${name}_d]
    }
    sg13g2_nand2_1 {
      move $gate A $old
      move $gate B $::clear_n
      regexp {^(spare_\d+)_} [$gate getName] -> cluster
      set inverter [take_named [lindex [lsearch -all -inline -glob [lmap spare $::free {$spare getName}] \
                                          "${cluster}_inv_2_*"] 0] [eco_center $gate]]
      move $inverter A [drive $gate Y ${name}_d_n]
      set out [drive $inverter Y ${name}_d]
    }
  }
  move $flop D $out
}

for {set bit 1} {$bit < 16} {incr bit} {
  clear_gate drop_count_$bit [register_of u_regs.drop_count\[$bit\]]
}
clear_gate error [register_of u_regs.error_q]

# The clear's 17 gates are split by place into groups of at most 8, each behind a buffer of its own that the
# NAND drives, since the sign-off holds every pin to a fanout of 8
set loads {}
foreach iterm [eco_loads $clear_n] {
  lappend loads [list [lindex [eco_center [$iterm getInst]] 0] [$iterm getInst] [[$iterm getMTerm] getName]]
}
set loads [lsort -integer -index 0 $loads]
set groups [expr {int(ceil([llength $loads] / 8.0))}]
set size [expr {int(ceil([llength $loads] / double($groups)))}]
set centres {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set x 0
  set y 0
  foreach member $members {
    lassign [eco_center [lindex $member 1]] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  lappend centres [list [eco_distance [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] \
                           [eco_center $buffer]] $group [expr {$x / [llength $members]}] \
                     [expr {$y / [llength $members]}]]
}

# The first buffer keeps the group nearest to it, each other group takes the free buffer nearest to its gates
foreach entry [lrange [lsort -integer -index 0 $centres] 1 end] {
  lassign $entry distance group x y
  set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set extra [take sg13g2_buf_4 [list $x $y]]
  move $extra A $clear_gate_n
  set net [drive $extra X clear_n_$group]
  foreach member $members {
    move [lindex $member 1] [lindex $member 2] $net
  }
}

# ID bit 0 is set on an ID read in the access's setup cycle, where revision D loads 0
set flop [register_of u_apb.prdata_q\[0\]]
set here [eco_center $flop]
set id_read [found_or_and id_read start id_hit_read $here]
set old [eco_pin_net $flop D]
set gate [take sg13g2_or2_1 $here]
move $gate A $old
move $gate B $id_read
move $flop D [drive $gate X prdata_0_d]

# Every pin that moved, the spares taken and the slack before the change
set handle [open $::env(ECO3_CHANGES) w]
foreach change $changes {
  puts $handle [join $change " "]
}
close $handle
set handle [open $::env(ECO3_USED) w]
puts $handle "# spare cell, master, distance in um from the point it joins, that point in um"
foreach entry $used {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $::env(ECO3_BEFORE) w]
foreach entry $before {
  puts $handle [join $entry " "]
}
close $handle
utl::info ECO 35 "[llength $used] spare cells used, [llength $changes] pin changes, [llength $free] spares left"

write_def $::env(ECO3_CONNECTED_DEF)
