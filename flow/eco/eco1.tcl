# ECO 1 on the routed base: the passed-over limit of the issue window's oldest entry.
# The ready net of every younger entry gets one masking gate, and the counter, its limit decode and the
# oldest entry's bank set are added beside them. Every cell of the start database stays where it is.
source [file join [file dirname [info script]] eco_common.tcl]
eco_read
source $::env(ECO_POINTS)

set block [eco_block]
set depth 15
set prefix u_replay.u_issue.eco1
set ::eco_new_cells {}
set changed_nets {}
set start_positions [eco_positions]

# Window registers by their RTL names, as the patch-point search mapped them to the netlist's
proc issue_register {name} {
  set inst [[eco_block] findInst [string map {[ \\[ ] \\]} $::eco_registers($name)]]
  if {$inst eq "NULL"} {
    utl::error ECO 26 "no instance $::eco_registers($name) for $name"
  }
  return $inst
}

proc issue_q {name} {
  return [eco_pin_net [issue_register $name] Q]
}

# Root of each patch point: the candidate that no buffer or inverter of another candidate drives
proc root_of {key} {
  set block [eco_block]
  set names {}
  foreach point $::eco_points($key) {
    lappend names [lindex $point 0]
  }
  set roots {}
  foreach point $::eco_points($key) {
    lassign $point name polarity
    set net [$block findNet $name]
    set driver [eco_driver $net]
    set fed 0
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [lsearch -exact $names [$input getName]] >= 0} {
          set fed 1
        }
      }
    }
    if {!$fed} {
      lappend roots [list $net $polarity]
    }
  }
  if {[llength $roots] != 1} {
    utl::error ECO 20 "$key: [llength $roots] root nets"
  }
  return [lindex $roots 0]
}

# Timing before the change, through the ready nets
set ready_nets {}
for {set k 1} {$k < $depth} {incr k} {
  lappend ready_nets [get_nets [[lindex [root_of ready_$k] 0] getName]]
}
report_checks -through $ready_nets -path_delay max -corner slow -format end -group_path_count 5
set before [get_property [lindex [find_timing_paths -through $ready_nets -path_delay max -corner slow] 0] slack]
utl::info ECO 21 "worst setup slack through the ready nets before the change: $before ns"

remove_fillers
global_route -start_incremental

# Counter flops, next to the oldest entry's valid flop
set valid0 [issue_register valid_q\[0\]]
set here [eco_center $valid0]
set counter {}
for {set bit 0} {$bit < 3} {incr bit} {
  set flop [eco_cell [eco_reference_register "u_replay.u_issue.oldest_passed\[$bit\]"] sg13g2_sdfrbpq_1 $here \
              [list RESET_B [eco_tap [eco_pin_net $valid0 RESET_B] $here]]]
  lappend counter $flop
  [$flop findITerm Q] connect [odb::dbNet_create $block "${prefix}_oldest_passed_$bit"]
  lappend changed_nets [eco_pin_net $flop Q] [eco_pin_net $flop RESET_B]
}
lassign [lmap flop $counter {eco_pin_net $flop Q}] c0 c1 c2

# The limit flag and the oldest entry's banks reach every younger entry, so each half of the window gets its
# own copy, placed among the entries that it serves
foreach half {low high} first {1 8} last {7 14} {
  set x 0
  set y 0
  for {set k $first} {$k <= $last} {incr k} {
    lassign [eco_center [[eco_driver [lindex [root_of ready_$k] 0]] getInst]] px py
    incr x $px
    incr y $py
  }
  set middle($half) [list [expr {$x / ($last - $first + 1)}] [expr {$y / ($last - $first + 1)}]]
}

# Limit decode
set nc2 [eco_add limit_nc2 sg13g2_inv_1 $here [list A $c2 Y ${prefix}_limit_nc2_y]]
foreach half {low high} {
  set limit($half) [eco_output [eco_add limit_$half sg13g2_nor3_1 $middle($half) \
                           [list A [eco_output $nc2] B $c1 C $c0 Y ${prefix}_limit_${half}_y]]]
}

