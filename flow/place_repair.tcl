# Setup repair after placement, to the placement margin, with ideal clocks
source flow/stage_margins.tcl
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_margins place]
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
report_worst_slack -max -digits 1
report_tns -digits 1

source flow/global_connect.tcl
