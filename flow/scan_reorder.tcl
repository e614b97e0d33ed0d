# Restitch each clock domain's scan flops in the order of its clock tree, now that the tree is
# built. A depth-first walk from the clock port lists the flops leaf by leaf, so that two flops
# next to each other on a chain share their clock path down to a common buffer or clock gate.
# The walk is cut into as many chains as the domain has ports, and each port moves above its
# piece's end. In route-5 the chains kept the strips of placement and ran from one
# clock gate's subtree into another's. There the 5% derates on the clock paths that the two
# flops did not share came to some 20 ps, and 5,500 hold buffers went on scan inputs.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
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

# chain ends: the entry net on the first scan input, the exit pin on the last output net
# The exit pin is the input of the last buffer that feeds the port alone. Placement can put
# a buffer with functional loads of the last flop on the port path, and moving its input
# would hand those loads to another register.
array unset entry_net
array unset exit_pin
array unset follows
set domains {}
foreach chain $chains {
  lassign $chain index clock flops
  if {[lsearch -exact $domains $clock] < 0} {
    lappend domains $clock
  }
  set entry_net($index) [[[lindex $flops 0] findITerm SI] getNet]
  set exit_net [[[lindex $flops end] findITerm QN] getNet]
  set pin ""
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
      set pin [$driver findITerm A]
    }
    set port_net [[$driver findITerm A] getNet]
    if {[llength [$port_net getITerms]] > 2 || [llength [$port_net getBTerms]] > 0} {
      set port_only 0
    }
  }
  if {$pin eq ""} {
    error "scan_reorder: scan_out\[$index\] has no output buffer"
  }
  set exit_pin($index) $pin

  # a synchronizer's second stage stays right behind its first
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [regexp {\.u_sync_[^.]+\.q\M} [$inst getName]] && [regexp {\.u_sync_[^.]+\.meta\M} [$previous getName]]} {
      set follows($previous) $inst
    }
    set previous $inst
  }
}

# Flops of one clock net in nearest-neighbour order, and the subtrees below it nearest first
proc scan_tree_walk {net position} {
  upvar order order follows follows followers followers
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      if {![info exists followers($inst)]} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      lappend children [list [[$inst findITerm Y] getNet] [$inst getLocation]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend children [list [[$inst findITerm GCLK] getNet] [$inst getLocation]]
    }
  }
  while {[llength $flops]} {
    set best ""
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set next $inst
      }
    }
    set flops [lsearch -all -inline -not -exact $flops $next]
    lappend order $next
    if {[info exists follows($next)]} {
      lappend order $follows($next)
    }
    set position [$next getLocation]
  }
  while {[llength $children]} {
    set best ""
    foreach pair $children {
      lassign $pair child location
      set distance [expr {abs([lindex $location 0] - [lindex $position 0]) + abs([lindex $location 1] - [lindex $position 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set next $child
        set next_location $location
      }
    }
    set children [lsearch -all -inline -not -exact -index 0 $children $next]
    if {$next eq "NULL"} continue
    set position [scan_tree_walk $next $next_location]
  }
  return $position
}

array unset followers
foreach {first second} [array get follows] {
  set followers($second) $first
}

source flow/scan_ports.tcl
scan_pins_reset $block

set report [open $leaf_file w]
puts $report "# chain clock scan_in scan_out flops inverted, in clock-tree order"
set moved 0
set scan_wire 0
set leaf_changes 0
set entries [lmap index [array names entry_net] {set entry_net($index)}]
foreach clock $domains {
  set members {}
  set ports {}
  foreach chain $chains {
    lassign $chain index chain_clock flops
    if {$chain_clock ne $clock} continue
    lappend ports $index
    set members [concat $members $flops]
  }

  set order {}
  set root [[$block findBTerm $clock] getNet]
  set die [$block getDieArea]
  scan_tree_walk $root [list [$die xMin] [$die yMax]]
  if {[llength $order] != [llength $members] || [llength [lsort -unique $order]] != [llength $members]} {
    error "scan_reorder: the walk of $clock reached [llength $order] flops, its chains hold [llength $members]"
  }

  # equal pieces, never cut between a synchronizer's two stages
  set pieces {}
  set start 0
  set count [llength $ports]
  for {set piece 1} {$piece <= $count} {incr piece} {
    set end [expr {$piece * [llength $order] / $count}]
    if {$end < [llength $order] && [info exists followers([lindex $order $end])]} {
      incr end
    }
    lappend pieces [lrange $order $start [expr {$end - 1}]]
    set start $end
  }

  # pieces from west to east onto the ports from west to east, each port then above its end
  set placed {}
  foreach index $ports {
    lappend placed [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  set placed [lsort -integer -index 1 $placed]
  set located {}
  foreach piece $pieces {
    lappend located [list $piece [lindex [[lindex $piece 0] getLocation] 0]]
  }
  set located [lsort -integer -index 1 $located]

  foreach entry $located port $placed {
    set piece [lindex $entry 0]
    set index [lindex $port 0]
    set net $entry_net($index)
    set previous ""
    foreach inst $piece {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne $net} {
        $scan_input disconnect
        $scan_input connect $net
        incr moved
        if {[lsearch -exact $entries $old] < 0 && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
          set driver [[lindex [$old getITerms] 0] getInst]
          if {[string match BUF* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
          }
        }
      }
      set net [[$inst findITerm QN] getNet]
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        lassign [$previous getLocation] px py
        set scan_wire [expr {$scan_wire + abs($x - $px) + abs($y - $py)}]
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr leaf_changes
        }
      }
      set previous $inst
    }
    $exit_pin($index) disconnect
    $exit_pin($index) connect $net

    scan_place_pin $block "scan_in\[$index\]" [lindex [[lindex $piece 0] getLocation] 0]
    scan_place_pin $block "scan_out\[$index\]" [lindex [[lindex $piece end] getLocation] 0]
    foreach port_name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
        scan_buffer_to_pin $block [$iterm getInst] $port_name
      }
    }

    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $piece] [expr {[llength $piece] % 2}]"
    foreach inst $piece {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
puts [format "scan_reorder: %d chains in clock-tree order, %d scan inputs moved, %d hops between clock leaves, %.0f um between flops, list in %s" \
  [llength $chains] $moved $leaf_changes [expr {$scan_wire / double($microns)}] $leaf_file]
