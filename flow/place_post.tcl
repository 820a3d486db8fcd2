set_dont_use $::env(DONT_USE_CELLS)

# figures of the placement as the RTL gives it
set report_stem 3_place_unrepaired
source $::env(FLOW_DIR)/place_report.tcl

source $::env(FLOW_DIR)/read_split.tcl
detailed_placement

# setup and hold repair on the placed design, then legalize again, with the placement's
# margin of the half-cycle paths (flow/half_cycle.tcl, none by default)
source $::env(FLOW_DIR)/half_cycle.tcl
estimate_parasitics -placement
repair_half_cycle place
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stem 3_place
source $::env(FLOW_DIR)/place_report.tcl
