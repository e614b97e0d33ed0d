# Detailed routing continued from a routed or partly routed database, in the router's single-step
# mode: one incremental pass routes the nets that have no wires and finds the markers that the
# wires have, and repair passes then rip up and route again only the nets at or near a marker.
# Routing from the global route starts every pass of the router's own schedule again over the
# whole die; this touches only what is unrouted or wrong (runs drt-resume-1 and drt-resume-2).
# Sourced by the routing steps and by the ECO.

# Arguments of drt::step_dr for repair pass n, in order: clip size in gcells, clip offset, maze
# iterations, cost of a rule violation, cost of a marker, cost of a fixed shape, marker decay,
# rip-up mode (0 nets at a marker, 2 also nets near one, 3 incremental: route what has no wires and
# check), follow the guides. Each group of seven passes moves the clip grid by one gcell a pass; the
# marker cost doubles from one group to the next, and from the third group on, nets near a marker
# are ripped up too.
proc ::drt_repair_pass {n} {
  set group [expr {$n / 7}]
  set offset [expr {-($n % 7)}]
  set marker_cost [expr {32 << min($group, 3)}]
  set mode [expr {$group >= 2 ? 2 : 0}]
  return [list 7 $offset 8 8 $marker_cost 8 0.95 $mode 0]
}

# Runs the incremental pass and repair passes first .. first+passes-1, stopping at no marker; the
# routed wires are written back to the database. Returns the markers left.
proc ::drt_continue {first passes out_args} {
  detailed_route -single_step_dr {*}$out_args
  drt::step_dr 7 0 8 8 32 8 0.95 3 0
  set markers [detailed_route_num_drvs]
  puts "drt_continue: incremental pass, $markers markers"
  for {set n $first} {$n < $first + $passes && $markers > 0} {incr n} {
    drt::step_dr {*}[::drt_repair_pass $n]
    set markers [detailed_route_num_drvs]
    puts "drt_continue: repair pass $n ([::drt_repair_pass $n]), $markers markers"
  }
  drt::step_end
  return $markers
}

# Destroys the wires of the nets of the pins listed in a file (flow/drt_retry.sh writes it), if
# there is one, so that the router routes them afresh.
proc ::drt_destroy_pins {path} {
  if {![file exists $path]} {
    return
  }
  set block [ord::get_db_block]
  set pins_file [open $path]
  foreach pin [split [string trim [read $pins_file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "drt_destroy_pins: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "drt_destroy_pins: wires of [$net getName] destroyed for $pin"
  }
  close $pins_file
}
