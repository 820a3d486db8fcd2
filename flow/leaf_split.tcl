# clock leaf split, shared by the clock tree stage (flow/post_cts.tcl) and the global
# routing stage (flow/post_grt.tcl)
# A leaf net's far sinks, in groups of split_group_distance, each get a copy of the leaf
# driver at their centroid, fed from the same upper net, so no buffer level is added. A
# driver with no sink within split_keep_distance is moved to its sinks instead, and a
# leaf whose sinks all lie near its driver gives its farther half to a copy. The macros'
# clock inverters and the tree's dummy loads stay on the driver where the tree put them.
# the flow sources hook files inside a procedure, so what the procedures share is global
set ::split_keep_distance 25000
set ::split_group_distance 20000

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

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# the distance in um from a leaf net's driver to its farthest register clock pin, or -1
# for a net that drives no register
proc leaf_reach {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return -1
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set reach -1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0)}]
  }
  return $reach
}

# split or move the leaf net named net_name; copies are named clock_split_buffer_<tag><n>
# and their nets clock_split_net_<tag><n>, with n counted in ::split_index. Returns the
# instances that were created or moved, which the caller legalizes.
proc split_leaf {net_name tag} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set driver_inst [$driver getInst]
  lassign [iterm_xy $driver] driver_x driver_y

  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $::split_keep_distance} {
      lappend far [list $iterm $x $y $distance]
    } else {
      lappend near [list $iterm $x $y $distance]
    }
  }

  if {[llength $far] == 0} {
    set near [lsort -integer -index 3 $near]
    set half [expr {[llength $near] / 2}]
    set far [lrange $near $half end]
    set near [lrange $near 0 [expr {$half - 1}]]
  }
  if {[llength $far] == 0} {
    return {}
  }

  # far sinks in groups around the farthest one left
  set groups {}
  set rest [lsort -integer -decreasing -index 3 $far]
  while {[llength $rest] > 0} {
    lassign [lindex $rest 0] seed seed_x seed_y
    set group {}
    set others {}
    foreach sink $rest {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::split_group_distance} {
        lappend group $sink
      } else {
        lappend others $sink
      }
    }
    lappend groups $group
    set rest $others
  }

  if {[llength $near] == 0 && [llength $groups] == 1} {
    $driver_inst setLocation {*}[centroid [lindex $groups 0]]
    puts [format "leaf split: %s moved to its %d sinks" [$driver_inst getName] \
      [llength [lindex $groups 0]]]
    return [list $driver_inst]
  }
  set movable {}
  foreach group $groups {
    set index $::split_index
    incr ::split_index
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_split_buffer_$tag$index]
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block clock_split_net_$tag$index]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    lappend movable $copy
    puts [format "leaf split: %s split, %d sinks to %s" $net_name [llength $group] [$copy getName]]
  }
  return $movable
}
