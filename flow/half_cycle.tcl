# setup margin of the half-cycle paths for the flow's timing repairs, a trial that is off
# by default (HALF_CYCLE_MARGINS = 0 0 0)
# The banks and queues are clocked on the falling edge of clk, so their address, write and
# read paths run between opposite edges and carry 100.5 ps of setup uncertainty in the
# constraints. They lose more than any other paths between placement and the routed wires:
# on route-22's placement (repeated in route-23) the placement's repair left sell bank 3's
# reads at 0.0 ps and buy bank 3's address at +0.7 ps, its global routing stage ended with
# sell bank 3's reads at -34.2 ps, and the routed extraction read -62.7 ps before the ECO
# stage, with the sell book's reads into its engine record the worst paths after it.
# HALF_CYCLE_MARGINS gives the repair after placement, after the clock tree and after
# global routing a margin on these paths alone, on top of the flow's own setup margin, in
# ps; route-24 and route-25 ran with 60 40 20 (runs/route-23.rst). The constraints are put
# back before the stage writes its database, and the sign-off constraints are not touched.
proc half_cycle_setup {extra} {
  set channel [open $::env(FLOW_SDC)]
  set text [read $channel]
  close $channel
  set pattern {set_clock_uncertainty -rise_from \[get_clocks clk\] -fall_to \[get_clocks clk\] -setup ([0-9.]+)}
  if {![regexp $pattern $text -> base]} {
    utl::error FLW 960 "no setup uncertainty between opposite edges of clk in $::env(FLOW_SDC)"
  }
  set value [expr {$base + $extra}]
  set_clock_uncertainty -rise_from [get_clocks clk] -fall_to [get_clocks clk] -setup $value
  set_clock_uncertainty -fall_from [get_clocks clk] -rise_to [get_clocks clk] -setup $value
  utl::info FLW 961 [format "half-cycle setup uncertainty %.1f ps (%.1f ps of it margin)" $value $extra]
}

# the margin of a stage (place, cts or grt)
proc half_cycle_margin {stage} {
  set margins "0 0 0"
  if {[info exists ::env(HALF_CYCLE_MARGINS)] && [string trim $::env(HALF_CYCLE_MARGINS)] ne ""} {
    set margins $::env(HALF_CYCLE_MARGINS)
  }
  set index [lsearch -exact {place cts grt} $stage]
  if {[llength $margins] != 3 || $index < 0} {
    utl::error FLW 962 "HALF_CYCLE_MARGINS needs three figures in ps (placement, clock tree, global routing), not '$margins', and the stage is one of place, cts and grt"
  }
  set margin [lindex $margins $index]
  if {![string is double -strict $margin] || $margin < 0} {
    utl::error FLW 963 "HALF_CYCLE_MARGINS holds '$margin', not a margin in ps"
  }
  return $margin
}

# a timing repair with the stage's margin, then the constraints as they were; with no
# margin the repair runs on the constraints untouched
proc repair_half_cycle {stage args} {
  set extra [half_cycle_margin $stage]
  if {$extra == 0} {
    repair_timing_helper {*}$args
    return
  }
  half_cycle_setup $extra
  repair_timing_helper {*}$args
  half_cycle_setup 0.0
}
