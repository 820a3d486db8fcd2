set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eliminate_dead_logic

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is fixed at RTL freeze: 21,713 um2 of cells, taps and macros on the routed
# database of route-2 need a core of 41,756 um2 at 52%, which at 3:2 on the grid below
# is 250.56 by 166.32 um. Every edge is on a 2.16 um grid, which holds whole rows (0.27)
# and M4 tracks (0.048), so macros flush with the core edge keep their pins on track.
set margin 2.16
set core_width 250.56
set core_height 166.32
set die_width [format %.2f [expr {$core_width + 2 * $margin}]]
set die_height [format %.2f [expr {$core_height + 2 * $margin}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report "core_um $core_width x $core_height"
puts $report "die_um $die_width x $die_height"
close $report
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  core $core_width x $core_height um"
