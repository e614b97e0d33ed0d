# Insertion delay and skew of each clock tree at each corner, against a limit per clock
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(SKEW_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr {[env_var_exists_and_non_empty ADDITIONAL_LEFS] ? $::env(ADDITIONAL_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source [expr {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set_propagated_clock [all_clocks]

# The spread of the tree itself is wanted, without the derates of the constraints.
unset_timing_derate
if {[env_var_exists_and_non_empty SKEW_SPEF]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SKEW_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# limits in ps, such as clk_core:125 clk_reg:125
set failures 0
foreach entry $::env(SKEW_LIMITS) {
  lassign [split $entry :] clock limit
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 1
    set report [sta::redirect_string_end]

    # Every sink of both trees takes the rising edge, so only that part of the report counts.
    if {![regexp {rise -> rise\n(.*?)(fall -> fall|$)} $report -> rise]
        || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $rise -> earliest latest]
        || ![regexp -line {^\s*(-?[\d.]+) skew$} $rise -> skew]} {
      error "clock_skew: cannot read the latency report of $clock at $corner:\n$report"
    }
    puts [format "clock_skew: %s at %s: insertion delay %.1f to %.1f ps, skew %.1f ps (limit %g)" $clock $corner $earliest $latest $skew $limit]
    if {$skew > $limit} {
      puts "clock_skew: FAIL, $clock at $corner: skew $skew ps over the $limit ps limit"
      incr failures
    }
  }
}
if {$failures} {
  exit 1
}
puts "clock_skew: pass"
