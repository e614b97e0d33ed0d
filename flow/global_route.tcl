# Repair with global-route parasitics. The stock step is skipped (SKIP_INCREMENTAL_REPAIR)
# because its hold repair is unbounded and stalls on this block.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
source flow/stage_margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_margins global_route]
repair_timing_helper -setup
set hold_buffer_percent $::env(GLOBAL_ROUTE_HOLD_BUFFER_PERCENT)
source flow/hold_repair.tcl
set ::env(SETUP_SLACK_MARGIN) 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
source flow/global_connect.tcl

# timing with global-route parasitics
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
