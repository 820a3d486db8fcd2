# deliberate test bug: moves one cell and swaps another to its faster flavour in a copy of
# the database, which the flavour check must refuse
# usage: ODB=copy.odb openroad -no_init -exit tests/faults/flavour_fault.tcl

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# cells off the clock network
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
            break
        }
    }
    if {!$clocked} {
        lappend candidates $inst
    }
}

# move one by three sites
set moved [lindex $candidates 0]
if {$moved eq ""} {
    puts "flavour_fault: no standard cell off the clock network"
    exit 1
}
set site_width [[[$moved getMaster] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 3 * $site_width}] $y
puts "flavour_fault: moved [$moved getName] ([[$moved getMaster] getName]) from ($x, $y) to ([join [$moved getLocation] {, }])"

# swap another to its faster twin
set swapped ""
foreach inst [lrange $candidates 1 end] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        set swapped $inst
        break
    }
}
if {$swapped eq ""} {
    puts "flavour_fault: no LVT or RVT cell has a faster twin"
    exit 1
}
puts "flavour_fault: swapped [$swapped getName] from $name to $twin"

write_db $::env(ODB)
