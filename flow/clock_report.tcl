# insertion delay and skew of each clock, and where the port registers and the macros sit
# against the mean arrival of the registers of their clock (rising edges, late)
set clock_report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
sta::redirect_file_begin $clock_report_file
foreach scene {slow fast} {
  puts "== $scene"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -setup -scenes $scene -digits 1
}
sta::redirect_file_end

proc clock_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc clock_pin_group {report label pins mean} {
  set arrivals [clock_pin_arrivals $pins]
  if {[llength $arrivals] == 0} {
    puts $report [format "%-24s none" $label]
    return
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%-24s %5d  min %7.1f  max %7.1f  from mean %+7.1f %+7.1f" $label \
    [llength $arrivals] $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
}

proc pins_named {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set report [open $clock_report_file a]
puts $report "\n== register groups at the slow corner (ps, rising edge at the pin)"
foreach clock {clk cfg_clk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match "*/u_ram/*" [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  set arrivals [clock_pin_arrivals $sinks]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
  puts $report [format "%s mean arrival %.1f over %d registers" $clock $mean [llength $arrivals]]
  clock_pin_group $report "$clock registers" $sinks $mean
  if {$clock eq "clk"} {
    clock_pin_group $report "order port registers" \
      [pins_named $sinks u_ingress/port_*] $mean
    clock_pin_group $report "report port registers" \
      [pins_named $sinks u_report/output_*] $mean
    puts $report "macro clock pins, on the falling edge of clk, which is a rise at the macro"
    clock_pin_group $report "macros" [pins_named [all_registers -clock_pins -clock $clock] */u_ram/clk] \
      [expr {$mean + 625.0}]
  } else {
    clock_pin_group $report "register port registers" \
      [pins_named $sinks u_config/port_*] $mean
  }
}
close $report
