set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bumps at a 50 um pitch from half a pitch inside the die's lower left corner, VDD and VSS
# alternating in both directions. A feed point is where an M9 strap of the bump's own net
# runs under its footprint.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(ceil($die_width / $bump_pitch - 0.5))}]
set rows [expr {int(ceil($die_height / $bump_pitch - 0.5))}]
set bump_x0 [expr {$bump_pitch / 2.0}]
set bump_y0 [expr {$bump_pitch / 2.0}]

foreach net_name {VDD VSS} {
  set centres($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
}

set sources [open $::env(RESULTS_DIR)/power_sources.txt w]
puts $sources "# net layer x_um y_um bump_x_um bump_y_um"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set points 0
    foreach strap [lsort -real -unique $centres($net_name)] {
      if {abs($strap - $x) <= $bump_size / 2.0} {
        puts $sources [format "%s M9 %.3f %.3f %.3f %.3f" $net_name $strap $y $x $y]
        incr points
      }
    }
    if {$points == 0} {
      utl::error FLW 911 "no $net_name strap under the bump at $x $y"
    }
  }
}
close $sources
