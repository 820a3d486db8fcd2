# deliberate test bug: shrinks the core of a copy of the database to three quarters of its
# width and height from the south-west corner, which the utilization check must refuse
# usage: ODB=copy.odb openroad -no_init -exit tests/faults/shrink_core.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

set width [expr {[$core dx] * 3 / 4}]
set height [expr {[$core dy] * 3 / 4}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]

set shrunk [$block getCoreArea]
puts "shrink_core: core now [$shrunk dx] x [$shrunk dy] dbu"
if {[$shrunk dx] != $width || [$shrunk dy] != $height} {
    exit 1
}

write_db $::env(ODB)
