# Reorder each scan chain by clock leaf now that the tree is built. Each chain keeps its flops
# and ports, and takes the flops of one leaf buffer in a row, so that a shift from one flop to
# the next crosses between subtrees only where the leaf changes. In location order alone more
# than half the hops ran from a gated subtree into the later ungated one and missed hold.
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set leaf_file $::env(RESULTS_DIR)/scan_chains_leaf_order.txt

# chains as stitched after global placement, which is the order in the database at this step
set chains {}
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [$block findInst $name]]]
  }
}
close $handle

set report [open $leaf_file w]
puts $report "# chain clock scan_in scan_out flops inverted, in clock-leaf order"
set moved 0
foreach chain $chains {
  lassign $chain index clock flops

  # leaf groups in order of first appearance; a synchronizer's second stage stays behind its first
  set groups {}
  array unset members
  array unset follows
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [regexp {\.u_sync_[^.]+\.q\M} [$inst getName]] && [regexp {\.u_sync_[^.]+\.meta\M} [$previous getName]]} {
      set follows($previous) $inst
      set previous $inst
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists members($leaf)]} {
      lappend groups $leaf
      set members($leaf) {}
    }
    lappend members($leaf) $inst
    set previous $inst
  }
  set order {}
  foreach leaf $groups {
    foreach inst $members($leaf) {
      lappend order $inst
      if {[info exists follows($inst)]} {
        lappend order $follows($inst)
      }
    }
  }

  # chain ends: the entry net on the first scan input, the exit pin on the last output net
  # The exit pin is the input of the last buffer that feeds the port alone. Placement can put
  # a buffer with functional loads of the last flop on the port path, and moving its input
  # would hand those loads to another register.
  set entry [[[lindex $flops 0] findITerm SI] getNet]
  set exit_net [[[lindex $flops end] findITerm QN] getNet]
  set exit_pin ""
  set port_only 1
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {$port_net ne $exit_net} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_reorder: no buffer path from scan_out\[$index\] to its last flop"
    }
    if {$port_only} {
      set exit_pin [$driver findITerm A]
    }
    set port_net [[$driver findITerm A] getNet]
    if {[llength [$port_net getITerms]] > 2 || [llength [$port_net getBTerms]] > 0} {
      set port_only 0
    }
  }
  if {$exit_pin eq ""} {
    error "scan_reorder: scan_out\[$index\] has no output buffer"
  }

  # rewire the scan inputs, dropping buffers that fed only a moved scan input
  set net $entry
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      incr moved
      if {$old ne $entry && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
        }
      }
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$net ne $exit_net} {
    $exit_pin disconnect
    $exit_pin connect $net
  }

  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order] [expr {[llength $order] % 2}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan_reorder: [llength $chains] chains in clock-leaf order, $moved scan inputs moved, list in $leaf_file"
