# SRAM clocks onto the register tree
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Latest arrival of the rising clock edge at a pin, in ps at one corner
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 1 $pin
  set report [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $report -> arrival]} {
    error "cts_post: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# smallest clock buffer
set buffer_cell ""
foreach cell $::env(CTS_BUF_LIST) {
  set width [[[ord::get_db] findMaster $cell] getWidth]
  if {$buffer_cell eq "" || $width < $buffer_width} {
    set buffer_cell $cell
    set buffer_width $width
  }
}
set master [[ord::get_db] findMaster $buffer_cell]

# The tree builder treats clock gates as macros and balances their subtrees against the ungated
# register tree with delay buffers, which left route-5's core clock 78 ps apart at its registers
# (the register file's gated status registers first, the fit windows' entries last). So every
# clock gate, and every ungated leaf buffer, whose registers see the clock early at the fast
# corner is delayed by clock buffers ahead of its clock input, one a pass, until it lies within
# half a buffer of the arrival that 80% of the core clock's registers reach.
proc clock_lift_pin {net} {
  set lift ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" ? $lift : ""}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set input [$driver findITerm CLK]
      set lift $input
    } elseif {[string match BUF* $name]} {
      set input [$driver findITerm A]
      if {$lift eq ""} {
        set lift $input
      }
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

array unset lift_of_net
array unset group_pin
array unset group_size
set skew_skipped {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [set net [$clock getNet]] eq "NULL"} continue
  if {![info exists lift_of_net($net)]} {
    set lift_of_net($net) [clock_lift_pin $net]
  }
  set lift $lift_of_net($net)
  if {$lift eq ""} {
    lappend skew_skipped [$inst getName]
    continue
  }
  if {![info exists group_size($lift)]} {
    set group_pin($lift) [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    set group_size($lift) 0
  }
  incr group_size($lift)
}

set skew_step 12.0
set skew_target ""
set skew_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach lift [array names group_size] {
    lappend arrivals [list $lift [clock_arrival $group_pin($lift) fast] $group_size($lift)]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set total 0
  foreach row $arrivals {
    incr total [lindex $row 2]
  }
  if {$skew_target eq ""} {
    set count 0
    foreach row $arrivals {
      incr count [lindex $row 2]
      if {$count >= 0.8 * $total} {
        set skew_target [lindex $row 1]
        break
      }
    }
  } elseif {[llength $raised]} {
    set rise 0.0
    foreach row $arrivals {
      if {[info exists before([lindex $row 0])]} {
        set rise [expr {$rise + [lindex $row 1] - $before([lindex $row 0])}]
      }
    }
    set skew_step [expr {$rise / [llength $raised]}]
  }
  puts [format "cts_post: pass %d, core clock at the fast corner from %.1f to %.1f ps over %d clock inputs, target %.1f ps, buffer %.1f ps" \
    $pass [lindex $arrivals 0 1] [lindex $arrivals end 1] [llength $arrivals] $skew_target $skew_step]

  array unset before
  set raised {}
  foreach row $arrivals {
    lassign $row lift arrival
    if {$arrival >= $skew_target - $skew_step / 2} break
    set before($lift) $arrival
    lappend raised $lift
    set parent [$lift getNet]
    set box [[$lift getInst] getBBox]
    set buffer [odb::dbInst_create $block $master skewbuf_$skew_buffers]
    set net [odb::dbNet_create $block skewnet_$skew_buffers]
    $net setSigType CLOCK
    $lift disconnect
    $lift connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr skew_buffers
  }
  if {![llength $raised]} break
}
puts "cts_post: $skew_buffers clock buffers ahead of early clock gates and leaves, [llength $skew_skipped] registers off the core clock or behind other cells, first [lrange $skew_skipped 0 4]"

# Each SRAM gets a clock buffer of its own next to its clock pin. The buffer hangs on the tree net,
# ungated and near the pin, whose arrival plus the buffer delay comes closest to the mean arrival
# at the registers that write and read the SRAM. On the leaf net of the nearest register the
# clock came 20 to 85 ps after those registers at the fast corner, which cost hold buffers on
# every data bit. A clock ahead of the registers would save more of them, but the skew check
# takes the SRAMs as sinks: in place-3 a lead of 25 ps made them the earliest sinks.
set search_radius [expr {55 * $microns}]
estimate_parasitics -placement

set sram_buffers {}
foreach entry $::sram_clocks {
  lassign $entry name root
  set macro [get_cells $name]
  set data_pins [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set registers [concat \
    [clock_pins [get_fanin -to $data_pins -startpoints_only -only_cells -flat]] \
    [clock_pins [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells -flat]]]
  set sum 0
  foreach pin $registers {
    set sum [expr {$sum + [clock_arrival $pin fast]}]
  }
  set target [expr {$sum / [llength $registers]}]

  # tree nets from the root through buffers only, each with its pin nearest to the clock pin
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set nearest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance <= $search_radius} {
      set pin [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
      lappend candidates [list $net [clock_arrival $pin fast] $pin]
    }
  }
  lappend sram_buffers [list $name $target $candidates $pin_x $pin_y]
}

# A late SRAM clock costs hold buffers on every data bit, while the setup slack at the SRAM pins
# and at its read registers is some 300 ps, so a miss late counts three times a miss early.
proc clock_error {arrival target} {
  expr {$arrival > $target ? 3 * ($arrival - $target) : $target - $arrival}
}

proc pick_tree_net {candidates target buffer_delay} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    set error [clock_error [expr {$arrival + $buffer_delay}] $target]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# The buffer goes just outside the macro edge that carries the clock pin.
set index 0
foreach entry $sram_buffers {
  lassign $entry name target candidates pin_x pin_y
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set gap [expr {2 * $microns}]
  set edges [list \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $pin_y] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
    [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  set location [lindex [lsort -integer -index 0 -stride 2 $edges] 1]

  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block sram_clknet_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  [$macro findITerm clk] connect $clock_net
  [$buffer findITerm A] connect [pick_tree_net $candidates $target 30.0]
  incr index
}

# The buffer delay depends on the wire from the tree net, so each pick is timed and the next one
# takes the delay just measured. The best net timed so far is kept once a pick repeats.
array unset timed
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set index 0
  foreach entry $sram_buffers {
    lassign $entry name target candidates
    set input [[$block findInst sram_clkbuf_$index] findITerm A]
    set net [$input getNet]
    set arrival [clock_arrival [get_pins $name/clk] fast]
    lappend timed($index) [list $net $arrival]
    set delay [expr {$arrival - [lindex [lsearch -inline -index 0 $candidates $net] 1]}]
    set next [pick_tree_net $candidates $target $delay]
    if {[lsearch -index 0 $timed($index) $next] >= 0} {
      set next [pick_tree_net $timed($index) $target 0]
    }
    if {$next ne $net} {
      $input disconnect
      $input connect $next
      incr moved
    }
    incr index
  }
  if {!$moved} break
}
estimate_parasitics -placement

set index 0
foreach entry $sram_buffers {
  lassign $entry name target
  set net [[[$block findInst sram_clkbuf_$index] findITerm A] getNet]
  puts [format "cts_post: %s clock from sram_clkbuf_%d on %s, %.1f ps at the fast corner, target %.1f ps" \
    $name $index [$net getName] [clock_arrival [get_pins $name/clk] fast] $target]
  incr index
}

# chains in clock-tree order before any repair, then the scan nets' slew with the fitted layer RC
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_design_helper

# The constraints again, now that the port budgets can count from the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Setup to the tree's margin, then hold. Hold repair keeps that margin too: in place-3 it
# took the tree's setup slack from +30.5 to +3.2 ps.
source flow/stage_margins.tcl
set ::env(SETUP_SLACK_MARGIN) [dict get $stage_margins cts]
repair_timing_helper -setup
set hold_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
source flow/hold_repair.tcl
set ::env(SETUP_SLACK_MARGIN) 0

detailed_placement
check_placement -verbose
source flow/global_connect.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
