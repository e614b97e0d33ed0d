# CI: the scan chains stitched by the flow's own stitch script (flow/scan_chains.tcl, which the
# flow runs after global placement) on the flow's skip-IO global placement with its pins placed
# (3_2_place_iop). CI's checks of the stitched netlist then run without the timing- and
# routability-driven global placement, which took 907 s of CI's 2,096 s (run ci-2). The chains and
# their report go to CI's own folder; the database keeps the synthesized buffers and has no port
# buffers, which the flow's global placement removes and adds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc
set ::env(RESULTS_DIR) $::env(CI_DIR)
source flow/scan_chains.tcl
write_db $::env(CI_DIR)/ci_place.odb
