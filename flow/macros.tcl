set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] lx ly
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro %-40s %-6s %8.3f %8.3f" [$inst getName] $orient \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
}

# snap an x coordinate to the common grid of sites (0.054) and M5 tracks (0.048)
proc on_grid {x} {
  return [expr {0.432 * round($x / 0.432)}]
}

# banks by side and queues by unit, found by master and instance name
set buy_banks [macros_of fakeram_256x64 {*buy*}]
set sell_banks [macros_of fakeram_256x64 {*sell*}]
set ingress_queue [macros_of fakeram_256x128 {*ingress*}]
set report_queue [macros_of fakeram_256x128 {*report*}]
if {[llength $buy_banks] != 4 || [llength $sell_banks] != 4 ||
    [llength $ingress_queue] != 1 || [llength $report_queue] != 1} {
  utl::error FLW 901 "macro query found [llength $buy_banks] buy banks, [llength $sell_banks] sell banks,\
    [llength $ingress_queue] ingress and [llength $report_queue] report queues"
}

set bank_width 16.72
set bank_height 42.0
set queue_width 16.72
set queue_height 84.0

# west: the port register strip, then the queues in two staggered columns with their pins
# facing west. The ingress queue is flush with the north edge, the report queue with the south.
set port_strip 20.0
set queue_channel 20.0
set ingress_x [on_grid [expr {$core_x0 + $port_strip}]]
set report_x [on_grid [expr {$ingress_x + $queue_width + $queue_channel}]]
place_at $ingress_queue $ingress_x [expr {$core_y1 - $queue_height}] R0
place_at $report_queue $report_x $core_y0 R0

# banks: two mirrored pairs a side, each pair facing its pins into one shared channel.
# Buy banks are flush with the north edge, sell banks with the south edge.
set pin_channel 12.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set field_x0 [expr {$report_x + $queue_width}]
set pair_gap [expr {($core_x1 - $field_x0 - 2 * $pair_width) / 3.0}]
if {$pair_gap < 16.0} {
  utl::warn FLW 902 "bank pairs are [format %.1f $pair_gap] um apart, rows between them are cut"
}
set bank_channels {}
foreach pair {0 1} {
  set left_x [on_grid [expr {$field_x0 + $pair_gap + $pair * ($pair_width + $pair_gap)}]]
  set right_x [on_grid [expr {$left_x + $bank_width + $pin_channel}]]
  place_at [lindex $buy_banks [expr {2 * $pair}]] $left_x [expr {$core_y1 - $bank_height}] MY
  place_at [lindex $buy_banks [expr {2 * $pair + 1}]] $right_x [expr {$core_y1 - $bank_height}] R0
  place_at [lindex $sell_banks [expr {2 * $pair}]] $left_x $core_y0 MY
  place_at [lindex $sell_banks [expr {2 * $pair + 1}]] $right_x $core_y0 R0
  lappend bank_channels [list [expr {$left_x + $bank_width}] $right_x]
}

# halos keep standard cells off the macro edges
set halo 2.0
foreach inst [concat $buy_banks $sell_banks $ingress_queue $report_queue] {
  set h [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $h $h $h $h
}

# the pin channel of a pair holds no cells, and its mouth gets a soft blockage, so that
# global placement leaves room there for the bank nets and their hold buffers
set mouth_depth 8.0
set mouth_flare 4.0
foreach channel $bank_channels {
  lassign $channel cx0 cx1
  foreach {y0 y1 my0 my1} [list \
      [expr {$core_y1 - $bank_height}] $core_y1 \
      [expr {$core_y1 - $bank_height - $mouth_depth}] [expr {$core_y1 - $bank_height}] \
      $core_y0 [expr {$core_y0 + $bank_height}] \
      [expr {$core_y0 + $bank_height}] [expr {$core_y0 + $bank_height + $mouth_depth}]] {
    odb::dbBlockage_create $block \
      [expr {round($cx0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($cx1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set mouth [odb::dbBlockage_create $block \
      [expr {round(($cx0 - $mouth_flare) * $dbu)}] [expr {round($my0 * $dbu)}] \
      [expr {round(($cx1 + $mouth_flare) * $dbu)}] [expr {round($my1 * $dbu)}]]
    $mouth setSoft
  }
}
