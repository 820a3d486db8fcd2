# deliberate test bug: leaves the scan input of the middle flop of chain 3 open in a copy
# of the database, which the scan shift simulation must refuse
# usage: ODB=copy.odb openroad -no_init -exit tests/faults/scan_chain_open.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set chain 3
set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} {
    puts "scan_chain_open: no port scan_in\[$chain\]"
    exit 1
}

# walk the chain through buffers and inverters to its flops
set flops {}
set nets [list [$bterm getNet]]
while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
                lappend flops $inst
                lappend next_nets [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|HB|INV)x} $master] && $pin eq "A"} {
                lappend next_nets [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets [lsearch -all -inline -not $next_nets NULL]
}
if {[llength $flops] < 3} {
    puts "scan_chain_open: chain $chain has [llength $flops] flops"
    exit 1
}

set position [expr {[llength $flops] / 2}]
set flop [lindex $flops $position]
[$flop findITerm SI] disconnect
puts "scan_chain_open: chain $chain position $position ([$flop getName]) has its scan input open"

write_db $::env(ODB)
