# deliberate test bug: moves mid_valid from the north edge to the south edge of a copy of
# the database, which the floorplan check must refuse
# usage: ODB=copy.odb openroad -no_init -exit tests/faults/pin_on_wrong_edge.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm mid_valid]
if {$bterm eq "NULL"} {
    puts "pin_on_wrong_edge: no port mid_valid"
    exit 1
}

foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        odb::dbBox_destroy $shape
        odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
    }
}

write_db $::env(ODB)
