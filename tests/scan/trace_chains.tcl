# usage: tclsh trace_chains.tcl NETLIST LISTING PLUSARGS
# NETLIST is flat, as OpenROAD writes it, and LISTING is the stitching's scan_chains.txt
lassign $argv netlist_file listing_file plusargs_file
set chains 8

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# netlist
if {[catch {open $netlist_file} channel]} {
  puts "trace: cannot read $netlist_file"
  exit 1
}
set text [read $channel]
close $channel

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$} $statement -> target source]} {
    lappend loads([net_name $source]) [list assign [net_name $target]]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
    continue
  }
  set kind ""
  if {[regexp {^SDF[HL]x\w*_ASAP7_75t_\w+$} $cell]} {
    set kind flop
    set input_pin SI
    set output_pin QN
  } elseif {[regexp {^(BUF|HB)x\w*_ASAP7_75t_\w+$} $cell]} {
    set kind buffer
    set input_pin A
    set output_pin Y
  } elseif {[regexp {^(CK)?INVx\w*_ASAP7_75t_\w+$} $cell]} {
    set kind inverter
    set input_pin A
    set output_pin Y
  }
  if {$kind eq ""} {
    continue
  }
  set inst [net_name $inst]
  if {$kind eq "flop"} {
    incr flop_count
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [net_name $net]
    if {$pin eq $input_pin} {
      lappend loads($net) [list $kind $inst]
    } elseif {$pin eq $output_pin} {
      set output($inst) $net
    }
  }
}
unset text
if {![info exists flop_count]} {
  puts "trace: no scan flops in $netlist_file"
  exit 1
}

# stitching listing
if {[catch {open $listing_file} channel]} {
  puts "trace: cannot read the chain listing $listing_file"
  set listing_found 0
} else {
  set listing_found 1
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 4} {
      continue
    }
    lassign $line chain position inst clock
    lappend listed($chain) [string map {\\ {}} $inst]
    set clock_of($chain) $clock
  }
  close $channel
}

# From one net, the next scan flop is the one SI reached through buffers and inverters
# alone. Functional loads of a QN net are passed over.
proc next_stop {net} {
  global loads output
  set frontier [list [list $net 0]]
  set seen($net) 1
  set stops {}
  while {[llength $frontier]} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item net inversions
      if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
        lappend stops [list port $index $inversions]
      }
      if {![info exists loads($net)]} {
        continue
      }
      foreach load $loads($net) {
        lassign $load kind name
        switch $kind {
          flop {
            lappend stops [list flop $name $inversions]
          }
          assign {
            set target $name
          }
          buffer {
            set target [expr {[info exists output($name)] ? $output($name) : ""}]
          }
          inverter {
            set target [expr {[info exists output($name)] ? $output($name) : ""}]
          }
        }
        if {$kind eq "flop" || $target eq "" || [info exists seen($target)]} {
          continue
        }
        set seen($target) 1
        lappend next_frontier [list $target [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
    set frontier $next_frontier
  }
  return $stops
}

set failed 0
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_in\[$chain\]"
  set flops {}
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      set where [expr {[llength $flops] ? "after [lindex $flops end]" : "from scan_in\[$chain\]"}]
      if {![llength $stops]} {
        set problem "broken $where at position [llength $flops]: no scan input or scan output follows"
      } else {
        set problem "forks $where at position [llength $flops]: [lmap stop $stops { lindex $stop 1 }]"
      }
      break
    }
    lassign [lindex $stops 0] kind name stop_inversions
    incr inversions $stop_inversions
    if {$kind eq "port"} {
      if {$name != $chain} {
        set problem "ends on scan_out\[$name\]"
      }
      break
    }
    if {[info exists in_chain($name)]} {
      set problem "loops back to $name"
      break
    }
    set in_chain($name) 1
    lappend flops $name
    incr inversions
    if {![info exists output($name)]} {
      set problem "$name has no QN net"
      break
    }
    set net $output($name)
  }

  set length [llength $flops]
  set clock [expr {[info exists clock_of($chain)] ? $clock_of($chain) : "-"}]
  if {[info exists listed($chain)]} {
    set listed_length [llength $listed($chain)]
  } else {
    set listed_length -
  }
  if {$problem eq "" && $listed_length ne "-" && $listed_length != $length} {
    set problem "$length flops traced, $listed_length listed"
  }
  if {$problem eq "" && $listed_length ne "-"} {
    for {set position 0} {$position < $length} {incr position} {
      if {[lindex $flops $position] ne [lindex $listed($chain) $position]} {
        set problem "position $position holds [lindex $flops $position], listed [lindex $listed($chain) $position]"
        break
      }
    }
  }
  if {$problem eq "" && !$listing_found} {
    set problem "no listing to compare with"
  }

  # a broken chain is still simulated, at its listed length, to show what comes out
  if {$problem eq ""} {
    puts [format "trace: chain %d  %-7s  %4d flops  %-13s  PASS" $chain $clock $length \
      [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
    lappend plusargs +length$chain=$length +invert$chain=[expr {$inversions % 2}]
  } else {
    puts [format "trace: chain %d  %-7s  FAIL  %s" $chain $clock $problem]
    set failed 1
    if {$listed_length ne "-"} {
      lappend plusargs +length$chain=$listed_length +invert$chain=[expr {$listed_length % 2}]
    }
  }
}

set channel [open $plusargs_file w]
puts $channel [join $plusargs "\n"]
close $channel
puts "trace: $flop_count scan flops in the netlist"
exit $failed