# Oldest entry's bank set: the banks it reads, and its destination bank
set d0 [issue_q dst_q\[0\]\[0\]]
set d1 [issue_q dst_q\[0\]\[1\]]
set here [eco_center [issue_register need1_q\[0\]\[0\]]]
set nd0 [eco_output [eco_add oldest_nd0 sg13g2_inv_1 $here [list A [eco_tap $d0 $here] Y ${prefix}_oldest_nd0_y]]]
set nd1 [eco_output [eco_add oldest_nd1 sg13g2_inv_1 $here [list A [eco_tap $d1 $here] Y ${prefix}_oldest_nd1_y]]]
set decode(0) [eco_output [eco_add oldest_dec0 sg13g2_nor2_1 $here [list A [eco_tap $d1 $here] B [eco_tap $d0 $here] Y ${prefix}_oldest_dec0_y]]]
set decode(1) [eco_output [eco_add oldest_dec1 sg13g2_nor2_1 $here [list A [eco_tap $d1 $here] B $nd0 Y ${prefix}_oldest_dec1_y]]]
set decode(2) [eco_output [eco_add oldest_dec2 sg13g2_nor2_1 $here [list A $nd1 B [eco_tap $d0 $here] Y ${prefix}_oldest_dec2_y]]]
set decode(3) [eco_output [eco_add oldest_dec3 sg13g2_and2_1 $here [list A [eco_tap $d1 $here] B [eco_tap $d0 $here] X ${prefix}_oldest_dec3_y]]]
foreach half {low high} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set need [eco_tap [issue_q need1_q\[0\]\[$bank\]] $here]
    set not_bank($half,$bank) [eco_output [eco_add oldest_nbank_${half}_$bank sg13g2_nor2_1 $middle($half) \
                                      [list A $need B $decode($bank) Y ${prefix}_oldest_nbank_${half}_${bank}_y]]]
    set bank_of($half,$bank) [eco_output [eco_add oldest_bank_${half}_$bank sg13g2_inv_1 $middle($half) \
                                     [list A $not_bank($half,$bank) Y ${prefix}_oldest_bank_${half}_${bank}_y]]]
  }
}

# Mask of each younger entry, at its ready net: blocked while the counter is at the limit and the entry reads
# or writes one of the oldest entry's banks
for {set k 1} {$k < $depth} {incr k} {
  lassign [root_of ready_$k] ready polarity
  set here [eco_center [[eco_driver $ready] getInst]]
  set half [expr {$k <= 7 ? "low" : "high"}]
  set need {}
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend need [eco_tap [issue_q need1_q\[$k\]\[$bank\]] $here]
  }
  set t1 [eco_add e${k}_reads_low sg13g2_a22oi_1 $here [list A1 [lindex $need 0] A2 $bank_of($half,0) \
            B1 [lindex $need 1] B2 $bank_of($half,1) Y ${prefix}_e${k}_reads_low_y]]
  set t2 [eco_add e${k}_reads_high sg13g2_a22oi_1 $here [list A1 [lindex $need 2] A2 $bank_of($half,2) \
            B1 [lindex $need 3] B2 $bank_of($half,3) Y ${prefix}_e${k}_reads_high_y]]
  set nm [eco_add e${k}_writes sg13g2_mux4_1 $here [list A0 $not_bank($half,0) A1 $not_bank($half,1) \
            A2 $not_bank($half,2) A3 $not_bank($half,3) S0 [eco_tap [issue_q dst_q\[$k\]\[0\]] $here] \
            S1 [eco_tap [issue_q dst_q\[$k\]\[1\]] $here] X ${prefix}_e${k}_writes_n_y]]
  set conflict [eco_add e${k}_conflict sg13g2_nand3_1 $here [list A [eco_output $t1] B [eco_output $t2] C [eco_output $nm] \
                  Y ${prefix}_e${k}_conflict_y]]
  set free [eco_add e${k}_free sg13g2_nand2_1 $here [list A $limit($half) B [eco_output $conflict] Y ${prefix}_e${k}_free_y]]
  set masked [odb::dbNet_create $block "${prefix}_ready_$k"]
  eco_move_loads $ready $masked
  if {$polarity eq "true"} {
    eco_add e${k}_ready sg13g2_and2_1 $here [list A $ready B [eco_output $free] X $masked]
  } else {
    eco_add e${k}_ready sg13g2_nand2b_1 $here [list A_N $ready B [eco_output $free] Y $masked]
  }
  lappend changed_nets $ready
}

