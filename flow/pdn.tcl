set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the trees sit between the bank rows: the middle band runs from the top of the sell banks
# to the foot of the buy banks, over the x range of the bank field
set band_x0 1e9
set band_x1 -1e9
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set band_x0 [expr {min($band_x0, [$box xMin] / double($dbu))}]
  set band_x1 [expr {max($band_x1, [$box xMax] / double($dbu))}]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
  }
}
puts [format "pdn: middle band x %.2f to %.2f, y %.2f to %.2f" $band_x0 $band_x1 $band_y0 $band_y1]

# straps of one layer over one section of the core, each a VDD and VSS pair
proc add_straps {layer width spacing pitch from to origin} {
  set count [expr {int(floor(($to - $from - 2 * $width - $spacing) / $pitch)) + 1}]
  if {$count < 1} {
    return
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$from - $origin + $pitch / 4.0}] -number_of_straps $count
}

define_pdn_grid -name core -voltage_domains CORE

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M7 up the core, at half density over the middle band's columns
foreach {layer width spacing pitch} {M5 0.12 0.072 5.4 M7 0.544 0.096 10.8} {
  add_straps $layer $width $spacing $pitch $core_x0 $band_x0 $core_x0
  add_straps $layer $width $spacing [expr {2 * $pitch}] $band_x0 $band_x1 $core_x0
  add_straps $layer $width $spacing $pitch $band_x1 $core_x1 $core_x0
}

# M6 across the core, at half density over the middle band
add_straps M6 0.288 0.096 5.4 $core_y0 $band_y0 $core_y0
add_straps M6 0.288 0.096 10.8 $band_y0 $band_y1 $core_y0
add_straps M6 0.288 0.096 5.4 $band_y1 $core_y1 $core_y0

# bump mesh: VDD and VSS straps alternate every 5 um on M8 and M9, so that a 16 um bump
# footprint covers at least one strap of each net wherever the bump lands
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.34
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.34

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the kit's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run across the macros on M4: M5 straps over them reach the core M6
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
