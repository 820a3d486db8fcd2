# clock leaf split
# The global router keeps only the upper clock nets on M5 to M7, so a leaf net reaches its
# registers on M2 to M4, and a sink far from its driver, or a leaf with many sinks, can
# break the clock slew limit once routed (route-6, 114.7 ps at TT). Such a leaf is split
# here on the global route's estimate. Its far sinks, in groups of 20 um, each get a copy
# of the driver at their centroid, fed from the same upper net, so no buffer level is
# added. A driver with no sink near it is moved to its sinks instead, and a leaf that is
# heavy rather than long gives its farther half to a copy. The trigger of 40 ps at SS is
# well under the limit because route-6's routed slews read up to 1.3 times this estimate.
# the flow sources this file inside a procedure, so what the procedures below share is global
set block [ord::get_db_block]
set ::block $block
set split_slew 40.0
set split_distance 45.0
set keep_distance 25000
set group_distance 20000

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

proc report_slews {slews label} {
  foreach entry [lrange $slews 0 4] {
    lassign $entry slew pin
    puts [format "post_grt: %s %.1f ps at %s" $label $slew [get_full_name $pin]]
  }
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

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Only the new and moved cells may move: the rest is locked around the detailed placement,
# and the incremental global route routes the nets that changed. Each moved cell's output
# net must have guides afterwards.
proc legalize_and_route {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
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

  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [llength [[$iterm getNet] getGuides]] == 0} {
        utl::error FLW 950 "[[$iterm getNet] getName] has no route guides after the incremental global route"
      }
    }
  }
}

set index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set slews [clock_sink_slews]
  report_slews $slews "pass $pass, before"

  # leaves to split
  set leaves {}
  foreach entry $slews {
    lassign $entry slew pin
    set sink [sta::sta_to_db_pin $pin]
    set net [$sink getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $leaves [$net getName]]} {
      continue
    }
    lassign [iterm_xy $sink] sink_x sink_y
    lassign [iterm_xy $driver] driver_x driver_y
    set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / 1000.0}]
    if {$slew <= $split_slew && $distance <= $split_distance} {
      continue
    }
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      puts [format "post_grt: %s (%.1f ps) is driven by %s, left alone" [get_full_name $pin] \
        $slew [[$driver getInst] getName]]
      continue
    }
    dict set leaves [$net getName] 1
  }
  if {[dict size $leaves] == 0} {
    break
  }

  global_route -start_incremental
  set movable {}
  foreach net_name [dict keys $leaves] {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set driver_inst [$driver getInst]
    lassign [iterm_xy $driver] driver_x driver_y

    # the macros' clock inverters and the tree's dummy loads stay where the tree put them
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $keep_distance} {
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

    # far sinks in groups around the farthest one left
    set groups {}
    set rest [lsort -integer -decreasing -index 3 $far]
    while {[llength $rest] > 0} {
      lassign [lindex $rest 0] seed seed_x seed_y
      set group {}
      set others {}
      foreach sink $rest {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_distance} {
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
      lappend movable $driver_inst
      puts [format "post_grt: %s moved to its %d sinks" [$driver_inst getName] \
        [llength [lindex $groups 0]]]
      continue
    }
    foreach group $groups {
      set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_split_buffer_$index]
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block clock_split_net_$index]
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
      puts [format "post_grt: %s split, %d sinks to %s" $net_name [llength $group] [$copy getName]]
      incr index
    }
  }

  legalize_and_route $movable
}

estimate_parasitics -global_routing
puts "post_grt: $index driver copies"
report_slews [clock_sink_slews] "after"

# the limit binds at register clock pins, and the copies' inputs are only reported
set copy_slew 0.0
foreach inst [$block getInsts] {
  if {[string match clock_split_buffer_* [$inst getName]]} {
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    set copy_slew [expr {max($copy_slew, $slew)}]
  }
}
puts [format "post_grt: worst copy input slew %.1f ps" $copy_slew]

# data net split
# A long select net of the books reads up to 1.33 times the global route's estimate once
# routed (route-7: u_sell_book/net15922, 49 loads behind a BUFx10, 250.6 ps on the
# estimate and 332.2 ps at FF at sign-off against 320), which the repair above, with its
# 20% slew margin, cannot see. A net of at least data_split_loads loads whose farthest
# load reads more than data_split_slew on the estimate is cut in two by location, and the
# half farther from the driver gets a copy of the driver at its centroid, fed from the
# driver's own inputs, so no logic level is added. Registers are never copied.
set ::data_split_slew 200.0
set ::data_split_loads 8

