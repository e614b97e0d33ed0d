source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCREEN_ODB)
set block [ord::get_db_block]
set failures {}

# A name in the constraints that matches nothing is recorded rather than only warned about.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command screen_$command
  proc $command args "
    set found \[screen_$command {*}\$args\]
    if {!\[llength \$found\]} { lappend ::unmatched \"$command \$args\" }
    return \$found
  "
}
read_sdc $::env(SCREEN_SDC)
foreach pattern $::unmatched {
  lappend failures "constraint matches nothing: $pattern"
}

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$::env(SCREEN_ENDPOINTS) && ![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are on no net"
}

# The platform gives M8 and M9 no resistance, which stops the grid check (PSM-0021).
# Cells are not legalized yet at global placement, so only the grid itself is checked.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "ci_screen: FAIL $failure"
}
if {[llength $failures]} {
  puts "ci_screen: [llength $failures] failures with $::env(SCREEN_SDC)"
  exit 1
}
puts "ci_screen: pass with $::env(SCREEN_SDC)"
