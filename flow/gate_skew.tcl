# clock gate skew on the built tree
# The tree builder balances a gated branch by clocking its clock gate early, by the delay
# of the gate and of the branch's own tree below it. An enable that comes from an input
# port, whose budget counts from the mean register arrival (constraints/flow.sdc), then
# loses that whole lead: on route-33's clock tree the report queue's 16 slot gates are
# clocked about 200 ps before the mean, and their enables, from rpt_ready through six
# cells, missed setup at SS by up to 48.0 ps at the end of the global routing stage,
# while every register behind them had over 800 ps of setup slack on its outputs.
# A clock gate whose enable misses setup by more than gate_skew_trigger ps, and whose
# registers launch with at least gate_skew_room ps of setup slack, is clocked later here
# by up to gate_skew_max_buffers buffers in front of its clock pin, added one at a time
# until the enable has gained gate_skew_target ps. Its registers are clocked later by the
# same delay: paths into them gain it, paths out of them lose it, and the hold repair
# that follows in this stage sees the new arrivals.
# the flow sources hook files inside a procedure, so what the procedures share is global
set ::gate_skew_trigger 0.0
set ::gate_skew_room 300.0
set ::gate_skew_target 60.0
set ::gate_skew_max_buffers 3
set ::gate_skew_master BUFx4_ASAP7_75t_L
set ::gate_skew_index 0

# registers below a clock gate's output, through the tree's buffers and inverters
proc gate_skew_registers {iterm} {
  set registers {}
  foreach sink [[$iterm getNet] getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend registers {*}[gate_skew_registers $out]
        }
      }
    } else {
      lappend registers $inst
    }
  }
  return $registers
}

proc gate_skew_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# worst setup slack of the paths launched by the registers
proc gate_skew_launch_slack {registers} {
  set worst ""
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [gate_skew_slack [$inst getName]/[[$iterm getMTerm] getName]]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# one buffer between a clock gate's clock pin and its driver, at the gate
proc gate_skew_buffer {gate} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set master [[ord::get_db] findMaster $::gate_skew_master]
  set buffer [odb::dbInst_create $block $master gate_skew_buffer_$::gate_skew_index]
  set buffer_net [odb::dbNet_create $block gate_skew_net_$::gate_skew_index]
  incr ::gate_skew_index
  $buffer_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [gate_skew_slack [$inst getName]/ENA]
  if {$enable eq "" || $enable >= $::gate_skew_trigger} {
    continue
  }
  set launch [gate_skew_launch_slack [gate_skew_registers [$inst findITerm GCLK]]]
  if {$launch eq "" || $launch < $::gate_skew_room} {
    puts [format "gate_skew: %s enable %.1f ps, registers launch at %s ps, left alone" \
      [$inst getName] $enable [expr {$launch eq "" ? "untimed" : [format %.1f $launch]}]]
    continue
  }
  dict set gates $inst $enable
}

set pending [dict keys $gates]
for {set round 1} {$round <= $::gate_skew_max_buffers && [llength $pending] > 0} {incr round} {
  foreach gate $pending {
    gate_skew_buffer $gate
  }
  estimate_parasitics -placement
  set next {}
  foreach gate $pending {
    set gain [expr {[gate_skew_slack [$gate getName]/ENA] - [dict get $gates $gate]}]
    if {$gain < $::gate_skew_target} {
      lappend next $gate
    }
  }
  set pending $next
}

dict for {gate before} $gates {
  set after [gate_skew_slack [$gate getName]/ENA]
  set launch [gate_skew_launch_slack [gate_skew_registers [$gate findITerm GCLK]]]
  puts [format "gate_skew: %s enable %.1f ps before, %.1f ps after; registers launch at %.1f ps" \
    [$gate getName] $before $after $launch]
}
puts "gate_skew: [dict size $gates] clock gates, $::gate_skew_index buffers"
