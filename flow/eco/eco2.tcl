# ECO 2 on the routed eco1 database (or on base): the sticky inactivation-overflow bit, STATUS bit 6.
# One flop and a few gates go in beside the core registers' status read and command result logic; the solver's
# result registers are read as they are. Every cell of the start database stays where it is.
source [file join [file dirname [info script]] eco_common.tcl]
eco_read

set block [eco_block]
set prefix u_regs.eco2
set ::eco_new_cells {}
set changed_nets {}
set start_positions [eco_positions]

proc q {name} {
  return [eco_pin_net [eco_register $name] Q]
}

# Registers that the change reads or rewires
set result_flop [eco_register u_regs.rdata_q\[6\]]
set error_flop [eco_register u_regs.error_q]
set pending_flop [eco_register u_regs.pending]
set here [eco_center $result_flop]
proc tap {name} {
  return [eco_tap [q $name] $::here]
}

remove_fillers
global_route -start_incremental

# Status flop
set flop [eco_cell [eco_reference_register u_regs.inactive_overflow] sg13g2_sdfrbpq_1 $here \
            [list RESET_B [eco_tap [eco_pin_net $result_flop RESET_B] $here]]]
[$flop findITerm Q] connect [odb::dbNet_create $block "${prefix}_inactive_overflow"]
set overflow [eco_pin_net $flop Q]
lappend changed_nets $overflow [eco_pin_net $flop RESET_B]

# STATUS command in its decision cycle: register index 2, a write or a read
set reg_one [eco_output [eco_add status_reg1_n sg13g2_inv_1 $here [list A [tap u_cdc.c_reg\[1\]] Y ${prefix}_status_reg1_n_y]]]
set is_status [eco_output [eco_add is_status sg13g2_nor4_1 $here [list A [tap u_cdc.c_reg\[3\]] B [tap u_cdc.c_reg\[2\]] \
                                                      C $reg_one D [tap u_cdc.c_reg\[0\]] Y ${prefix}_is_status_y]]]
set reading [eco_output [eco_add reading sg13g2_inv_1 $here [list A [tap u_cdc.c_write] Y ${prefix}_reading_y]]]
set status_write [eco_output [eco_add status_write sg13g2_and3_1 $here [list A [eco_tap [eco_pin_net $pending_flop Q] $here] \
                                                             B [tap u_cdc.c_write] C $is_status X ${prefix}_status_write_y]]]
set status_read [eco_output [eco_add status_read sg13g2_and3_1 $here [list A [eco_tap [eco_pin_net $pending_flop Q] $here] \
                                                           B $reading C $is_status X ${prefix}_status_read_y]]]

# Set by a solve that ends with result 1 and all 64 columns inactivated; cleared by writing 1 to bit 6; the set
# wins
set result_one [eco_output [eco_add result_one sg13g2_nor2b_1 $here [list A [tap u_solver.solve_result\[1\]] \
                                                       B_N [tap u_solver.solve_result\[0\]] Y ${prefix}_result_one_y]]]
set low_zero [eco_output [eco_add low_zero sg13g2_nor3_1 $here [list A [tap u_solver.solve_inactive\[0\]] \
                                                   B [tap u_solver.solve_inactive\[1\]] C [tap u_solver.solve_inactive\[2\]] \
                                                   Y ${prefix}_low_zero_y]]]
set mid_zero [eco_output [eco_add mid_zero sg13g2_nor3_1 $here [list A [tap u_solver.solve_inactive\[3\]] \
                                                   B [tap u_solver.solve_inactive\[4\]] C [tap u_solver.solve_inactive\[5\]] \
                                                   Y ${prefix}_mid_zero_y]]]
set all_inactive [eco_output [eco_add all_inactive sg13g2_and4_1 $here [list A [tap u_solver.solve_inactive\[6\]] B $low_zero \
                                                           C $mid_zero D $result_one X ${prefix}_all_inactive_y]]]
set set_bit [eco_output [eco_add set sg13g2_and2_1 $here [list A [tap u_solver.solve_done] B $all_inactive X ${prefix}_set_y]]]
set keep [eco_output [eco_add keep sg13g2_nand2_1 $here [list A $status_write B [tap u_cdc.c_wdata\[6\]] Y ${prefix}_keep_y]]]
set next [eco_add next sg13g2_a21o_1 $here [list A1 $overflow A2 $keep B1 $set_bit X ${prefix}_next_y]]
[$flop findITerm D] connect [eco_output $next]

# Read data bit 6 takes the flag on a STATUS read
set old_result [eco_pin_net $result_flop D]
[$result_flop findITerm D] disconnect
lappend changed_nets $old_result
set gate [eco_add result6 sg13g2_a21o_1 $here [list A1 $status_read A2 $overflow B1 $old_result X ${prefix}_result6_y]]
[$result_flop findITerm D] connect [eco_output $gate]

# A STATUS write is now accepted, so it no longer returns an error
set old_error [eco_pin_net $error_flop D]
[$error_flop findITerm D] disconnect
lappend changed_nets $old_error
set gate [eco_add error sg13g2_nor2b_1 [eco_center $error_flop] [list A $status_write B_N $old_error Y ${prefix}_error_y]]
[$error_flop findITerm D] connect [eco_output $gate]

# Clock and scan: the nearest ungated clk leaf with room, the nearest of chains 0 to 6
set leaf [eco_clock_leaf clk [eco_center $flop]]
[$flop findITerm CLK] connect $leaf
lappend changed_nets $leaf
utl::info ECO 30 "[$flop getName] clocked by [$leaf getName]"
eco_scan_insert $flop
lappend changed_nets [eco_pin_net $flop SCD] [eco_pin_net $flop SCE]
global_connect

# New cells beside their logic, nothing else moves; the changed nets repaired, the repair's buffers legalized
eco_legalize $start_positions
eco_repair $changed_nets
eco_legalize $start_positions
set changed_nets [eco_changed_nets $start_positions $changed_nets]
utl::info ECO 31 "[llength [eco_added $start_positions]] cells added, [eco_moved $start_positions] cells of the\
  start database moved"

eco_route $changed_nets
utl::info ECO 32 "after routing: [eco_moved $start_positions] cells of the start database moved"
write_db $::env(ECO_RESULT_ODB)
