# Tonlesap-FEC, scan shift mode at 20 MHz on both clock ports
set sdc_mode      shift
set clk_period    50.0
set pclk_period   50.0
set scan_enable   1
set scan_budget   10.0

source [file join [file dirname [info script]] tonlesap_fec_common.sdc]
