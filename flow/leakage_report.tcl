# leakage of a routed database at SS, TT and FF, by class and flavour. The state
# probabilities of the leakage tables come from the timer's default activity, so the
# figures compare databases of one netlist and are not those of the storm's workload.
source $::env(FLOW_DIR)/recover_load.tcl
recover_load $::env(LEAKAGE_ODB) $::env(LEAKAGE_SDC) $::env(LEAKAGE_SPEF)

set scenes [lmap corner {slow typical fast} {sta::find_scene $corner}]

# classes first, then one corner at a time: the timer keeps the power of one corner, so a
# call for another corner computes every instance again
set keys [dict create]
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set class [cell_class $inst]
  if {$class eq "physical"} {
    continue
  }
  set flavour -
  if {$class ne "macros"} {
    set flavour [cell_flavour [$inst getMaster]]
    if {$flavour eq ""} {
      puts "leakage: [$inst getName] ([[$inst getMaster] getName]) has no flavour"
      exit 1
    }
  }
  dict set keys $sta_inst [list $class $flavour]
}

# sums by class and flavour
set sums [dict create]
dict for {sta_inst key} $keys {
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  dict set sums $key [lreplace [dict get $sums $key] 0 0 [expr {[lindex [dict get $sums $key] 0] + 1}]]
}
set column 1
foreach scene $scenes {
  dict for {sta_inst key} $keys {
    set row [dict get $sums $key]
    lset row $column [expr {[lindex $row $column] + [lindex [sta::instance_power $sta_inst $scene] 2]}]
    dict set sums $key $row
  }
  incr column
}

# one row a class and flavour, in uW, then the totals
set report [open $::env(LEAKAGE_REPORT) w]
puts $report "# leakage in uW of $::env(LEAKAGE_ODB)"
puts $report [join {class flavour cells SS TT FF} "\t"]
set standard {0 0.0 0.0 0.0}
set slvt {0 0.0 0.0 0.0}
foreach class {flops clock buffers logic macros} {
  foreach flavour {RVT LVT SLVT -} {
    set key [list $class $flavour]
    if {![dict exists $sums $key]} {
      continue
    }
    set row [dict get $sums $key]
    puts $report [join [list $class $flavour [lindex $row 0] \
      {*}[lmap watts [lrange $row 1 end] {format %.3f [expr {$watts * 1e6}]}]] "\t"]
    if {$class eq "macros"} {
      continue
    }
    foreach column {0 1 2 3} {
      lset standard $column [expr {[lindex $standard $column] + [lindex $row $column]}]
      if {$flavour eq "SLVT"} {
        lset slvt $column [expr {[lindex $slvt $column] + [lindex $row $column]}]
      }
    }
  }
}
puts $report [join [list standard all [lindex $standard 0] \
  {*}[lmap watts [lrange $standard 1 end] {format %.3f [expr {$watts * 1e6}]}]] "\t"]
puts $report [join [list slvt_share_pct all \
  [format %.2f [expr {100.0 * [lindex $slvt 0] / [lindex $standard 0]}]] \
  {*}[lmap column {1 2 3} {format %.2f [expr {100.0 * [lindex $slvt $column] / [lindex $standard $column]}]}]] "\t"]
close $report

set handle [open $::env(LEAKAGE_REPORT)]
puts [read $handle]
close $handle

# endpoints by setup slack at SS
if {[info exists ::env(LEAKAGE_SLACK)]} {
  set bins {0 10 25 50 100 200 430}
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 1e6] {
    set slack [expr {[$path_end slack] * 1e12}]
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  set histogram [open $::env(LEAKAGE_SLACK) w]
  puts $histogram [join {from_ps to_ps endpoints} "\t"]
  set low -inf
  foreach high [concat $bins inf] count $counts {
    puts $histogram [join [list $low $high $count] "\t"]
    set low $high
  }
  close $histogram
}
