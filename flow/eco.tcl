# Timing ECO on the routed block, with extracted parasitics: by default the final stage's own
# extraction, which uses sign-off's rule file and reads the same as sign-off's (route-5: the first
# 400,000 lines of both files equal), or sign-off's parasitics when given.
source $::env(SCRIPTS_DIR)/load.tcl
# The final stage's SDC already carries the port budgets counted from the built tree. Sourcing the
# flow's SDC on top of it added a second input delay with another reference pin to each port, and
# the timer then crashed (signal 11 in enqueueRefPinInputDelays, route-5's final database).
load_design 6_0_eco.odb 6_0_eco.sdc

foreach {corner extracted} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
  read_spef -corner $corner $extracted
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before"

# placement before the repairs, to find what moved
set block [ord::get_db_block]
array set before {}
array set filler {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filler([$inst getName]) 1
  }
}
array set nets_before {}
foreach net [$block getNets] {
  set nets_before([$net getName]) [llength [$net getITerms]]
}

# one swap a line, as a Tcl list of the instance and its new master, since names carry backslashes
proc eco_write_swaps {path} {
  global before
  set swaps_file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists before($name)] && [lindex $before($name) 2] ne $master} {
      puts $swaps_file [list $name $master]
    }
  }
  close $swaps_file
}

# Two masters share a footprint when their outlines and every pin's shapes are the same, as the
# kit's threshold-voltage variants of a cell are (only their implant layers differ). A cell swapped
# to a master of the same footprint keeps its routed wires.
proc eco_footprint {master_name} {
  global eco_footprints
  if {[info exists eco_footprints($master_name)]} {
    return $eco_footprints($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set eco_footprints($master_name) $shapes
  return $shapes
}
proc eco_same_footprint {a b} {
  expr {$a eq $b || [eco_footprint $a] eq [eco_footprint $b]}
}

# The resizer's moves mark nets in the incremental global route, which must be open before any of
# them (a swap with it closed crashed in GlobalRouter::addDirtyNet).
remove_fillers
global_route -start_incremental

# The first session tries the repairs that keep every footprint: setup by threshold-voltage swaps
# alone. When they leave no setup, hold, slew or capacitance miss, no wire changes and the ECO needs
# no routing, which on this block takes a full incremental pass of the router over the die (about
# 1.5 h in release-1) before it repairs anything. Otherwise a second session (ECO_PASS = wires)
# loads the unchanged database again, makes the swaps of the first and then the repairs that change
# wires.
set swap_pass [expr {$::env(ECO_PASS) eq "swaps"}]
if {$swap_pass} {
  set setup_worst [sta::worst_slack_cmd max]
  if {$setup_worst < $::env(ECO_SETUP_MARGIN) * 1e-12} {
    repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
  }

  # Slew and capacitance misses by swaps too: the driver of each net with a miss is tried at every
  # threshold voltage of its footprint, and the one that leaves the fewest misses in the block stays
  # (the original on a tie). A stronger driver sharpens every load's edge on its net without a wire
  # changing. Setup and hold are judged after it with the rest.
  proc eco_electrical_drivers {} {
    set path $::env(REPORTS_DIR)/eco_electrical.txt
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $path
    set report [open $path]
    set lines [split [read $report] "\n"]
    close $report
    set drivers [dict create]
    foreach line $lines {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        puts "eco: pin $pin_name of the slew report not found"
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] 1
        }
      }
    }
    return [dict keys $drivers]
  }
  proc eco_dont_use {cell_name} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell_name]} {
        return 1
      }
    }
    return 0
  }
  proc eco_electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
  }
  set electrical_before [eco_electrical_count]
  if {$electrical_before > 0} {
    set drivers [eco_electrical_drivers]
    puts "eco: $electrical_before slew or capacitance misses on the nets of [llength $drivers] drivers"
    # Each trial recounts the block's misses; a few hundred drivers bound the time.
    set drivers [lrange $drivers 0 299]
    foreach name $drivers {
      set inst [get_cells $name]
      set original_name [get_property $inst ref_name]
      set best $original_name
      set best_count [eco_electrical_count]
      foreach candidate [sta::find_equiv_cells [$inst liberty_cell]] {
        set candidate_name [get_name $candidate]
        if {$candidate_name eq $original_name || [eco_dont_use $candidate_name]} continue
        if {![eco_same_footprint $original_name $candidate_name]} continue
        replace_cell $inst $candidate_name
        set count [eco_electrical_count]
        if {$count < $best_count} {
          set best $candidate_name
          set best_count $count
        }
      }
      replace_cell $inst $best
      if {$best ne $original_name} {
        puts "eco: $name $original_name to $best, $best_count misses left"
      }
    }
  }

  eco_report "after threshold-voltage swaps (extracted parasitics)"
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set misses [expr {$setup_worst < 0 || $hold_worst < 0 || $electrical > 0}]
  if {$misses && $::env(ECO_WIRE_REPAIRS)} {
    set outcome "repairs that change wires follow in a session of their own"
  } elseif {$misses} {
    set outcome "the misses stand, since ECO_WIRE_REPAIRS is 0"
  } else {
    set outcome "no wire changes"
  }
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses after the swaps: %s" \
    [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}] $electrical $outcome]
  if {$misses && $::env(ECO_WIRE_REPAIRS)} {
    eco_write_swaps $::env(RESULTS_DIR)/eco_repaired.wires
    exit
  }
}
set eco_routed [expr {!$swap_pass}]

