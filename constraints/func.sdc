# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the interface lets the high time of clk move between 45% and 55% of the period, which
# shortens a half-cycle path (a bank on the falling edge) by up to 62.5 ps. That loss is
# added to the setup uncertainty of every path between opposite edges of clk.
set_clock_uncertainty -rise_from [get_clocks clk] -fall_to [get_clocks clk] -setup 100.5
set_clock_uncertainty -fall_from [get_clocks clk] -rise_to [get_clocks clk] -setup 100.5

# register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM Liberty is one typical view, used unchanged at every corner, so the macros
# carry twice the derate of the characterized cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# functional mode
# scan is off in this mode: the tester ties the scan enable and the test mode low, so the
# reset synchronizers and the clock gates run as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# order port
set_input_delay {*}$core -max 812 [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ord_valid ord_data[*]}]
set_output_delay {*}$core -max 812 [get_ports ord_ready]
set_output_delay {*}$core -min 0 [get_ports ord_ready]

# report port
set_input_delay {*}$core -max 812 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 812 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# midpoint feed
set_input_delay {*}$core -max 550 [get_ports {mid_valid mid_price[*]}]
set_input_delay {*}$core -min 0 [get_ports {mid_valid mid_price[*]}]

# register port
set_input_delay {*}$register_port -max 4500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register_port -max 4500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports, 40% of the chain's clock outside
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous to clk and is taken only by the core reset synchronizer. Its
# path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous to cfg_clk and is taken only by the register port reset
# synchronizer. Its path is bounded to one cfg_clk period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# the clocks are asynchronous. Only the registered request and the acknowledge cross,
# each into a two-flop synchronizer, beside the address, write data and read data that
# stay stable while the synchronized handshake qualifies them. One clk period bounds
# every crossing path, so that the held bits settle before the qualifier can use them,
# and hold is not checked between unrelated edges.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