# Counter next state: clear when the oldest entry issues, count while it is passed over, saturate at the limit.
# The oldest entry's select and the issue flag come late in the cycle, so each enters through the last gate.
# Synthesis built the select in several places; a root copy, one that no buffer or inverter of another copy
# drives, is taken, the nearest with room for a load.
set here [eco_center $valid0]
set best_distance inf
set copies {}
foreach point $::eco_points(oldest_issue) {
  lappend copies [lindex $point 0]
}
foreach point $::eco_points(oldest_issue) {
  set net [$block findNet [lindex $point 0]]
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [llength [eco_loads $net]] >= 8} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
      && [lsearch -exact $copies [[[$inst findITerm A] getNet] getName]] >= 0} {
    continue
  }
  set distance [eco_distance [eco_center [$driver getInst]] $here]
  if {$distance < $best_distance} {
    set oldest $net
    set polarity [lindex $point 1]
    set best_distance $distance
  }
}
utl::info ECO 25 "oldest entry's select taken from [$oldest getName] ($polarity)"
set any_issue [eco_tap [eco_pin_net [issue_register iss_valid\[0\]] D] $here]
set below [eco_output [eco_add below_limit sg13g2_inv_1 $here [list A $limit(low) Y ${prefix}_below_limit_y]]]
set may_count [eco_output [eco_add may_count sg13g2_and2_1 $here [list A [eco_tap [eco_pin_net $valid0 Q] $here] B $below \
                                                     X ${prefix}_may_count_y]]]
set plus(0) [eco_output [eco_add plus0 sg13g2_inv_1 $here [list A $c0 Y ${prefix}_plus0_y]]]
set plus(1) [eco_output [eco_add plus1 sg13g2_xor2_1 $here [list A $c1 B $c0 X ${prefix}_plus1_y]]]
set carry [eco_output [eco_add carry1 sg13g2_and2_1 $here [list A $c1 B $c0 X ${prefix}_carry1_y]]]
set plus(2) [eco_output [eco_add plus2 sg13g2_xor2_1 $here [list A $c2 B $carry X ${prefix}_plus2_y]]]
foreach bit {0 1 2} current [list $c0 $c1 $c2] {
  set counted [eco_output [eco_add counted$bit sg13g2_mux2_1 $here [list A0 $current A1 $plus($bit) S $may_count \
                                                          X ${prefix}_counted${bit}_y]]]
  set step [eco_output [eco_add step$bit sg13g2_mux2_1 $here [list A0 $current A1 $counted S $any_issue X ${prefix}_step${bit}_y]]]
  if {$polarity eq "true"} {
    set next [eco_add next$bit sg13g2_nor2b_1 $here [list A $oldest B_N $step Y ${prefix}_next${bit}_y]]
  } else {
    set next [eco_add next$bit sg13g2_and2_1 $here [list A $oldest B $step X ${prefix}_next${bit}_y]]
  }
  [[lindex $counter $bit] findITerm D] connect [eco_output $next]
}

# Clock and scan of the counter: the nearest engine-clock leaf with room, the nearest of chains 0 to 6
set engine [eco_leaf_suffix [eco_gated_root u_replay.u_cg_engine]]
foreach flop $counter {
  set leaf [eco_clock_leaf $engine [eco_center $flop]]
  [$flop findITerm CLK] connect $leaf
  lappend changed_nets $leaf
  utl::info ECO 22 "[$flop getName] clocked by [$leaf getName]"
  lassign [eco_scan_insert $flop] chain position length
  lappend changed_nets [eco_pin_net $flop SCD] [eco_pin_net $flop SCE]
}
global_connect

# New cells beside their logic, nothing else moves; then the changed nets are repaired and the repair's
# buffers legalized the same way
eco_legalize $start_positions
eco_repair $changed_nets
eco_legalize $start_positions
set moved [eco_moved $start_positions]
set changed_nets [eco_changed_nets $start_positions $changed_nets]
utl::info ECO 23 "[llength [eco_added $start_positions]] cells added, $moved cells of the start database moved"

eco_route $changed_nets
set moved [eco_moved $start_positions]
utl::info ECO 24 "after routing: $moved cells of the start database moved"
write_db $::env(ECO_RESULT_ODB)
