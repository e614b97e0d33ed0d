# Constraints of one mode resolved on the routed block, so that the top can read them without the sign-off SDC procedures
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(MODE).sdc

if {$::env(MODE) eq "shift"} {
  source flow/scan_chain_list.tcl
}
