include = "signoff/mce.limits.toml"
design = "design.json"
name = "mce-$variant"

# the design has about 100,000 cells after layout, and the wrap run of the bench takes
# close to the time-out of one mutant run, so every tool gets twice its time.
patience = 2

# the leakage recovery's final database, made by swaps to slower flavours on the ECO
# stage's routed database (flow/recover.tcl). signoff/mce.toml judges the ECO stage's own
# final database, which is release 1.0.
[vars]
variant = "recover"

[files]
synth = "build/flow/results/asap7/mce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mce/$variant/6_final.odb"
gds = "build/flow/results/asap7/mce/$variant/6_final.gds"

# the recovery changes flavours only. The logic kind also admits resizes and buffers, so
# the flavour check below compares the two databases cell by cell.
[frozen]
start = "build/flow/results/asap7/mce/eco/5_route.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the recovery swaps cells to a slower flavour of the same footprint on the routed database, so no cell, pin, wire or via may move"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ports carry functional data in the functional mode too (the last flop of each
# chain drives scan_out), so they get 40% of their chain's clock outside, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SRAMs: the kit's views, with the project's simulation models, which store each write
# as given where the kit's model ORs it into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# reserved fields of the port words (the interface's order and report word formats)
[[allow]]
what = "unread_input"
names = ["ord_data[115]", "ord_data[116]", "ord_data[117]", "ord_data[118]", "ord_data[119]",
  "ord_data[120]", "ord_data[121]", "ord_data[122]", "ord_data[79]", "ord_data[75]",
  "ord_data[0]", "ord_data[1]", "ord_data[2]", "ord_data[3]", "ord_data[4]", "ord_data[5]",
  "ord_data[6]", "ord_data[7]", "ord_data[8]", "ord_data[9]", "ord_data[10]", "ord_data[11]",
  "ord_data[12]", "ord_data[13]", "ord_data[14]", "ord_data[15]", "ord_data[16]",
  "ord_data[17]", "ord_data[18]", "ord_data[19]", "ord_data[20]", "ord_data[21]",
  "ord_data[22]", "ord_data[23]", "ord_data[24]", "ord_data[25]", "ord_data[26]",
  "ord_data[27]", "ord_data[28]", "ord_data[29]", "ord_data[30]", "ord_data[31]",
  "ord_data[32]", "ord_data[33]", "ord_data[34]", "ord_data[35]", "ord_data[36]",
  "ord_data[37]", "ord_data[38]", "ord_data[39]", "ord_data[40]", "ord_data[41]",
  "ord_data[42]", "ord_data[43]", "ord_data[44]", "ord_data[45]", "ord_data[46]",
  "ord_data[47]", "ord_data[48]", "ord_data[49]", "ord_data[50]", "ord_data[51]",
  "ord_data[52]", "ord_data[53]", "ord_data[54]", "ord_data[55]", "ord_data[56]",
  "ord_data[57]", "ord_data[58]", "ord_data[59]", "ord_data[60]", "ord_data[61]",
  "ord_data[62]", "ord_data[63]"]
reason = "reserved bits of the order word, which the interface defines as zero and the engine ignores"

[[allow]]
what = "constant_output"
names = ["rpt_data[115]", "rpt_data[116]", "rpt_data[117]", "rpt_data[118]", "rpt_data[75]",
  "rpt_data[76]", "rpt_data[77]", "rpt_data[78]", "rpt_data[79]", "rpt_data[51]",
  "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]",
  "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]",
  "rpt_data[62]", "rpt_data[63]"]
reason = "reserved bits of the report word, which the interface defines as zero"

# crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_config.port_send*"]
reason = "the request to the core, a cfg_clk register that follows the registered port request, enters a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack"]
reason = "the acknowledge, registered in clk, enters a two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.port_write*", "u_config.port_addr*", "u_config.port_wdata*"]
reason = "write flag, address and write data are held in cfg_clk port registers while the request is high, and are taken in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_hold*"]
reason = "read data is held in clk while the acknowledge is high, and is taken in cfg_clk only once the synchronized acknowledge is seen"

# in shift, the test mode bypasses both reset synchronizers and the tester drives the
# raw resets straight into the flops, with the clocks stopped around each change.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester changes a reset only while both clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through its own two-flop reset synchronizer"

