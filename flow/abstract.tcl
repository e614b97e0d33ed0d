# Timing view of the routed block at the one corner in CORNERS, and its abstract
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Latest and earliest arrival at a few outputs, to set beside the view's arcs. They come first:
# without a timing update ahead of it, write_timing_model gave arcs 12 ps earlier on one port.
foreach port $::env(VIEW_PORTS) {
  report_checks -path_delay max -to [get_ports $port] -fields {slew cap} -digits 1
  report_checks -path_delay min -to [get_ports $port] -fields {slew cap} -digits 1
}

# The view carries no source latency; the top's tree accounts for the block's own.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
}
