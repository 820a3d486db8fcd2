# clock leaf split
# The global router keeps only the upper clock nets on M5 to M7, so a leaf net reaches its
# registers on M2 to M4 and a sink far from its driver, or a leaf with many sinks, can break
# the clock slew limit once routed (route-6, 114.7 ps at TT). Such a leaf is split here, on
# the routed estimate: a copy of its driver, fed from the same upper net, is placed at the
# centroid of the sinks farther from the original, so no buffer level is added to them.
set block [ord::get_db_block]
set split_slew 50.0
set split_distance 45.0

proc clock_sink_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend slews [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set slews [clock_sink_slews]
lassign [lindex $slews 0] worst_slew worst_pin
puts [format "post_grt: worst clock sink slew %.1f ps at %s before the split" $worst_slew \
  [get_full_name $worst_pin]]

# leaves to split
set leaves {}
foreach entry $slews {
  lassign $entry slew pin
  set name [get_full_name $pin]
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [iterm_xy $sink] sink_x sink_y
  lassign [iterm_xy $driver] driver_x driver_y
  set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / 1000.0}]
  if {$slew > $split_slew || $distance > $split_distance} {
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      puts "post_grt: $name ([format %.1f $slew] ps) is driven by [[$driver getInst] getName], left alone"
      continue
    }
    dict set leaves [$net getName] 1
  }
}

global_route -start_incremental

# two clusters of sinks, seeded at the driver and at the farthest sink
set index 0
set new_cells {}
foreach net_name [dict keys $leaves] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  lassign [iterm_xy $driver] driver_x driver_y
  set sinks {}
  set far_sink ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    # the macros' clock inverters stay on the leaf that their tap chose
    if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    lappend sinks [list $iterm $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far_sink [list $x $y]
    }
  }
  if {[llength $sinks] < 2 && $far_distance < $split_distance * 1000} {
    continue
  }
  set near_center [list $driver_x $driver_y]
  set far_center $far_sink
  for {set round 0} {$round < 10} {incr round} {
    set far_group {}
    set near_count 0
    set far_sum_x 0
    set far_sum_y 0
    foreach sink $sinks {
      lassign $sink iterm x y
      set to_near [expr {abs($x - [lindex $near_center 0]) + abs($y - [lindex $near_center 1])}]
      set to_far [expr {abs($x - [lindex $far_center 0]) + abs($y - [lindex $far_center 1])}]
      if {$to_far < $to_near} {
        lappend far_group $iterm
        incr far_sum_x $x
        incr far_sum_y $y
      } else {
        incr near_count
      }
    }
    if {[llength $far_group] == 0} {
      break
    }
    set far_center [list [expr {$far_sum_x / [llength $far_group]}] \
      [expr {$far_sum_y / [llength $far_group]}]]
  }
  if {[llength $far_group] == 0} {
    continue
  }

  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set copy [odb::dbInst_create $block $master clock_split_buffer_$index]
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block clock_split_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far_group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}$far_center
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  puts [format "post_grt: %s split, %d of %d sinks to %s at (%.1f, %.1f)" $net_name \
    [llength $far_group] [llength $sinks] [$copy getName] \
    [expr {[lindex $far_center 0] / 1000.0}] [expr {[lindex $far_center 1] / 1000.0}]]
  incr index
}

# only the copies may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

foreach inst $new_cells {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 950 "[$net getName] has no route guides after the incremental global route"
  }
}
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
set slews [clock_sink_slews]
puts "post_grt: $index clock leaves split"
lassign [lindex $slews 0] worst_slew worst_pin
puts [format "post_grt: worst clock sink slew %.1f ps at %s after the split" $worst_slew \
  [get_full_name $worst_pin]]
