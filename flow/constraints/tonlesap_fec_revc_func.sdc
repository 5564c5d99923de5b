# Tonlesap-FEC revision C, functional mode at 108 MHz
set sdc_mode      func
set clk_period    9.259
set pclk_period   20.0
set scan_enable   0
set scan_budget   2.0

source [file join [file dirname [info script]] tonlesap_fec_common.sdc]
