set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# spread a group along one edge between two coordinates, in the order given, on the
# layer's track grid: M4 (horizontal) on west and east, M5 (vertical) on north and south
proc place_group {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set placed {}
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set layer M4; set x 0.12;        set y [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] }
      east  { set layer M4; set x [expr {$die_width - 0.12}]; set y [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] }
      south { set layer M5; set y 0.12;        set x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] }
      north { set layer M5; set y [expr {$die_height - 0.12}]; set x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] }
    }
    if {$layer eq "M4"} {
      set size {0.240 0.024}
    } else {
      set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    lappend placed [list $name $edge $layer $x $y]
    incr index
  }
  return $placed
}

# west: order port in the upper half, report port in the lower half, clock and reset between
set centre [expr {$::die_height / 2.0}]
set order_pins [place_group [concat [ports_of ord_data*] ord_valid ord_ready] west \
  [expr {$centre + 6.0}] [expr {$::die_height - 6.0}]]
place_group [concat [ports_of rpt_data*] rpt_valid rpt_ready] west 6.0 [expr {$centre - 6.0}]
place_group {rst_n clk} west [expr {$centre - 2.0}] [expr {$centre + 2.0}]

# macro edges that bound the north and south groups
proc macro_box {master_name pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e9
  set x1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    }
  }
  return [list $x0 $x1]
}
lassign [macro_box fakeram_256x128 {*ingress*}] ingress_x0 ingress_x1
lassign [macro_box fakeram_256x128 {*report*}] report_x0 report_x1
lassign [macro_box fakeram_256x64 {*buy*}] buy_x0 buy_x1

# north, west part: midpoint feed, between the ingress queue and the buy banks
place_group [concat [ports_of mid_price*] mid_valid] north \
  [expr {$ingress_x1 + 4.0}] [expr {$buy_x0 - 4.0}]

# south, west part: register port, west of the report queue
place_group [concat cfg_clk cfg_rst_n cfg_req cfg_write [ports_of cfg_addr*] [ports_of cfg_wdata*] \
  cfg_ack [ports_of cfg_rdata*]] south 4.0 [expr {$report_x0 - 4.0}]

# east: test
place_group [concat scan_en test_mode [ports_of scan_in*] [ports_of scan_out*]] east \
  [expr {$centre - 20.0}] [expr {$centre + 20.0}]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# order port pin order for the gateway, south to north, as placed
set handoff [open $::env(RESULTS_DIR)/order_port_pins.txt w]
puts $handoff "# pin edge layer x_um y_um"
foreach pin $order_pins {
  lassign $pin name edge layer
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $handoff [format "%-14s %s %s %.3f %.3f" $name $edge $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handoff
