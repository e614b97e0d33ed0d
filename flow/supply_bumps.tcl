# Supply bump positions over the block, as [power] sources for signoff
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The SoC's bump grid: 43.2 um for each net, the first VDD bump 10.8 um into the core, VSS
# offset by half a pitch both ways. Each bump is a 16 um pad, fed at three points along the
# M9 strap of its net under it.
set pitch 43.2
set pad 16.0
set pad_points {-7.0 0.0 7.0}

puts "\[power\]"
foreach net_name {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }

  set points {}
  for {set column [expr {$core_x0 + $pitch / 4 + $shift * $pitch}]} {$column < $core_x1} {set column [expr {$column + $pitch}]} {
    # A bump reaches only the straps under its pad, so the pattern is not moved to fit the grid.
    set strap ""
    foreach edges $straps {
      lassign $edges left right
      set centre [expr {($left + $right) / 2}]
      if {$left >= $column - $pad / 2 && $right <= $column + $pad / 2
          && ($strap eq "" || abs($centre - $column) < abs($strap - $column))} {
        set strap $centre
      }
    }
    if {$strap eq ""} {
      puts stderr [format "supply_bumps: FAIL, no M9 strap of %s under the bump column at x %.3f um" $net_name $column]
      exit 1
    }
    for {set row [expr {$core_y0 + $pitch / 4 + $shift * $pitch}]} {$row < $core_y1} {set row [expr {$row + $pitch}]} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$row + $offset}]]
      }
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