# power and drop
# the fill storm drives every bank, and the Liberty of both SRAMs gives at 800 MHz:
# clock pin 1.345 pJ a rise and 1.345 pJ a fall, so 2.690 pJ x 800 MHz = 2.152 mW,
# plus 0.129 mW leakage, which is 2.281 mW a macro before any data pin toggles. That is
# above the 2 mW the specification asks for, so nothing is added and no macro_mw is
# given. The clock of every macro is free-running, so this holds for an idle macro too.
[power]
workload = "test=workload"
# the storm's sweeps alone, from its first fill report to its last, without the loading of the book
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"
mode = "func"
# feed points on the M9 straps under each bump of the fixed outline (die 254.88 x 170.64 um)
# generated by: tclsh scripts/bump_sources.tcl --from build/flow/results/asap7/mce/base/power_sources.txt
sources.VDD = [["M9", 22.500, 25.000], ["M9", 32.500, 25.000], ["M9", 122.500, 25.000], ["M9", 132.500, 25.000], ["M9", 222.500, 25.000], ["M9", 232.500, 25.000], ["M9", 72.500, 75.000], ["M9", 82.500, 75.000], ["M9", 172.500, 75.000], ["M9", 182.500, 75.000], ["M9", 22.500, 125.000], ["M9", 32.500, 125.000], ["M9", 122.500, 125.000], ["M9", 132.500, 125.000], ["M9", 222.500, 125.000], ["M9", 232.500, 125.000]]
sources.VSS = [["M9", 67.500, 25.000], ["M9", 77.500, 25.000], ["M9", 167.500, 25.000], ["M9", 177.500, 25.000], ["M9", 17.500, 75.000], ["M9", 27.500, 75.000], ["M9", 117.500, 75.000], ["M9", 127.500, 75.000], ["M9", 217.500, 75.000], ["M9", 227.500, 75.000], ["M9", 67.500, 125.000], ["M9", 77.500, 125.000], ["M9", 167.500, 125.000], ["M9", 177.500, 125.000]]

# the floorplan check must refuse a port on the wrong edge.
[[fault]]
name = "pin_on_wrong_edge"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/pin_on_wrong_edge.tcl"
command = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL pin_sides"

# the floorplan check must refuse order-port pins out of the order that the pin script plans.
[[fault]]
name = "order_pins_swapped"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/swap_order_pins.tcl"
command = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL pin_order"

# the Vt check must refuse a netlist that is all SLVT.
[[fault]]
name = "all_slvt"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/all_slvt.tcl"
command = "VT_INPUT=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit scripts/check_vt.tcl"
says = "FAIL vt"

# the utilization check must refuse a core too small for its cells.
[[fault]]
name = "shrunk_core"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/shrink_core.tcl"
command = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb UTILIZATION_MAX_PCT=43 openroad -no_init -exit scripts/check_utilization.tcl"
says = "FAIL utilization"

# the scan shift simulation must refuse a chain with an open scan input.
[[fault]]
name = "scan_chain_open"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/scan_chain_open.tcl"
command = "sh tests/scan/run.sh build/flow/results/asap7/mce/$variant/6_final.odb"
says = "SCAN FAIL"

# the flavour check must refuse a moved cell and a swap to a faster flavour.
[[fault]]
name = "moved_and_faster"
build = "ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit tests/faults/flavour_fault.tcl"
command = "START_ODB=build/flow/results/asap7/mce/eco/5_route.odb FINAL_ODB=build/flow/results/asap7/mce/$variant/6_final.odb openroad -no_init -exit scripts/check_flavour.tcl"
says = "FAIL flavour_only"
needs = ["build/flow/results/asap7/mce/eco/5_route.odb"]

# the leakage check must refuse a final database that saved nothing.
[[fault]]
name = "no_leakage_saved"
build = "cp build/flow/reports/asap7/mce/$variant/leakage_start.tsv build/flow/reports/asap7/mce/$variant/leakage_final.tsv"
command = "tclsh scripts/check_leakage.tcl build/flow/reports/asap7/mce/$variant/leakage_start.tsv build/flow/reports/asap7/mce/$variant/leakage_final.tsv"
says = "FAIL leakage"
