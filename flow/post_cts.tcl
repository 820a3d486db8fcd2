# port budgets count from the built tree, so the SDC is read again with propagated
# clocks before the timing repair that the flow's own CTS step skips
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/macro_clock.tcl

# clock gates whose enables from the ports miss setup are clocked later
# (flow/gate_skew.tcl), before the leaf split and the repair below see the tree
source $::env(FLOW_DIR)/gate_skew.tcl

# clock leaf split on the built tree
# The tree builder puts a leaf buffer at a branch point of its tree rather than among its
# registers. In route-21's tree the gated cursor leaf clknet_1_1_0 of buy entry 12 stood
# 43 to 48 um from each of its 15 registers, and 161 leaves reached a register more than
# 30 um away. The global route's estimate read up to 107.7 ps of clock slew at SS on such
# leaves, and the split that the global routing stage then made moved the clock arrivals
# under data paths that this stage's repair had met: hold at the global route's estimate
# went from -35.6 to -118.1 ps. A leaf that reaches a register farther than
# cts_split_reach um is therefore split here, as flow/leaf_split.tcl describes, and the
# repair below sees the tree that will be routed.
set cts_split_reach 30.0
source $::env(FLOW_DIR)/leaf_split.tcl
set ::split_index 0
set far_leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq ""
      || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[leaf_reach $net] > $cts_split_reach} {
    lappend far_leaves [$net getName]
  }
}
set split_cells {}
foreach net_name $far_leaves {
  lappend split_cells {*}[split_leaf $net_name cts_]
}
puts "post_cts: [llength $far_leaves] leaves reached farther than $cts_split_reach um, $::split_index driver copies, [llength $split_cells] cells placed"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# repair after the tree, with the clock tree's margin of the half-cycle paths
# (flow/half_cycle.tcl, none by default)
source $::env(FLOW_DIR)/half_cycle.tcl
repair_half_cycle cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_report.tcl
