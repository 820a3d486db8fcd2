# usage: ODB=stage.odb openroad -no_init -exit scripts/area_by_kind.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "area_by_kind: ODB names no readable database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds by the names that the flow's steps give their cells
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc kind_of {inst name master} {
    set leaf [lindex [split $name /] end]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return taps }
    if {[regexp {^(BUF|INV|CKINV)} $master] && ([drives_clock $inst] || [regexp {^clkload} $leaf])} { return clock_tree }
    if {[regexp {^hold\d+} $leaf]} { return hold_buffers }
    if {[regexp {^(input|output)\d+$} $leaf]} { return port_buffers }
    if {[regexp {^(place|rebuffer|split|wire|max_length|load_slew|gain)\d+} $leaf]} { return repair_buffers }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} { return sequential }
    if {[regexp {^(BUF|INV)} $master]} { return other_buffers }
    return logic
}

set totals [dict create]
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    set kind [kind_of $inst [$inst getName] [$master getName]]
    dict update totals $kind entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $area}]]
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set all $macros
puts [format "%-16s %8s %10s" kind cells area_um2]
foreach kind [lsort [dict keys $totals]] {
    lassign [dict get $totals $kind] count sum
    puts [format "%-16s %8d %10.1f" $kind $count $sum]
    set all [expr {$all + $sum}]
}
puts [format "%-16s %8s %10.1f" macros "" $macros]
puts [format "cells, taps and macros %.1f um2 over the core's %.1f um2, %.2f%%" $all $core_area [expr {100.0 * $all / $core_area}]]
