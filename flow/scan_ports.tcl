# Scan ports and their buffers, shared by the stitching and the reorder
# port buffers, placed at the pin and legalized later
proc scan_buffer_to_pin {block buffer port} {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_port_buffer {block port} {
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_DRIVER_CELL)] $name]
  scan_buffer_to_pin $block $buffer $port
  return $buffer
}

# A scan port goes on the north edge right above its chain end, at least four M5 tracks from
# any other pin. The pin placer saw no loads on these ports and put them all in the two
# northern corners, which left entry and exit wires of up to 260 um in route-5.
proc scan_pins_reset {block} {
  set ::scan_pin_spacing [expr {4 * [[[$block getTech] findLayer M5] getPitch]}]
  set ::scan_pin_top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set ::scan_used_pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend ::scan_used_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc scan_place_pin {block port x} {
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  for {set step 0} {1} {incr step} {
    set candidate [expr {$x + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $::scan_pin_spacing}]
    set free 1
    foreach used $::scan_used_pins {
      if {abs($used - $candidate) < $::scan_pin_spacing} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  lappend ::scan_used_pins $candidate
  set microns [$block getDbUnitsPerMicron]
  place_pin -pin_name $port -layer M5 -location [list [expr {double($candidate) / $microns}] $::scan_pin_top] -force_to_die_boundary
}