# every load pin over the trigger, by net; pins are taken from the timer and mapped to the
# database, since instance names with brackets do not survive a lookup by name
proc data_split_candidates {} {
  set worst {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::data_split_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
  }
  set candidates {}
  dict for {name entry} $worst {
    lassign $entry slew pin
    set net [$::block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0
        || [$net getITermCount] <= $::data_split_loads} {
      puts [format "post_grt: data %.1f ps at %s (%s), not a net to split" $slew $pin $name]
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} {
      puts [format "post_grt: data %.1f ps at %s (%s), driven by %s, left alone" $slew $pin \
        $name [$master getName]]
      continue
    }
    lappend candidates [list $slew $name $pin]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# two groups by location: seeded at the load farthest from the driver and the load farthest
# from that one, then five rounds of assignment to the nearer centroid
proc two_groups {loads} {
  set seed_a [lindex [lsort -integer -decreasing -index 3 $loads] 0]
  set a [lrange $seed_a 1 2]
  set best -1
  foreach load $loads {
    set distance [expr {abs([lindex $load 1] - [lindex $a 0]) + abs([lindex $load 2] - [lindex $a 1])}]
    if {$distance > $best} {
      set best $distance
      set b [lrange $load 1 2]
    }
  }
  for {set round 0} {$round < 5} {incr round} {
    set group_a {}
    set group_b {}
    foreach load $loads {
      lassign $load iterm x y
      set to_a [expr {abs($x - [lindex $a 0]) + abs($y - [lindex $a 1])}]
      set to_b [expr {abs($x - [lindex $b 0]) + abs($y - [lindex $b 1])}]
      if {$to_a <= $to_b} {
        lappend group_a $load
      } else {
        lappend group_b $load
      }
    }
    if {[llength $group_a] == 0 || [llength $group_b] == 0} {
      break
    }
    set a [centroid $group_a]
    set b [centroid $group_b]
  }
  return [list $group_a $group_b]
}

set candidates [data_split_candidates]
foreach entry [lrange $candidates 0 9] {
  lassign $entry slew net_name pin
  puts [format "post_grt: data before %.1f ps at %s (%s)" $slew $pin $net_name]
}
set data_index 0
if {[llength $candidates] > 0} {
  global_route -start_incremental
  set movable {}
  foreach entry $candidates {
    lassign $entry slew net_name
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set driver_inst [$driver getInst]
    lassign [iterm_xy $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    lassign [two_groups $loads] group_a group_b
    if {[llength $group_a] == 0 || [llength $group_b] == 0} {
      puts "post_grt: $net_name has its loads in one place, left alone"
      continue
    }
    # the group whose centroid is farther from the driver goes to the copy
    lassign [centroid $group_a] ax ay
    lassign [centroid $group_b] bx by
    if {abs($ax - $driver_x) + abs($ay - $driver_y) > abs($bx - $driver_x) + abs($by - $driver_y)} {
      set group $group_a
    } else {
      set group $group_b
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] data_split_copy_$data_index]
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block data_split_net_$data_index]
    $copy_net setSigType SIGNAL
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    lappend movable $copy
    puts [format "post_grt: %s (%.1f ps) split, %d of %d loads to %s" $net_name $slew \
      [llength $group] [llength $loads] [$copy getName]]
    incr data_index
  }
  legalize_and_route $movable
  estimate_parasitics -global_routing
}
puts "post_grt: $data_index data driver copies"
foreach entry [lrange [data_split_candidates] 0 4] {
  lassign $entry slew net_name pin
  puts [format "post_grt: data after %.1f ps at %s (%s)" $slew $pin $net_name]
}

# hold on the split tree
# A copy lengthens its upper clock net, so its registers are clocked later than the hold
# repair before this step assumed (-18.6 ps at FF in route-7), and hold is repaired again.
# The placement estimate comes first, because after the edits above repair_timing stops
# with EST-0104 on the global route's estimate alone. As after the flow's own repair, the
# new buffers are legalized and routed by an incremental global route.
proc hold_figures {label} {
  foreach scene {slow fast} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    puts [format "post_grt: hold %s at %s %.1f ps" $label $scene $slack]
  }
}
estimate_parasitics -global_routing
hold_figures before
set before_insts [llength [$block getInsts]]
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts "post_grt: [expr {[llength [$block getInsts]] - $before_insts}] cells added by the hold repair"
hold_figures after
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1
      && [llength [$net getGuides]] == 0} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "post_grt: [$net getName] has no route guides"
    }
  }
}
if {$unrouted > 0} {
  utl::error FLW 951 "$unrouted signal nets have no route guides after the hold repair"
}
write_guides $::env(RESULTS_DIR)/route.guide
