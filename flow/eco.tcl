# timing ECO on the routed database by threshold-voltage swaps only. The flavours of a
# cell share its layout apart from the implant layers, so the wires stay as routed and
# only the GDS is written again. The swaps are made here rather than by repair_timing,
# which crashes in the global router's callback on a database without global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed wires, extracted in a session of its own (eco_extract.tcl),
# because the extractor rewrites the wires of the database that it reads. After the clock
# step, the two nets of each sink buffer keep the old net's extraction.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_figures {label} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold at fast %.1f ps" $label $setup $tns $hold]
  return $setup
}
eco_figures before

# the faster flavour of a cell on a failing path. Clock gates keep theirs, since their
# delay is part of the balanced tree.
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    return ""
  }
  return $faster
}

# a faster flop shortens its own clock-to-output and setup, and so the hold paths from
# and into it: a flop is swapped only where the hold slack at the fast corner of its pin
# on the path stays above this. Cells that drive a clock net are never swapped.
set flop_hold_guard 15.0
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc faster_choice {inst pin} {
  set faster [faster_master [$inst getMaster]]
  if {$faster eq "" || [drives_clock $inst]} {
    return ""
  }
  if {[regexp {^(SDF|DFF)} [$faster getName]]} {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold < $::flop_hold_guard} {
      return ""
    }
  }
  return $faster
}

# a swap invalidates the timer's paths, so each pass chooses first and swaps after
proc swap_all {choices} {
  dict for {inst master} $choices {
    $inst swapMaster $master
  }
  return [dict size $choices]
}

# a path lists its pins from the endpoint back, and with propagated clocks also the clock
# tree up to the launching register, which stays as built: pins on a clock net, or on a
# net into a clock pin, are left out. Names are matched through the timer's own objects,
# since the database escapes the brackets of bus bits.
proc on_clock_net {pin} {
  set sta_net [get_net -of_objects $pin]
  if {$sta_net eq ""} {
    return 1
  }
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc data_pins {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {![on_clock_net $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock net slew: a clock buffer whose load pins come within 10 ps of the Liberty limit
# gets its faster flavour. This runs ahead of the setup and hold passes, because it moves
# the arrival of every register below it by a few ps.
set clock_slew_margin 10.0
sta::redirect_string_begin
report_check_types -max_slew -max_count 200
set slew_report [sta::redirect_string_end]
set clock_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
    continue
  }
  if {$slack >= $clock_slew_margin} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {$inst eq "NULL" || ![drives_clock $inst] || [dict exists $clock_drivers $inst]} {
    continue
  }
  set faster [faster_master [$inst getMaster]]
  if {$faster ne ""} {
    puts "eco: clock slew at $name, $slack ps from the limit, [$inst getName] to [$faster getName]"
    dict set clock_drivers $inst $faster
  }
}
puts "eco: [swap_all $clock_drivers] clock drivers swapped for slew"

set swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $path_ends] == 0} {
    break
  }
  # candidates from the paths first, since a hold search for the flops ends them
  set candidates {}
  foreach path_end $path_ends {
    set pins [data_pins $path_end]
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {![$pin is_driver] && $pin ne [lindex $pins 0]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![dict exists $candidates $inst]} {
        dict set candidates $inst $pin
      }
    }
  }

  set choices {}
  dict for {inst pin} $candidates {
    set faster [faster_choice $inst $pin]
    if {$faster ne ""} {
      dict set choices $inst $faster
    }
  }
  set pass_swaps [swap_all $choices]
  incr swapped $pass_swaps
  eco_figures "pass $pass, $pass_swaps swaps,"
  if {$pass_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to a faster threshold voltage"

# hold: the slower flavour of a cell on a failing hold path, where the setup slack of
# the paths through its pin can pay for it. A scan input fed straight from the previous
# flop of its chain has no cell between them, so the launching flop is slowed.
proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
    return ""
  }
  return $slower
}

set slowed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $path_ends] == 0} {
    break
  }

  # candidates from the hold paths first, since a setup search ends their paths
  set candidates {}
  foreach path_end $path_ends {
    foreach pin [data_pins $path_end] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [drives_clock $inst] || [dict exists $candidates $inst]} {
        continue
      }
      set slower [slower_master [$inst getMaster]]
      if {$slower ne ""} {
        dict set candidates $inst [list $pin $slower]
      }
    }
  }

  set choices {}
  dict for {inst candidate} $candidates {
    lassign $candidate pin slower
    set setup_paths [find_timing_paths -path_delay max -scenes slow -through $pin \
      -group_path_count 1]
    if {[llength $setup_paths] == 0} {
      continue
    }
    if {[[lindex $setup_paths 0] slack] * 1e12 > 25.0} {
      dict set choices $inst $slower
    }
  }
  set pass_swaps [swap_all $choices]
  incr slowed $pass_swaps
  eco_figures "hold pass $pass, $pass_swaps swaps,"
  if {$pass_swaps == 0} {
    break
  }
}
puts "eco: $slowed cells swapped to a slower threshold voltage"

# data slew: a net whose load pins come within slew_margin of the Liberty limit at either
# corner gets the faster flavour of its driver, where the hold slack through it allows.
# Such a net is long and its wire sets the slew, so this buys a few ps only.
set slew_margin 3.0
sta::redirect_string_begin
report_check_types -max_slew -max_count 50
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
    continue
  }
  if {$slack >= $slew_margin} {
    continue
  }
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {$inst eq "NULL" || [dict exists $slew_drivers $inst] || [drives_clock $inst]} {
    continue
  }
  set hold_paths [find_timing_paths -path_delay min -scenes fast -through $driver -group_path_count 1]
  if {[llength $hold_paths] > 0 && [[lindex $hold_paths 0] slack] * 1e12 < $flop_hold_guard} {
    puts "eco: slew at $name, $slack ps from the limit, driver kept for its hold slack"
    continue
  }
  set faster [faster_master [$inst getMaster]]
  if {$faster ne ""} {
    puts "eco: slew at $name, $slack ps from the limit, [$inst getName] to [$faster getName]"
    dict set slew_drivers $inst $faster
  }
}
puts "eco: [swap_all $slew_drivers] drivers swapped for slew"
eco_figures after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
