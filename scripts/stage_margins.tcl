# Post-global-route setup slack of the worst endpoints, less the stage margin, against extracted slack
set count [expr {[info exists ::env(MARGIN_ENDPOINTS)] ? $::env(MARGIN_ENDPOINTS) : 1000}]
set window_ps 30
set least_share 0.90
set table $::env(MARGIN_TABLE)
source [expr {[info exists ::env(MARGINS_FILE)] ? $::env(MARGINS_FILE) : "flow/stage_margins.tcl"}]
set margin [dict get $stage_margins global_route]

# slack of the same endpoints with global-route parasitics, then with the extraction
if {[info exists ::env(MARGIN_ODB)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(MARGIN_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(MARGIN_SDC)
  source [expr {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
  set_propagated_clock [all_clocks]
  if {![grt::have_routes]} {
    error "stage_margins: $::env(MARGIN_ODB) holds no global routes"
  }

  estimate_parasitics -global_routing
  set worst {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$count - 1}]]

  # one read for each corner: a single read_spef leaves the other corner on its estimate
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MARGIN_SPEF)
  }
  set pins [lmap row $worst {lindex $row 0}]
  foreach end [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1] {
    set extracted([get_full_name [$end pin]]) [sta::time_sta_ui [$end slack]]
  }

  set handle [open $table w]
  puts $handle "# endpoint global_route_slack_ps extracted_slack_ps"
  foreach row $worst {
    set name [get_full_name [lindex $row 0]]
    if {![info exists extracted($name)]} {
      error "stage_margins: no extracted path ends at $name"
    }
    puts $handle [format "%s %.1f %.1f" $name [lindex $row 1] $extracted($name)]
  }
  close $handle
}

# share within the window
set offsets {}
set handle [open $table]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    error "stage_margins: cannot read '$line' in $table"
  }
  lappend offsets [expr {[lindex $fields 1] - $margin - [lindex $fields 2]}]
}
close $handle
if {[llength $offsets] < $count} {
  error "stage_margins: $table holds [llength $offsets] endpoints, $count are needed"
}

set within 0
foreach offset $offsets {
  if {abs($offset) <= $window_ps} {
    incr within
  }
}
set share [expr {double($within) / [llength $offsets]}]
set sorted [lsort -real $offsets]
puts [format "stage_margins: %d worst setup endpoints at the slow corner, global-route margin %g ps" [llength $offsets] $margin]
puts [format "stage_margins: global-route slack less margin minus extracted slack: median %.1f ps, from %.1f to %.1f ps" \
  [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
puts [format "stage_margins: %d of %d (%.1f%%) within %d ps, %.0f%% needed" $within [llength $offsets] [expr {100 * $share}] $window_ps [expr {100 * $least_share}]]
if {$share < $least_share} {
  puts "stage_margins: FAIL, too few endpoints within $window_ps ps of their extracted slack"
  exit 1
}
puts "stage_margins: pass"