if {$eco_routed} {
  # The repairs build each net's tree and estimate each net that they change from placement (Steiner
  # trees with the flow's layer RC), and the unchanged nets keep their extracted parasitics. In a
  # session that loads the routed database, the resizer finds no global route that reaches the pins
  # of a routed net (37 of 37 nets tried on gcd), and repair_timing switches the source to detailed
  # routing whenever every net is wired, after which each tree is built from those routes: RSZ-0074
  # in repair_design, RSZ-0075 in the rebuffering (run eco-5). So the routed test that repair_timing
  # makes is answered 0 while the repairs run.
  est::set_parasitics_src placement
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }

  # the first session's swaps, so that the repairs start from them
  set swaps_file [open $::env(RESULTS_DIR)/eco_repaired.wires]
  foreach line [split [string trim [read $swaps_file]] "\n"] {
    lassign $line name master
    replace_cell [get_cells $name] $master
  }
  close $swaps_file
  eco_report "after the first session's swaps"

  # slew and capacitance, then setup and hold. With extracted parasitics a small margin serves: on
  # route-5 a repair with none left loads at 320.1 to 320.4 ps against the 320 ps limit.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
  # Sign-off's own parasitics leave little to allow for, so the hold margin is smaller than the flow's.
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
  set hold_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
  source flow/hold_repair.tcl
  # The hold buffers load their drivers, so slew is repaired once more (route-5: three pins at 327 ps
  # after the hold repair).
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
  eco_report "after repair (extracted parasitics, estimates on the changed nets)"
}

# Only new and resized cells move; a cell swapped to the same footprint stays. A moved neighbour
# lost its pins' access points in the router (DRT-1231) on nets that were not routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]} continue
  if {![eco_same_footprint [lindex $before($name) 2] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A large new cell can find no gap among the locked ones (DPL-0036 on gcd for a BUFx16f of 22 sites,
# run eco-5). Legalization then runs again with every cell free, and the nets of the cells that move
# are routed again with the rest.
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legalized} {
  puts "eco: legalization around the locked cells failed ($message), so every cell may move"
  detailed_placement
}

# A net is routed again when a pin on it is new, moved or resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [lrange $now 0 1]
      && [eco_same_footprint [lindex $before($name) 2] [lindex $now 2]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![info exists nets_before($name)] || $nets_before($name) != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# what changed, for the run's record
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists before($name)]} {
    puts $changes "added $name $master"
    incr added
  } elseif {[lindex $before($name) 2] ne $master} {
    if {[eco_same_footprint [lindex $before($name) 2] $master]} {
      puts $changes "swapped $name [lindex $before($name) 2] $master"
      incr swapped
    } else {
      puts $changes "resized $name [lindex $before($name) 2] $master"
      incr resized
    }
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL" && ![info exists filler($name)]} {
    puts $changes "removed $name [lindex $before($name) 2]"
    incr removed
  }
}
close $changes
puts "eco: $added cells added, $resized resized, $swapped swapped to the same footprint, $removed removed"

# The repaired database is saved before detailed routing, which flow/eco_route.tcl runs in a session
# of its own, so that a routing run that stops is made again from here.
orfs_write_sdc $::env(RESULTS_DIR)/eco_repaired.sdc
if {$eco_routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # The resizer's swaps and the end of the incremental global route destroy the wires of nets on
  # which no pin changed, so every net left without wires is routed again too.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] 1
  }
  orfs_write_db $::env(RESULTS_DIR)/eco_repaired.odb
  set nets_file [open $::env(RESULTS_DIR)/eco_repaired.nets w]
  puts $nets_file [join [dict keys $touched] "\n"]
  close $nets_file
} else {
  # The resizer destroys the wires of every net on a cell that it swaps (80 nets for 32 swaps on
  # gcd), so the swaps alone are saved, and the routing session makes them on the routed database.
  eco_write_swaps $::env(RESULTS_DIR)/eco_repaired.swaps
}
puts "eco: [dict size $touched] nets routed again"
