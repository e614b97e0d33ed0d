# One step of detailed routing: continues from the previous step's database (or the global route's) for
# ROUTE_STEP_PASSES passes and saves its own, with its marker count beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_STEP_FROM) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_STEP_PASSES) -verbose 1]
log_cmd detailed_route {*}$route_args
set markers [detailed_route_num_drvs]

# the last step repairs antennas as the flow's own stage does
if {$markers == 0 || $::env(ROUTE_STEP_LAST)} {
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set repair_antennas_iters 1
    if {[repair_antennas]} {
      detailed_route {*}$route_args
    }
    while {[check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr repair_antennas_iters
    }
    set markers [detailed_route_num_drvs]
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_STEP_TO)
set out [open $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_STEP_TO)].markers w]
puts $out $markers
close $out
