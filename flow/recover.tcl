# leakage recovery on the ECO stage's routed database by swaps to a slower flavour of the
# same footprint (SLVT to LVT, LVT to RVT). No cell moves and no wire changes, so only the
# GDS is written again.
source $::env(FLOW_DIR)/recover_load.tcl
recover_load $::env(RECOVER_INPUT).odb $::env(RECOVER_INPUT).sdc $::env(RESULTS_DIR)/5_6_recover_before.spef
set db [ord::get_db]
set block [ord::get_db_block]

# guards
set setup_guard 10.0
set hold_guard 2.0
# the flow's repair margin, 20% under the kit's 320 ps transition limit
set slew_limit 256.0
set batch_count 8

# delay added by a swap, as a share of the cell's delay at SS. Each is the 90th percentile
# of the change that 300 sampled swaps of its kind gave on this design at SS, rounded up.
set delay_factor {SL 0.35 L 0.45 flop 0.40}
set slew_factor 0.25
set core_period 1250.0

# a path of clk through a cell with this much slack stays over the guard even when every
# cell on it is slowed. Its data delay is at most the period plus 100 ps of clock skew less
# its slack, and the largest factor above gives 0.45 * (1250 + 100 - 430) = 414 ps, under
# the 420 ps that the guard leaves.
set free_slack 430.0

# average leakage of each cell at SS over its leakage states, from the Liberty
proc liberty_leakage {files} {
  set table [dict create]
  foreach file $files {
    set stream [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $stream
    }
    set cell ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        dict set table $cell {0.0 0}
      } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> value]} {
        lassign [dict get $table $cell] sum states
        dict set table $cell [list [expr {$sum + $value}] [incr states]]
      }
    }
    close $stream
  }
  dict for {cell entry} $table {
    lassign $entry sum states
    dict set table $cell [expr {$states ? $sum / $states : 0.0}]
  }
  return $table
}
set cell_leakage [liberty_leakage $::env(WC_NLDM_LIB_FILES)]

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  set slower [$::db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
    return ""
  }
  return $slower
}

proc pin_arrival {pin} {
  set latest 0.0
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && $arrival > $latest && $arrival < 1e6} {
      set latest $arrival
    }
  }
  return $latest
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e9
  }
  return $value
}

proc is_clock_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set db_net [sta::sta_to_db_net $net]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
}

# worst hold slack of the paths through a net, read at its driver, and of the registers on
# a clock leaf, read at their data pins and outputs
set net_hold [dict create]
proc net_hold_slack {net} {
  set name [get_full_name $net]
  if {![dict exists $::net_hold $name]} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set worst [expr {min($worst, [pin_figure $pin slack_min])}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set worst [expr {min($worst, [pin_figure $port slack_min])}]
    }
    dict set ::net_hold $name $worst
  }
  return [dict get $::net_hold $name]
}

set leaf_hold [dict create]
proc leaf_hold_slack {net} {
  set name [get_full_name $net]
  if {![dict exists $::leaf_hold $name]} {
    set worst 1e9
    foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach pin [get_pins -of_objects [$sink instance]] {
        if {![is_clock_pin $pin]} {
          set worst [expr {min($worst, [pin_figure $pin slack_min])}]
        }
      }
    }
    dict set ::leaf_hold $name $worst
  }
  return [dict get $::leaf_hold $name]
}

proc load_slew {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [pin_figure $load slew_max])}]
  }
  return $worst
}

