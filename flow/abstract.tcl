# Timing view and abstract of the routed block, for the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view carries no source latency; the top's tree accounts for the block's own.
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
