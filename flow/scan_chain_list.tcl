# Scan chains as stitched in the routed block, traced from each scan_in port
set block [ord::get_db_block]

# port ranges of each clock, such as clk_reg:79 clk_core:0-78
array set chain_clock {}
foreach entry $::env(SCAN_CLOCK_PORTS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set index $first} {$index <= $last} {incr index} {
    set chain_clock($index) $clock
  }
}

# Next scan inputs and output ports behind a net. Hold repair puts buffers and delay cells on
# shift paths, so the search goes through them.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set report [open $::env(HANDOFF_DIR)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out flops inverted, traced in 6_final.odb"
set total 0
foreach index [lsort -integer [array names chain_clock]] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "scan_chain_list: chain $index reaches [llength $next] scan inputs or ports after [llength $order] flops"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} break
    lappend order $item
    set net [[$item findITerm QN] getNet]
  }
  if {$item ne "scan_out\[$index\]"} {
    error "scan_chain_list: chain $index ends on $item"
  }
  puts $report "chain $index $chain_clock($index) scan_in\[$index\] $item [llength $order] [expr {[llength $order] % 2}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr total [llength $order]
}
close $report
puts "scan_chain_list: $total flops in [array size chain_clock] chains"