# candidates: cells off the clock network with a slower flavour, whose nets and clock leaf
# keep the hold guard, and whose loads keep the slew guard. Each carries its slack at SS,
# its delay added at SS and its leakage saved at SS.
proc find_candidates {kept} {
  set scene [sta::find_scene slow]
  set candidates [dict create]
  foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [get_full_name $sta_inst]
    if {[dict exists $kept $name]} {
      continue
    }
    set master [$inst getMaster]
    set slower [slower_master $master]
    if {$slower eq "" || [on_clock_network $inst]} {
      continue
    }
    set flop [$master isSequential]
    set slack 1e9
    set outputs {}
    set input_arrival 0.0
    set clock_edges {}
    set guarded 0
    set domains {}
    foreach pin [get_pins -of_objects $sta_inst] {
      set direction [get_property $pin direction]
      if {[is_clock_pin $pin]} {
        if {[leaf_hold_slack [get_nets -of_objects $pin]] < $::hold_guard} {
          set guarded 1
        }
        set clock_edges [list [pin_figure $pin arrival_max_rise] [pin_figure $pin arrival_max_fall]]
        continue
      }
      set slack [expr {min($slack, [pin_figure $pin slack_max])}]
      lappend domains {*}[lmap clock [get_property $pin clock_domains] {get_full_name $clock}]
      if {$direction eq "output"} {
        lappend outputs $pin
      } elseif {$direction eq "input"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [net_hold_slack $net] < $::hold_guard} {
          set guarded 1
        }
        set input_arrival [expr {max($input_arrival, [pin_arrival $pin])}]
      }
    }
    if {$guarded || $slack < $::setup_guard + 1.0} {
      continue
    }
    set output_arrival 0.0
    set slew 0.0
    foreach pin $outputs {
      set output_arrival [expr {max($output_arrival, [pin_arrival $pin])}]
      set slew [expr {max($slew, [load_slew $pin])}]
    }
    if {$slew * (1.0 + $::slew_factor) > $::slew_limit} {
      continue
    }
    regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour
    if {$flop} {
      # clock to output, from the edge that launches it
      set clock_arrival 0.0
      foreach edge $clock_edges {
        if {$edge < $output_arrival && $edge > $clock_arrival} {
          set clock_arrival $edge
        }
      }
      set delay [expr {$output_arrival - $clock_arrival}]
      set factor [dict get $::delay_factor flop]
    } else {
      set delay [expr {$output_arrival - $input_arrival}]
      set factor [dict get $::delay_factor $flavour]
    }
    set added [expr {max(1.0, $factor * $delay)}]
    set leakage [lindex [sta::instance_power $sta_inst $scene] 2]
    set ratio [expr {[dict get $::cell_leakage [$slower getName]] / [dict get $::cell_leakage [$master getName]]}]
    set saved [expr {$leakage * (1.0 - $ratio)}]
    set core_only [expr {[llength [lsort -unique $domains]] == 1 && [lindex $domains 0] eq "clk"}]
    dict set candidates $name [dict create inst $inst sta_inst $sta_inst master $master slower $slower slack $slack \
      delay $delay added $added saved $saved rank [expr {$saved / $added}] core_only $core_only \
      flavour $flavour slew $slew outputs $outputs]
  }
  return $candidates
}

# a path's pins from its endpoint back, without the clock tree that launches it
proc data_instances {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [is_clock_pin $pin]} {
      continue
    }
    lappend names [get_full_name [$pin instance]]
  }
  return [lsort -unique $names]
}

