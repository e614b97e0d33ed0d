# Reorder each scan chain by clock leaf now that the tree is built. Each chain keeps its flops
# and ports, and takes the flops of one leaf buffer in a row. From one leaf the chain goes on to
# the nearest leaf whose clock comes no more than scan_hold_tolerance later at the fast corner,
# and to a later one only when that saves more than scan_late_penalty of wire, since such a hop
# needs hold buffers. In location order alone more than half the hops ran from a gated subtree
# into the later ungated one and missed hold; in order of first appearance 5,500 hold buffers
# still went on scan inputs.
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
set late_hops 0
set scan_wire 0
set scan_hold_tolerance 5.0
set scan_late_penalty [expr {100 * [$block getDbUnitsPerMicron]}]
array unset leaf_arrival
foreach chain $chains {
  lassign $chain index clock flops

  # leaf groups; a synchronizer's second stage stays behind its first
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
      if {![info exists leaf_arrival($leaf)]} {
        set leaf_arrival($leaf) [clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] fast]
      }
    }
    lappend members($leaf) $inst
    set previous $inst
  }

  array unset extent
  foreach leaf $groups {
    set xs {}
    set ys {}
    foreach inst $members($leaf) {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent($leaf) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # leaves in greedy order from the entry flop, each leaf's flops by nearest neighbour
  set order {}
  set current [lindex $groups 0]
  set remaining [lrange $groups 1 end]
  set position [[lindex $flops 0] getLocation]
  set start [lindex $flops 0]
  while {1} {
    set left $members($current)
    if {$start ne ""} {
      set left [lsearch -all -inline -not -exact $left $start]
      set next $start
      set start ""
    } else {
      set next ""
    }
    while {1} {
      if {$next eq ""} {
        set best ""
        foreach inst $left {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set next $inst
          }
        }
        set left [lsearch -all -inline -not -exact $left $next]
      }
      lappend order $next
      set last $next
      if {[info exists follows($next)]} {
        lappend order $follows($next)
        set last $follows($next)
      }
      set position [$last getLocation]
      set next ""
      if {![llength $left]} break
    }
    if {![llength $remaining]} break

    set best ""
    lassign $position x y
    foreach leaf $remaining {
      lassign $extent($leaf) x0 y0 x1 y1
      set reach [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$leaf_arrival($leaf) > $leaf_arrival($current) + $scan_hold_tolerance} {
        set reach [expr {$reach + $scan_late_penalty}]
        set late 1
      } else {
        set late 0
      }
      if {$best eq "" || $reach < $best} {
        set best $reach
        set chosen $leaf
        set chosen_late $late
      }
    }
    incr late_hops $chosen_late
    set current $chosen
    set remaining [lsearch -all -inline -not -exact $remaining $chosen]
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_reorder: chain $index has [llength $flops] flops, reordered [llength $order]"
  }
  set previous_location ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous_location ne ""} {
      set scan_wire [expr {$scan_wire + abs($x - [lindex $previous_location 0]) + abs($y - [lindex $previous_location 1])}]
    }
    set previous_location [list $x $y]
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
puts [format "scan_reorder: %d chains in clock-leaf order, %d scan inputs moved, %d hops into a later leaf, %.0f um between flops, list in %s" \
  [llength $chains] $moved $late_hops [expr {$scan_wire / double([$block getDbUnitsPerMicron])}] $leaf_file]
