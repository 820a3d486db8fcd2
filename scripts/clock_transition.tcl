suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set_thread_count 4

# libraries
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set corners {ss SS tt TT}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  # the SRAMs have a typical view only, so it serves both corners
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# design and parasitics
read_db $::env(ODB)
read_sdc $::env(SDC)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SPEF)
}
set_propagated_clock [all_clocks]

# the Tcl layer gives a per-corner slew only as a formatted string, in the libraries'
# time unit (ps)
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set rise [$vertex slew_scenes_string rise $scene max 0 3]
  set fall [$vertex slew_scenes_string fall $scene max 0 3]
  return [expr {max($rise, $fall)}]
}

# register clock pins, macros included
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins $pin 1
}

# the timer's clock network against the nets the database marks as clock
set timer_nets [sta::find_all_clk_nets]
set untyped_nets 0
foreach net $timer_nets {
  if {[$net getSigType] ne "CLOCK"} {
    incr untyped_nets
  }
}
set clock_nets {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}

# pins of the clock network by kind
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "clock port"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  if {[$pin is_driver]} {
    return "driver output"
  }
  if {[[$inst getMaster] isBlock]} {
    return "macro clock pin"
  }
  if {[dict exists $::register_pins $pin]} {
    return "register clock pin"
  }
  if {![drives_clock $inst]} {
    return "dummy load input"
  }
  if {[string match clock_split_buffer_* $name]} {
    return "split copy input"
  }
  if {[string match delaybuf_* $name]} {
    return "delay buffer input"
  }
  set cell [[$pin instance] liberty_cell]
  if {![$cell is_buffer] && ![$cell is_inverter]} {
    return "clock gate input"
  }
  return "tree buffer input"
}

set kinds {
  "tree buffer input" "split copy input" "delay buffer input" "clock gate input"
  "dummy load input" "driver output" "clock port" "register clock pin" "macro clock pin"
}
set tree_kinds [lrange $kinds 0 3]
set sink_kinds [lrange $kinds end-1 end]

# pins over LIMIT (ps) are counted when it is given
set limit inf
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
foreach kind $kinds {
  dict set count $kind 0
  foreach corner [dict keys $corners] {
    dict set worst $kind $corner {-1 ""}
    dict set over $kind $corner 0
  }
}

proc record {kind corner slew name} {
  if {$slew > [lindex [dict get $::worst $kind $corner] 0]} {
    dict set ::worst $kind $corner [list $slew $name]
  }
  if {$slew > $::limit} {
    dict set ::over $kind $corner [expr {[dict get $::over $kind $corner] + 1}]
  }
}

foreach net $clock_nets {
  foreach pin [get_pins -of_objects $net] {
    set kind [pin_kind $pin]
    dict incr count $kind
    foreach corner [dict keys $corners] {
      record $kind $corner [pin_slew $pin $corner] [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [sta::get_port_pin_error port $port]
    dict incr count "clock port"
    foreach corner [dict keys $corners] {
      record "clock port" $corner [pin_slew $pin $corner] [get_full_name $port]
    }
  }
}

# table
puts [format "clock nets %d in the database, %d in the timer's clock network, %d of those not marked" \
  [llength $clock_nets] [llength $timer_nets] $untyped_nets]
puts [format "register clock pins from all_registers %d" [dict size $register_pins]]
puts ""
set row "%-20s %6s  %7s %5s  %-52s %7s %5s  %s"
puts [format $row kind pins "SS ps" over "worst pin at SS" "TT ps" over "worst pin at TT"]

proc print_group {label group} {
  set pins 0
  set cells {}
  foreach kind $group {
    incr pins [dict get $::count $kind]
  }
  foreach corner {ss tt} {
    set found {-1 ""}
    set over 0
    foreach kind $group {
      set entry [dict get $::worst $kind $corner]
      if {[lindex $entry 0] > [lindex $found 0]} {
        set found $entry
      }
      incr over [dict get $::over $kind $corner]
    }
    lassign $found slew name
    if {$pins == 0} {
      set slew -
    } else {
      set slew [format %.1f $slew]
    }
    if {$::limit eq "inf"} {
      set over -
    }
    lappend cells $slew $over $name
  }
  puts [format $::row $label $pins {*}$cells]
}

foreach kind $kinds {
  print_group $kind [list $kind]
}
puts ""
print_group "tree inputs" $tree_kinds
print_group "clock sinks" $sink_kinds
print_group "all pins" $kinds

# named pins
if {[info exists ::env(PINS)]} {
  puts ""
  foreach name $::env(PINS) {
    set pin [get_pins $name]
    puts [format "%-40s SS %.1f ps  TT %.1f ps  (%s)" $name [pin_slew $pin ss] [pin_slew $pin tt] \
      [pin_kind $pin]]
  }
}
