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

# scan flops, the clock tree and timing repair add about a quarter to the synthesized cells
set growth 1.25
set utilization 0.52
set aspect 1.5
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# every edge on a 2.16 um grid, which holds whole rows (0.27) and M4 tracks (0.048),
# so macros flush with the core edge keep their pins on track
set grid 2.16
set margin 2.16
set core_width [format %.2f [expr {$grid * round(sqrt($core_area * $aspect) / $grid)}]]
set core_height [format %.2f [expr {$grid * round($core_area / $core_width / $grid)}]]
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
