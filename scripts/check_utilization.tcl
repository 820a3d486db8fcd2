# usage: ODB=final.odb UTILIZATION_MAX_PCT=43 openroad -no_init -exit scripts/check_utilization.tcl
#
# the bar applies to standard cells over the core outside the macros. Fill and decap
# cells are left out, as in the floorplan check, and taps count as standard cells.

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

proc um2 {width height} {
    expr {double($width) * $height / $::dbu / $::dbu}
}

# inputs
foreach variable {ODB UTILIZATION_MAX_PCT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set input $::env(ODB)
set limit $::env(UTILIZATION_MAX_PCT)
if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
    fail "UTILIZATION_MAX_PCT is $limit, not a percentage"
}
if {![file readable $input]} {
    fail "$input can't be read"
}

read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]

# areas
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + [um2 $width $height]}]
        }
        continue
    }
    set area [um2 [$master getWidth] [$master getHeight]]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    fail "$input has $cells standard cells and [format %.0f $free_area] um2 of core outside the macros"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set standard [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set plain [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "utilization: $input, [expr {$routed ? "routed" : "not routed"}]"
puts [format "utilization: %d cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
          $cells $cell_area $tap_area $macro_area $core_area]
puts [format "utilization: standard cells over the core outside the macros %.1f%%" $standard]
puts [format "utilization: cells, taps and macros over the core %.1f%%" $plain]
if {$standard > $limit} {
    puts [format "FAIL utilization: standard cells fill %.1f%% of the core outside the macros (at most %s%%)" $standard $limit]
    exit 1
}
puts [format "PASS utilization: standard cells fill %.1f%% of the core outside the macros (at most %s%%)" $standard $limit]
exit 0
