# each macro's clock inverter is hung on the register tree of clk, at the tap whose arrival
# best balances the macro's read paths against its address and write paths. Both are
# half-cycle paths, so a later macro clock moves slack from the reads to the inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_taps {block} {
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend taps $inst
          lappend next_nets $output
        }
      }
    }
    set nets $next_nets
  }
  return $taps
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [pin_value $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc macro_figures {macro_name tap} {
  set clock_pin [get_pins $macro_name/clk]
  set reads [worst_slack [get_pins $macro_name/rd_out*]]
  set input_pins {}
  foreach pattern {ce_in we_in addr_in* wd_in*} {
    lappend input_pins {*}[get_pins $macro_name/$pattern]
  }
  set inputs [worst_slack $input_pins]
  set arrival [pin_value $clock_pin arrival_max_rise]
  set tap_arrival [pin_value [get_pins [$tap getName]/Y] arrival_max_fall]
  if {$reads eq "" || $inputs eq "" || $arrival eq "" || $tap_arrival eq ""} {
    utl::error FLW 943 "macro $macro_name has no timed read, input or clock arrival"
  }
  return [list $arrival $tap_arrival $reads $inputs]
}

set taps [clock_taps $block]
if {![llength $taps]} {
  utl::error FLW 942 "no buffers found on the tree of clk"
}
set leaf_taps {}
foreach tap $taps {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_taps $tap
      break
    }
  }
}

# mean rising arrival of the registers of clk, for the report
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [pin_value $pin arrival_max_rise]
  if {$arrival ne "" && ![string match */u_ram/* [get_full_name $pin]]} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]

# inverters at the macro clock pins, in the pin channel beside the macro. INVx3 behind
# delay buffers gave 63 to 67 ps of slew at the buy banks' clock pins in route-3 (TT),
# over the 60 ps limit, so each gets a drive of 6.
set inverter_master [[ord::get_db] findMaster INVx6_ASAP7_75t_SL]
set inverter_of {}
foreach pair $::macro_clock_inverters {
  lassign $pair macro_name inverter_name
  dict set inverter_of $macro_name $inverter_name
  set macro [$block findInst $macro_name]
  set inverter [$block findInst $inverter_name]
  $inverter swapMaster $inverter_master
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [[$inverter getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $inverter setLocation $x $pin_y
  $inverter setPlacementStatus PLACED
}
detailed_placement

proc nearest {inst candidates} {
  lassign [centre_um $inst] x y
  set best ""
  set best_distance 1e9
  foreach candidate $candidates {
    lassign [centre_um $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# first on the nearest leaf of the tree, to measure the macro's paths
set first_tap {}
foreach pair $::macro_clock_inverters {
  lassign $pair macro_name inverter_name
  set inverter [$block findInst $inverter_name]
  set tap [nearest $inverter $leaf_taps]
  [$inverter findITerm A] connect [[$tap findITerm Y] getNet]
  dict set first_tap $macro_name $tap
}
estimate_parasitics -placement

# then, twice, at the tap whose arrival moves the macro clock by half the difference of
# the two slacks (later where the reads have more slack than the inputs), within reach of
# the inverter. Distance costs 0.3 ps a micron of wire.
set reach 120.0
set half_period [expr {0.5 * [get_property [get_clocks clk] period]}]
set report [open $::env(REPORTS_DIR)/4_macro_clock.rpt w]
puts $report [format "register mean arrival %.1f ps; macro arrivals against it plus half a period" $register_mean]
set current_tap $first_tap
set tried {}
foreach pass {1 2} {
  puts $report "\npass $pass"
  puts $report [format "%-40s %-30s %8s %8s %8s   %-30s %8s" macro tap arrival reads inputs "chosen tap" shift]
  set chosen_tap {}
  dict for {macro_name tap} $current_tap {
    set inverter [$block findInst [dict get $inverter_of $macro_name]]
    lassign [macro_figures $macro_name $tap] arrival tap_arrival reads inputs
    dict lappend tried $macro_name [list $tap [expr {min($reads, $inputs)}]]
    set shift [expr {($reads - $inputs) / 2.0}]
    set target [expr {$tap_arrival + $shift}]
    lassign [centre_um $inverter] x y
    set best $tap
    set best_cost 1e9
    foreach candidate $taps {
      lassign [centre_um $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach} {
        continue
      }
      set candidate_arrival [pin_value [get_pins [$candidate getName]/Y] arrival_max_fall]
      if {$candidate_arrival eq ""} {
        continue
      }
      set cost [expr {abs($candidate_arrival - $target) + 0.3 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    dict set chosen_tap $macro_name $best
    puts $report [format "%-40s %-30s %+8.1f %8.1f %8.1f   %-30s %+8.1f" $macro_name [$tap getName] \
      [expr {$arrival - $register_mean - $half_period}] $reads $inputs [$best getName] $shift]
  }
  dict for {macro_name tap} $chosen_tap {
    set input [[$block findInst [dict get $inverter_of $macro_name]] findITerm A]
    $input disconnect
    $input connect [[$tap findITerm Y] getNet]
  }
  estimate_parasitics -placement
  set current_tap $chosen_tap
}

# The macros move together, and a tap shared by two of them takes both inverters' load, so
# a pass can leave a macro worse than before it: in route-24 sell bank 3 went from 8.5 ps on
# its reads and 1.2 ps on its inputs to -33.1 and 41.5 ps in the second pass. With
# MACRO_TAP_KEEP = 1, a trial that is off by default, each macro then keeps, of the taps
# that it was measured on, the one whose worse side read best (route-25, runs/route-23.rst).
set kept 0
set tap_keep [expr {[info exists ::env(MACRO_TAP_KEEP)] && $::env(MACRO_TAP_KEEP) eq "1"}]
if {$tap_keep} {
  dict for {macro_name tap} $current_tap {
    lassign [macro_figures $macro_name $tap] arrival tap_arrival reads inputs
    dict lappend tried $macro_name [list $tap [expr {min($reads, $inputs)}]]
  }
  puts $report "\nkept"
} else {
  set tried {}
}
dict for {macro_name entries} $tried {
  lassign [lindex [lsort -real -decreasing -index 1 $entries] 0] best_tap best_side
  if {$best_tap ne [dict get $current_tap $macro_name]} {
    set input [[$block findInst [dict get $inverter_of $macro_name]] findITerm A]
    $input disconnect
    $input connect [[$best_tap findITerm Y] getNet]
    dict set current_tap $macro_name $best_tap
    incr kept
    puts $report [format "%-40s back on %-30s worse side %.1f ps when measured" $macro_name \
      [$best_tap getName] $best_side]
  }
}
if {$kept} {
  estimate_parasitics -placement
}

puts $report "\nresult"
puts $report [format "%-40s %-30s %8s %8s %8s" macro tap arrival reads inputs]
dict for {macro_name tap} $current_tap {
  lassign [macro_figures $macro_name $tap] arrival tap_arrival reads inputs
  puts $report [format "%-40s %-30s %+8.1f %8.1f %8.1f" $macro_name [$tap getName] \
    [expr {$arrival - $register_mean - $half_period}] $reads $inputs]
  utl::info FLW 944 [format "macro %s on %s, %+.1f ps from the register mean, reads %.1f ps, inputs %.1f ps" \
    $macro_name [$tap getName] [expr {$arrival - $register_mean - $half_period}] $reads $inputs]
}
close $report
