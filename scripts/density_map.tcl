# Placed cell density of a database in square bins, written as a table for density_map_png.py
# Each bin holds the standard-cell area over the area that macros leave free, in percent.
# A bin that macros cover to more than 80% reads -1. Tap cells are left out.
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [expr {[$block micronsToDbu $::env(DENSITY_BIN_UM)]}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]

array set cell_area {}
array set macro_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set first_column [expr {max(0, int(([$box xMin] - [$core xMin]) / $bin))}]
  set last_column [expr {min($columns - 1, int(([$box xMax] - 1 - [$core xMin]) / $bin))}]
  set first_row [expr {max(0, int(([$box yMin] - [$core yMin]) / $bin))}]
  set last_row [expr {min($rows - 1, int(([$box yMax] - 1 - [$core yMin]) / $bin))}]
  for {set i $first_column} {$i <= $last_column} {incr i} {
    for {set j $first_row} {$j <= $last_row} {incr j} {
      set x0 [expr {[$core xMin] + $i * $bin}]
      set y0 [expr {[$core yMin] + $j * $bin}]
      set width [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
      set height [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
      if {$width <= 0 || $height <= 0} {
        continue
      }
      set key $i,$j
      if {[$master isBlock]} {
        set macro_area($key) [expr {[info exists macro_area($key)] ? $macro_area($key) + double($width) * $height : double($width) * $height}]
      } else {
        set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) + double($width) * $height : double($width) * $height}]
      }
    }
  }
}

# north row first
set out [open $::env(DENSITY_TABLE) w]
puts $out "$columns $rows"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line {}
  for {set i 0} {$i < $columns} {incr i} {
    set blocked [expr {[info exists macro_area($i,$j)] ? $macro_area($i,$j) : 0.0}]
    set used [expr {[info exists cell_area($i,$j)] ? $cell_area($i,$j) : 0.0}]
    set free [expr {double($bin) * $bin - $blocked}]
    lappend line [expr {$free < 0.2 * $bin * $bin ? -1 : int(100 * $used / $free)}]
  }
  puts $out $line
}
close $out