# the worst path through a cell, traced by the least slack: back through each cell's data
# input of least slack to the driver of its net, and on through the load of least slack and
# that cell's output of least slack, to the registers, macros or ports at its ends. For a
# cell with one output this is exactly the timer's worst path, since an input's slack is
# the output's required time less that input's arrival and arc.
proc stops_path {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc least_slack {pins} {
  set best ""
  set worst 1e9
  foreach pin $pins {
    set slack [pin_figure $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set best $pin
    }
  }
  return $best
}

proc data_pins_of {sta_inst direction} {
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == $direction"] {
    if {![is_clock_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_path {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  set names [list [get_full_name $sta_inst]]
  set start [least_slack [concat [data_pins_of $sta_inst input] [data_pins_of $sta_inst output]]]
  if {$start eq ""} {
    return {}
  }
  set sequential [stops_path $inst]
  set from_input [expr {[get_property $start direction] eq "input"}]

  # back to the launch
  if {!$sequential || $from_input} {
    set input [expr {$from_input ? $start : [least_slack [data_pins_of $sta_inst input]]}]
    for {set step 0} {$input ne "" && $step < 200} {incr step} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [$driver instance]
      set names [linsert $names 0 [get_full_name $cell]]
      if {[stops_path [sta::sta_to_db_inst $cell]]} {
        break
      }
      set input [least_slack [data_pins_of $cell input]]
    }
  }

  # on to the capture
  if {!$from_input} {
    set output [expr {$sequential ? $start : [least_slack [data_pins_of $sta_inst output]]}]
    for {set step 0} {$output ne "" && $step < 200} {incr step} {
      set load [least_slack [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]]
      if {$load eq ""} {
        break
      }
      set cell [$load instance]
      lappend names [get_full_name $cell]
      if {[stops_path [sta::sta_to_db_inst $cell]]} {
        break
      }
      set output [least_slack [data_pins_of $cell output]]
    }
  }
  return $names
}

proc swap_to {candidate master} {
  [dict get $candidate inst] swapMaster $master
}

proc setup_figure {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

proc hold_figures {} {
  return [lmap corner {slow typical fast} {expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}}]
}

# data pins over a slew at SS or FF, with their slew, from the worst pins of the timer's
# slew report
proc pin_named {name} {
  return [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
}

proc high_slews {{floor 256.0}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 400
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      set pin [pin_named $name]
      if {$slew > $floor && $pin ne "" && ![dict exists $pins $name] && ![is_clock_pin $pin]} {
        dict set pins $name $slew
      }
    }
  }
  return $pins
}

proc data_slew {} {
  set worst 0.0
  dict for {name slew} [high_slews 0.0] {
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc standard_leakage {} {
  set scene [sta::find_scene slow]
  set total 0.0
  foreach sta_inst [get_cells *] {
    set class [cell_class [sta::sta_to_db_inst $sta_inst]]
    if {$class ni {physical macros}} {
      set total [expr {$total + [lindex [sta::instance_power $sta_inst $scene] 2]}]
    }
  }
  return $total
}

set start_slews [high_slews]
set leakage_start [standard_leakage]
lassign [hold_figures] hold_slow hold_typical hold_fast
puts [format "recover: start, leakage at SS %.1f uW, setup at SS %.1f ps, hold %.1f / %.1f / %.1f ps at SS / TT / FF, data slew %.1f ps" \
  [expr {$leakage_start * 1e6}] [setup_figure] $hold_slow $hold_typical $hold_fast [data_slew]]

# swaps that a batch undid stay as they are
set kept [dict create]
set leakage $leakage_start
set swapped {SL 0 L 0}

for {set batch 1} {$batch <= $batch_count} {incr batch} {
  set candidates [find_candidates $kept]

  # every path of clk under the free slack, the worst to each endpoint, with its budget
  set budget [dict create]
  set path_slack [dict create]
  set on_paths [dict create]
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $free_slack]
  set index 0
  foreach path_end $path_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    dict set budget $index [expr {$slack - $setup_guard}]
    dict set path_slack $index $slack
    foreach name [data_instances $path_end] {
      if {[dict exists $candidates $name]} {
        dict lappend on_paths $name $index
      }
    }
    incr index
  }

  # a candidate whose worst path is not the worst to its endpoint gets that path traced,
  # and shares it like the listed ones
  set traced 0
  set traced_keys [dict create]
  dict for {name candidate} $candidates {
    set slack [dict get $candidate slack]
    if {$slack >= $free_slack && [dict get $candidate core_only]} {
      continue
    }
    set listed 0
    foreach path [expr {[dict exists $on_paths $name] ? [dict get $on_paths $name] : {}}] {
      if {[dict get $path_slack $path] <= $slack + 1.0} {
        set listed 1
      }
    }
    if {$listed} {
      continue
    }
    set names [worst_path [dict get $candidate sta_inst]]
    if {[llength $names] == 0} {
      continue
    }
    incr traced
    set key [list [lindex $names 0] [lindex $names end] [llength $names] [format %.1f $slack]]
    if {[dict exists $traced_keys $key]} {
      set path [dict get $traced_keys $key]
    } else {
      set path $index
      incr index
      dict set traced_keys $key $path
      dict set budget $path [expr {$slack - $setup_guard}]
      dict set path_slack $path $slack
      foreach other $names {
        if {[dict exists $candidates $other]} {
          dict lappend on_paths $other $path
        }
      }
    }
    if {$name ni $names} {
      dict lappend on_paths $name $path
    }
  }

  # best rank first: a swap is charged to the worst path through it and to every listed
  # path that it lies on, and goes ahead while each of them has the budget left. A cell
  # whose worst path is not listed takes the share of its own slack that its delay has in
  # a path of the period.
  set order [lsort -real -decreasing -index 1 [lmap {name candidate} $candidates {list $name [dict get $candidate rank]}]]
  set chosen {}
  foreach entry $order {
    set name [lindex $entry 0]
    set candidate [dict get $candidates $name]
    set slack [dict get $candidate slack]
    set added [dict get $candidate added]
    set paths [expr {[dict exists $on_paths $name] ? [dict get $on_paths $name] : {}}]
    if {$slack >= $free_slack && [dict get $candidate core_only]} {
      lappend chosen $name
      continue
    }
    set listed 0
    foreach path $paths {
      if {[dict get $path_slack $path] <= $slack + 1.0} {
        set listed 1
      }
    }
    if {!$listed} {
      set share [expr {($slack - $setup_guard) * [dict get $candidate delay] / max($core_period - $slack, 100.0)}]
      if {$added > $share || ![dict get $candidate core_only]} {
        continue
      }
    }
    set fits 1
    foreach path $paths {
      if {[dict get $budget $path] < $added} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach path $paths {
      dict set budget $path [expr {[dict get $budget $path] - $added}]
    }
    lappend chosen $name
  }
  if {[llength $chosen] == 0} {
    puts "recover: batch $batch, no candidate fits"
    break
  }

  set batch_set [dict create]
  foreach name $chosen {
    set candidate [dict get $candidates $name]
    swap_to $candidate [dict get $candidate slower]
    dict set batch_set $name $candidate
  }

  # setup: the lowest-ranked swaps of the batch on each path under the guard are undone
  # until their estimated delay covers the path's shortfall
  set undone [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set round_undone 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$setup_guard - 0.001}]] {
      set shortfall [expr {$setup_guard - [$path_end slack] * 1e12}]
      set on_path {}
      foreach name [data_instances $path_end] {
        if {[dict exists $batch_set $name] && ![dict exists $undone $name]} {
          lappend on_path [list $name [dict get $batch_set $name rank]]
        }
      }
      foreach entry [lsort -real -increasing -index 1 $on_path] {
        if {$shortfall <= 0} {
          break
        }
        set name [lindex $entry 0]
        dict set undone $name setup
        set shortfall [expr {$shortfall - [dict get $batch_set $name added]}]
        incr round_undone
      }
    }
    dict for {name reason} $undone {
      set candidate [dict get $batch_set $name]
      if {[[dict get $candidate inst] getMaster] ne [dict get $candidate master]} {
        swap_to $candidate [dict get $candidate master]
      }
    }
    if {$round_undone == 0} {
      break
    }
  }

  # hold at SS, TT and FF: swaps on a failing path, on its nets' loads, on its clock
  # leaves or in the endpoint's fan-in are undone
  for {set round 1} {$round <= 10} {incr round} {
    set round_undone 0
    foreach path_end [find_timing_paths -path_delay min -scenes {slow typical fast} \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001] {
      set suspects {}
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          lappend suspects [get_full_name [$load instance]]
        }
      }
      set endpoint [[$path_end path] pin]
      foreach cell [get_fanin -to $endpoint -only_cells -flat] {
        lappend suspects [get_full_name $cell]
      }
      foreach name [lsort -unique $suspects] {
        if {[dict exists $batch_set $name] && ![dict exists $undone $name]} {
          dict set undone $name hold
          swap_to [dict get $batch_set $name] [dict get $batch_set $name master]
          incr round_undone
        }
      }
    }
    if {$round_undone == 0} {
      break
    }
  }

  # data slew: a swapped driver keeps its loads within the limit, or no worse than before
  dict for {name candidate} $batch_set {
    if {[dict exists $undone $name]} {
      continue
    }
    set slew 0.0
    foreach pin [dict get $candidate outputs] {
      set slew [expr {max($slew, [load_slew $pin])}]
    }
    if {$slew > $slew_limit && $slew > [dict get $candidate slew] + 0.01} {
      dict set undone $name slew
      swap_to $candidate [dict get $candidate master]
    }
  }

  # a pin already over the limit may not get worse either, so the swaps that drive it or
  # drive its driver's inputs are undone
  dict for {name slew} [high_slews] {
    if {[dict exists $start_slews $name] && $slew <= [dict get $start_slews $name] + 0.05} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [pin_named $name]] -filter "direction == output"] {
      set cell [$driver instance]
      set suspects [list [get_full_name $cell]]
      foreach input [data_pins_of $cell input] {
        foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend suspects [get_full_name [$upstream instance]]
        }
      }
      foreach suspect $suspects {
        if {[dict exists $batch_set $suspect] && ![dict exists $undone $suspect]} {
          dict set undone $suspect slew
          swap_to [dict get $batch_set $suspect] [dict get $batch_set $suspect master]
        }
      }
    }
  }

  # figures of the batch
  set counts {SL 0 L 0}
  set undone_counts {setup 0 hold 0 slew 0}
  dict for {name candidate} $batch_set {
    if {[dict exists $undone $name]} {
      dict set kept $name 1
      dict incr undone_counts [dict get $undone $name]
    } else {
      dict incr counts [dict get $candidate flavour]
      dict incr swapped [dict get $candidate flavour]
    }
  }
  set leakage [standard_leakage]
  lassign [hold_figures] hold_slow hold_typical hold_fast
  puts "recover: batch $batch, [llength $chosen] of [dict size $candidates] candidates chosen, [dict size $traced_keys] worst paths traced for $traced of them"
  puts [format "recover: batch %d, %d SLVT to LVT and %d LVT to RVT, undone %d for setup, %d for hold, %d for slew; leakage at SS %.1f uW (%.1f%% below the start), setup at SS %.1f ps, hold %.1f / %.1f / %.1f ps at SS / TT / FF, data slew %.1f ps" \
    $batch [dict get $counts SL] [dict get $counts L] [dict get $undone_counts setup] \
    [dict get $undone_counts hold] [dict get $undone_counts slew] [expr {$leakage * 1e6}] \
    [expr {100.0 * (1.0 - $leakage / $leakage_start)}] [setup_figure] $hold_slow $hold_typical $hold_fast [data_slew]]
  set net_hold [dict create]
  set leaf_hold [dict create]
  if {[dict get $counts SL] + [dict get $counts L] < 100} {
    break
  }
}
puts "recover: [dict get $swapped SL] cells from SLVT to LVT and [dict get $swapped L] from LVT to RVT"

