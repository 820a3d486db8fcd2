# usage: VT_INPUT=design.odb openroad -no_init -exit scripts/check_vt.tcl
#        tclsh scripts/check_vt.tcl netlist.v
#
# fill, decap and tap cells are left out, since they carry no logic and would dilute the
# share. Macros have no flavour and are left out too.

set limit_pct 28.0

proc fail {message} {
    puts "FAIL vt: $message"
    exit 1
}

if {[info exists ::env(VT_INPUT)] && $::env(VT_INPUT) ne ""} {
    set input $::env(VT_INPUT)
} elseif {[info exists argv] && [llength $argv] == 1} {
    set input [lindex $argv 0]
} else {
    fail "no input: give a database or netlist in VT_INPUT or as the argument"
}
if {![file readable $input]} {
    fail "$input can't be read"
}

# cell names
set masters {}
if {[string match *.odb $input]} {
    if {[info commands read_db] eq ""} {
        fail "a database needs openroad"
    }
    read_db $input
    set block [[[ord::get_db] getChip] getBlock]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend masters [$master getName]
    }
} elseif {[regexp {\.v(\.gz)?$} $input]} {
    # a hierarchical netlist holds each module once, so every module's cells are counted
    # as many times as the top instantiates it.
    set stream [open $input]
    if {[string match *.gz $input]} {
        zlib push gunzip $stream
    }
    set module ""
    set cells [dict create]
    set children [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
            dict set cells $module {}
            dict set children $module {}
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type]} {
            if {[regexp {_ASAP7_75t_[A-Z]+$} $type]} {
                dict lappend cells $module $type
            } else {
                dict lappend children $module $type
            }
        }
    }
    close $stream
    set used [concat {*}[dict values $children]]
    set tops [lmap name [dict keys $cells] {expr {$name in $used ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        fail "$input has [llength $tops] top modules ([join $tops {, }])"
    }
    set waiting $tops
    while {[llength $waiting]} {
        set waiting [lassign $waiting module]
        lappend masters {*}[dict get $cells $module]
        foreach child [dict get $children $module] {
            if {[dict exists $cells $child]} { lappend waiting $child }
        }
    }
} else {
    fail "$input is neither a .odb database nor a .v netlist"
}

# count by flavour
array set count {LVT 0 RVT 0 SLVT 0 other 0}
set physical 0
foreach cell $masters {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical
        continue
    }
    switch -regexp -- $cell {
        {_ASAP7_75t_SL$} { incr count(SLVT) }
        {_ASAP7_75t_L$} { incr count(LVT) }
        {_ASAP7_75t_R$} { incr count(RVT) }
        default { incr count(other) }
    }
}

set total [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(other)}]
if {$total == 0} {
    fail "no standard cell instance found in $input"
}
set share [expr {100.0 * $count(SLVT) / $total}]

puts "vt: $input"
foreach flavour {LVT RVT SLVT other} {
    puts [format "vt: %-5s %7d  %5.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts "vt: $total logic instances, $physical fill, decap and tap cells left out"
if {$share > $limit_pct} {
    puts [format "FAIL vt: SLVT is %.1f%% of instances (at most %.0f%%)" $share $limit_pct]
    exit 1
}
puts [format "PASS vt: SLVT is %.1f%% of instances (at most %.0f%%)" $share $limit_pct]
exit 0
