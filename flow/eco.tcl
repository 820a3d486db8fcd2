# timing ECO on the routed database by threshold-voltage swaps only. The flavours of a
# cell share its layout apart from the implant layers, so the wires stay as routed and
# only the GDS is written again. The swaps are made here rather than by repair_timing,
# which crashes in the global router's callback on a database without global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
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

proc try_faster {inst pin} {
  set faster [faster_master [$inst getMaster]]
  if {$faster eq "" || [drives_clock $inst]} {
    return 0
  }
  if {[regexp {^(SDF|DFF)} [$faster getName]]} {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold < $::flop_hold_guard} {
      return 0
    }
  }
  $inst swapMaster $faster
  return 1
}

set swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $path_ends] == 0} {
    break
  }
  set pass_swaps 0
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {![$pin is_driver] && $pin ne [lindex $pins end]} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL"} {
        incr pass_swaps [try_faster $inst $pin]
      }
    }
  }
  incr swapped $pass_swaps
  eco_figures "pass $pass, $pass_swaps swaps,"
  if {$pass_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to a faster threshold voltage"

# hold: the slower flavour of a combinational cell on a failing hold path, where its
# setup slack can pay for it
proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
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
  set pass_swaps 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      set slower [slower_master [$inst getMaster]]
      set setup_slack [get_property $pin slack_max]
      if {$slower ne "" && $setup_slack ne "" && $setup_slack > 40.0} {
        $inst swapMaster $slower
        incr pass_swaps
      }
    }
  }
  incr slowed $pass_swaps
  eco_figures "hold pass $pass, $pass_swaps swaps,"
  if {$pass_swaps == 0} {
    break
  }
}
puts "eco: $slowed cells swapped to a slower threshold voltage"
eco_figures after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
