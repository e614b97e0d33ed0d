# Stitch the scan flops into chains by location, one clock domain per chain.
set block [ord::get_db_block]
set max_flops $::env(SCAN_MAX_CHAIN_FLOPS)

# root clock port of a clock net, through clock gates and buffers
proc scan_root_clock {net} {
  global scan_root_cache
  set start $net
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[info exists scan_root_cache($net)]} {
      set root $scan_root_cache($net)
      set scan_root_cache($start) $root
      return $root
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set scan_root_cache($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set scan_root_cache($start) ""
  return ""
}

# port ranges of each clock, such as clk_reg:79 clk_core:0-78
array set scan_ports {}
foreach entry $::env(SCAN_CLOCK_PORTS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set scan_ports($clock) {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend scan_ports($clock) $index
  }
}

# scan flops by domain; a synchronizer's second stage follows its first
array set scan_flops {}
array set follower {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*\.u_sync_[^.]+)\.q\M} $name -> sync]} {
    set follower($sync) $inst
    continue
  }
  if {[regexp {^(.*\.u_sync_[^.]+)\.meta\M} $name -> sync]} {
    lappend first_stages $sync $inst
  }
  set clock [scan_root_clock [[$inst findITerm CLK] getNet]]
  if {![info exists scan_ports($clock)]} {
    error "scan_chains: [$inst getName] is clocked from '$clock', which has no scan ports"
  }
  lassign [$inst getLocation] x y
  lappend scan_flops($clock) [list $inst $x $y]
}
array set after {}
foreach {sync inst} $first_stages {
  if {![info exists follower($sync)]} {
    error "scan_chains: synchronizer $sync has no second stage among the scan flops"
  }
  set after($inst) $follower($sync)
}

source flow/scan_ports.tcl
scan_pins_reset $block

# The chain's entry net, behind the port's input buffer.
proc scan_entry_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      scan_buffer_to_pin $block $buffer $port
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    error "scan_chains: $port already drives [llength $loads] pins"
  }
  set buffer [scan_port_buffer $block $port]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_buffered"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# The chain's exit, through an output buffer in place of the port's tie cell.
proc scan_exit_connect {block port net} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && [llength [$port_net getITerms]] == 1} {
      scan_buffer_to_pin $block $driver $port
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
      return
    }
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan_chains: $port is driven by [$driver getName] ($master)"
    }
  }
  set buffer [scan_port_buffer $block $port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out flops inverted"
set total 0
foreach clock [lsort [array names scan_ports]] {
  if {![info exists scan_flops($clock)]} {
    error "scan_chains: no scan flops on $clock"
  }
  set flops [lsort -real -index 1 $scan_flops($clock)]
  set ports $scan_ports($clock)
  set chains [llength $ports]
  set count 0
  foreach flop $flops {
    incr count [expr {[info exists after([lindex $flop 0])] ? 2 : 1}]
  }
  if {$count > $chains * $max_flops} {
    error "scan_chains: $count flops on $clock do not fit $chains chains of $max_flops"
  }

  # Equal strips from west to east. Each chain runs down the strip's west half and back up
  # its east half, so that both its ends lie at the north edge near the scan pins.
  set strips {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $flops] / $chains}]
    lappend strips [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }

  foreach strip $strips index $ports {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -real -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $west $east] {
      set inst [lindex $flop 0]
      lappend order $inst
      if {[info exists after($inst)]} {
        lappend order $after($inst)
      }
    }

    scan_place_pin $block "scan_in\[$index\]" [lindex [[lindex $order 0] getLocation] 0]
    scan_place_pin $block "scan_out\[$index\]" [lindex [[lindex $order end] getLocation] 0]
    set net [scan_entry_net $block "scan_in\[$index\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    scan_exit_connect $block "scan_out\[$index\]" $net

    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order] [expr {[llength $order] % 2}]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr total [llength $order]
  }
}
close $report
puts "scan_chains: $total flops in [llength $::env(SCAN_CLOCK_PORTS)] clock domains, chains in $::env(RESULTS_DIR)/scan_chains.txt"

# Cells added by this step (port buffers) join the supplies here, since pdngen connected only those that existed then.
global_connect
