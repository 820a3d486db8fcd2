export DESIGN_NAME = mce
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc

# the kit's full-adder map gives slow ripple adders at this clock
export ADDER_MAP_FILE =

# macros
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(MACRO_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl

# the synthesized netlist's buffers are dropped, and placement buffers what it needs
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCAN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# clock tree: a BUFx12 tree with BUFx6f leaves over clusters of up to 20 registers within
# 60 um, without the tree builder's dummy loads, estimated on M5 and routed on M4 and above,
# with the timing repair run after the SDC is read again on the built tree. Route-32's tree
# of BUFx12 alone, with the builder's own clusters of 10 and its dummy loads, took 591 um2,
# and the layout stood at 54.1% at the end of global routing, over the floorplan check's
# routed window of 54%; this tree took 457.0 um2
# at the end of route-35's global routing stage, 53.86% (runs/route-33.rst). CTS_ARGS replaces
# the flow's own arguments, so the two that it always passes are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 60 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
# the router's layer assignment weighs each layer's resistance, so long nets leave M2 and
# M3, which have two to four times the resistance of M4 to M7: on route-30's clock tree
# database the global route then read -36.2 ps of setup at SS before repair, against
# -246.2 ps with the stock assignment (route-31)
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# the timing repair of the global route runs in flow/post_grt.tcl, after the clock leaf split
export SKIP_INCREMENTAL_REPAIR = 1

# repair
# with ideal clocks the scan input of most flops already has 15 to 25 ps of hold slack
# over the SDC's uncertainty, so a margin of 20 ps bought about 14,000 hold buffers in
# the first routed run. 5 ps covers the change from estimated to routed wires, and the
# ECO stage repairs what is left on the routed database.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
# route-2 left 53 to 101 data pins over the 0.32 ns slew limit at each corner (0.358 ns
# at worst) after repair on estimated wires: repair to 20% under the limits, so that the
# routed wires' extra load stays inside them
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# route-2's setup fell from -1.9 ps after the placed repair to -10.3 ps after the tree
# and -28.4 ps at global route: repair to 20 ps over the limit on estimated wires
export SETUP_SLACK_MARGIN = 20
