# Detailed routing of the timing ECO, from the repaired database that flow/eco.tcl saved, then fill.
source $::env(SCRIPTS_DIR)/load.tcl
set swaps_path $::env(RESULTS_DIR)/eco_repaired.swaps
if {[file exists $swaps_path]} {
  # threshold-voltage swaps alone: made on the routed database, whose wires they keep
  load_design 6_0_eco.odb eco_repaired.sdc
  set block [ord::get_db_block]
  set swaps_file [open $swaps_path]
  foreach line [split [string trim [read $swaps_file]] "\n"] {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $swaps_file
  set touched ""
} else {
  load_design eco_repaired.odb eco_repaired.sdc
  set nets_file [open $::env(RESULTS_DIR)/eco_repaired.nets]
  set touched [string trim [read $nets_file]]
  close $nets_file
}

source flow/drt_continue.tcl
drt_destroy_pins $::env(ECO_ROUTE_DESTROY)

# With no net to route again, detailed routing is skipped: the routed wires stand as they are.
# Otherwise the router continues from the routed wires: it routes the nets without wires and
# repairs only around markers, where a new detailed_route would start its first passes again over
# the whole die.
if {$touched ne "" || [file exists $::env(ECO_ROUTE_DESTROY)]} {
  set markers [drt_continue 0 $::env(DETAILED_ROUTE_END_ITERATION) \
    [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]]
  puts "eco: $markers router markers left"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# A signal net left without wires is an open, so it stops the ECO before fill.
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open_nets [$net getName]
}
if {$open_nets ne ""} {
  error "eco: [llength $open_nets] signal nets without wires, such as [lrange $open_nets 0 4]"
}
puts "eco: every signal net wired"

filler_placement $::env(FILL_CELLS)
check_placement
source flow/global_connect.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
