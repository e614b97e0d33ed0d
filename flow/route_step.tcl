# One step of detailed routing, saved as its own database with its marker count beside it.
# The first step starts from the global route and runs the router's own passes 0 to
# ROUTE_STEP_PASSES (the end iteration too). A later step continues from the saved wires
# (flow/drt_continue.tcl): an incremental pass finds their markers, then up to ROUTE_STEP_REPAIRS
# repair passes route again only the nets at or near a marker. An antenna step repairs antennas and
# routes the repaired nets in the same way, saved on its own so that a stop in it keeps the wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_STEP_FROM) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set out_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
set step $::env(ROUTE_STEP)
set passes $::env(ROUTE_STEP_PASSES)
set repairs $::env(ROUTE_STEP_REPAIRS)

source flow/drt_continue.tcl

# nets whose pins the router found without an access point in an earlier try of this step
drt_destroy_pins $::env(ROUTE_STEP_DESTROY)

if {$::env(ROUTE_STEP_ANTENNA)} {
  # antenna step: diodes where the routed wires break the antenna rule, their nets routed again
  set markers $::env(ROUTE_STEP_MARKERS)
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set repair_antennas_iters 0
    while {$repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
      set markers [drt_continue 0 $repairs $out_args]
      incr repair_antennas_iters
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
} elseif {$step == 1} {
  log_cmd detailed_route {*}$out_args -droute_end_iter $passes
  set markers [detailed_route_num_drvs]
} else {
  set markers [drt_continue [expr {($step - 2) * $repairs}] $repairs $out_args]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_STEP_TO)
set out [open $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_STEP_TO)].markers w]
puts $out "$markers[expr {$::env(ROUTE_STEP_ANTENNA) ? { antenna} : {}}]"
close $out
