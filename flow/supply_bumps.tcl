# Supply bump positions over the block, as [power] sources for signoff.
# The SoC's bumps sit on a 43.2 um grid for each supply, VSS offset by half a pitch both ways
# from VDD. Each bump is a 16 um pad on one M9 strap of its net, fed at three points along it.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 43.2
set pad_points {-7.0 0.0 7.0}

puts "\[power\]"
foreach net_name {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set points {}
  for {set column [expr {$core_x0 + $pitch / 4 + $shift * $pitch}]} {$column < $core_x1} {set column [expr {$column + $pitch}]} {
    # the net's strap nearest the bump column
    set strap [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $column) < abs($strap - $column)} {
        set strap $x
      }
    }
    for {set row [expr {$core_y0 + $pitch / 4 + $shift * $pitch}]} {$row < $core_y1} {set row [expr {$row + $pitch}]} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$row + $offset}]]
      }
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
