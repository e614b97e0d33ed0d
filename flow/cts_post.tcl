# SRAM clocks onto the register tree
set block [ord::get_db_block]

# The clock net at the root of a leaf net, through tree buffers only; empty behind a gate.
proc cts_leaf_root {net} {
  global cts_root_cache
  set path {}
  set root ""
  while {$net ne "NULL"} {
    if {[info exists cts_root_cache($net)]} {
      set root $cts_root_cache($net)
      break
    }
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      set root [$net getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach visited $path {
    set cts_root_cache($visited) $root
  }
  return $root
}

# Each SRAM goes on the leaf net of the nearest register on the same root net, so its clock
# arrives with the registers that it talks to.
foreach entry $::sram_clocks {
  lassign $entry name root
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[cts_leaf_root [$clock getNet]] ne $root} continue
    set best [$clock getNet]
    set best_distance $distance
  }
  if {$best eq ""} {
    error "cts_post: no register leaf under $root for $name"
  }
  [$macro findITerm clk] connect $best
  puts "cts_post: $name clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# chains in clock-leaf order before any repair; this changes nets, so parasitics follow it
source flow/scan_reorder.tcl

# The constraints again, now that the port budgets can count from the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# setup, then hold
repair_timing_helper -setup
set hold_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
source flow/hold_repair.tcl

detailed_placement
check_placement -verbose
source flow/global_connect.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
