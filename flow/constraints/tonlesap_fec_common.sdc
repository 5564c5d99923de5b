# Tonlesap-FEC constraints shared by the modes; the mode file sets the periods and scan_en

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode select
# scan_en is 0 in func and 1 in shift. It selects the scan input of every scanned flop and opens the clock gates.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
# Timing views are written with TIMING_VIEWS set, because a view would count the driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Ingress from the packet buffer
set ingress_in [get_ports s_axis_* -filter "direction == input"]
set ingress_out [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 4.0 $ingress_in
set_input_delay {*}$core_edge -min 0.0 $ingress_in
set_output_delay {*}$core_edge -max 4.0 $ingress_out
set_output_delay {*}$core_edge -min 0.0 $ingress_out

# Egress to the packetizer
set egress_in [get_ports m_axis_* -filter "direction == input"]
set egress_out [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 4.4 $egress_in
set_input_delay {*}$core_edge -min 0.0 $egress_in
set_output_delay {*}$core_edge -max 4.4 $egress_out
set_output_delay {*}$core_edge -min 0.0 $egress_out

# APB
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_edge -max 8.0 $apb_in
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set_output_delay {*}$apb_edge -max 8.0 $apb_out
set_output_delay {*}$apb_edge -min 0.0 $apb_out

# Scan chains 0 to 6 on clk, chain 7 on pclk
# The chains are stitched after placement, so before that scan_out is constant and scan_in drives nothing.
# Both keep a budget in func too, so that the stitched chain ends are never unconstrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]

# Resets
# rst_n and presetn are asynchronous and reach only the reset synchronizers, which take them in both domains.
# Each is bounded by the core period for a clean release in either domain, and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Commands and status cross by a toggle request through two-flop synchronizers, and their data is held
# until the acknowledge returns. The delay is bounded by the faster period and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
