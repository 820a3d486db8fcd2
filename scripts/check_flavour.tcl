set shown_per_rule 20
set rank {SL 0 L 1 R 2}

proc fail {message} {
    puts "FAIL flavour_only: $message"
    puts "FAIL flavour_only"
    exit 1
}

proc open_block {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        fail "$path can't be read"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$path can't be read ($message)"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no block"
    }
    return [$chip getBlock]
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# name to master, place and pin connections
proc instance_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        set master [$inst getMaster]
        set place [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        dict set table [$inst getName] [list $master $place $pins]
    }
    return $table
}

proc violation {rule message} {
    dict incr ::violations $rule
    if {[dict get $::violations $rule] <= $::shown_per_rule} {
        puts "FAIL $rule: $message"
    }
}

set start_block [open_block START_ODB]
set final_block [open_block FINAL_ODB]
set start [instance_table $start_block]
set final [instance_table $final_block]

# clock network on the start
# a register, latch or macro that the clock reaches only at a clock input is a sink,
# not part of the network, so its flavour may change
set clock_network [dict create]
foreach net [$start_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        if {([$master isSequential] || [$master isBlock])
            && [$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} continue
        dict set clock_network [$inst getName] 1
    }
}

# compare instance by instance
set violations [dict create]
set swaps [dict create SL->L 0 SL->R 0 L->R 0]
set compared 0
set unchanged 0
set supply_pins 0
dict for {name record} $start {
    lassign $record start_master start_place start_pins
    if {![dict exists $final $name]} {
        violation missing "$name ([$start_master getName]) is not in the final database"
        continue
    }
    lassign [dict get $final $name] final_master final_place final_pins
    incr compared

    if {$final_place ne $start_place} {
        violation place "$name is at [join $final_place { }], was [join $start_place { }]"
    }

    set start_name [$start_master getName]
    set final_name [$final_master getName]
    if {$final_name eq $start_name} {
        incr unchanged
    } elseif {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $start_name -> start_base start_flavour]
              && [regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $final_name -> final_base final_flavour]
              && $start_base eq $final_base
              && [dict get $rank $final_flavour] > [dict get $rank $start_flavour]
              && [$final_master getWidth] == [$start_master getWidth]
              && [$final_master getHeight] == [$start_master getHeight]} {
        dict incr swaps "$start_flavour->$final_flavour"
    } else {
        violation master "$name is $final_name, was $start_name"
    }
    if {$final_name ne $start_name && [dict exists $clock_network $name]} {
        violation clock "$name on the clock network is $final_name, was $start_name"
    }

    dict for {pin net} $final_pins {
        set was [expr {[dict exists $start_pins $pin] ? [dict get $start_pins $pin] : ""}]
        if {$net eq $was} continue

        # the finishing stage's global connect ties supply pins that fill and ECO cells
        # leave open, so an open supply pin may join a supply net of its own kind
        set supply [[$final_master findMTerm $pin] getSigType]
        if {$was eq "" && $supply in {POWER GROUND}
            && [[$final_block findNet $net] getSigType] eq $supply} {
            incr supply_pins
            continue
        }
        violation net "$name/$pin is on '$net', was on '$was'"
    }
    dict for {pin net} $start_pins {
        if {$net ne "" && ![dict exists $final_pins $pin]} {
            violation net "$name/$pin is gone, was on '$net'"
        }
    }
}

# instances added by the final database
set added 0
set added_names {}
dict for {name record} $final {
    if {[dict exists $start $name]} continue
    set master [lindex $record 0]
    if {[physical_only $master]} {
        incr added
        if {$added <= $shown_per_rule} {
            lappend added_names "$name ([$master getName])"
        }
    } else {
        violation extra "$name ([$master getName]) is not in the start database"
    }
}

puts "flavour_only: start $::env(START_ODB)"
puts "flavour_only: final $::env(FINAL_ODB)"
puts [format "flavour_only: %d instances compared, %d swapped (SL->L %d, SL->R %d, L->R %d), %d unchanged, %d on the clock network" \
          $compared [tcl::mathop::+ {*}[dict values $swaps]] \
          [dict get $swaps SL->L] [dict get $swaps SL->R] [dict get $swaps L->R] $unchanged [dict size $clock_network]]
puts "flavour_only: $supply_pins open supply pins connected, $added fill, decap and tap instances added"
foreach entry $added_names {
    puts "flavour_only: added $entry"
}
dict for {rule count} $violations {
    if {$count > $shown_per_rule} {
        puts "FAIL $rule: $count instances in all, the first $shown_per_rule shown"
    }
}

if {$compared == 0} {
    puts "FAIL flavour_only: no instance was compared"
    puts "FAIL flavour_only"
    exit 1
}
if {[dict size $violations]} {
    puts "FAIL flavour_only: [join [lmap {rule count} $violations {list $rule $count}] {, }]"
    puts "FAIL flavour_only"
    exit 1
}
puts "PASS flavour_only"
exit 0
