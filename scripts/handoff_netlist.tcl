source $::env(SCRIPTS_DIR)/util.tcl

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(HANDOFF_ODB)

# logic only
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)

# with supplies, for LVS and power-aware simulation
# taps and decaps stay in because they connect to the rails, and fillers hold no device.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_POWER_NETLIST)