# the ECO stage's hold pass: the slower flavour of a cell on a failing hold path, where the
# setup slack of the paths through its pin can pay for it
set slowed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set path_ends [find_timing_paths -path_delay min -scenes {slow typical fast} -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $path_ends] == 0} {
    break
  }
  set choices {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port] || [is_clock_pin $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [on_clock_network $inst] || [dict exists $choices $inst]} {
        continue
      }
      set slower [slower_master [$inst getMaster]]
      if {$slower eq ""} {
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1]
      if {[llength $setup_paths] > 0 && [[lindex $setup_paths 0] slack] * 1e12 > 25.0} {
        dict set choices $inst $slower
      }
    }
  }
  dict for {inst slower} $choices {
    $inst swapMaster $slower
  }
  incr slowed [dict size $choices]
  lassign [hold_figures] hold_slow hold_typical hold_fast
  puts [format "recover: hold pass %d, %d swaps, setup at SS %.1f ps, hold %.1f / %.1f / %.1f ps at SS / TT / FF" \
    $pass [dict size $choices] [setup_figure] $hold_slow $hold_typical $hold_fast]
  if {[dict size $choices] == 0} {
    break
  }
}
puts "recover: $slowed cells slowed for hold"

set leakage [standard_leakage]
lassign [hold_figures] hold_slow hold_typical hold_fast
puts [format "recover: end, leakage at SS %.1f uW (%.1f%% below the start), setup at SS %.1f ps, hold %.1f / %.1f / %.1f ps at SS / TT / FF, data slew %.1f ps" \
  [expr {$leakage * 1e6}] [expr {100.0 * (1.0 - $leakage / $leakage_start)}] [setup_figure] \
  $hold_slow $hold_typical $hold_fast [data_slew]]

write_db $::env(RESULTS_DIR)/5_route.odb
