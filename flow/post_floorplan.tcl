# after the floorplan: scan flops, then the clock gates' drive
source $::env(SCAN_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/clock_gate_size.tcl
