# deliberate test bug: swaps every LVT and RVT cell of a copy of the database to its SLVT
# twin, which the Vt check must refuse
# usage: ODB=copy.odb openroad -no_init -exit tests/faults/all_slvt.tcl

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "all_slvt: $swapped instances swapped"
if {!$swapped} {
    exit 1
}

write_db $::env(ODB)
