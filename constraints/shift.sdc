# core clock, from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the tester's clock keeps its high time between 45% and 55% of the period, which at 10 ns
# takes up to 500 ps from one phase. Half-cycle paths (the banks on the falling edge) get
# that on top of the 38 ps, 538 ps in all.
set_clock_uncertainty -rise_from [get_clocks clk] -fall_to [get_clocks clk] -setup 538
set_clock_uncertainty -fall_from [get_clocks clk] -rise_to [get_clocks clk] -setup 538

# register port clock, from the tester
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

# shift mode
# the tester holds the scan enable and the test mode high for the whole shift, which
# selects the scan input of every flop, opens the clock gates and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# tester ports on clk
set core_inputs [get_ports {ord_valid ord_data[*] rpt_ready mid_valid mid_price[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ord_ready rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# tester ports on cfg_clk
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# resets
# with the test mode high, each raw reset passes its synchronizer and reaches the reset
# input of every flop of its domain. The tester changes it only between shifts, so the
# path is bounded to the shift cycle less the tester's 4 ns and has no hold check.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# the tester's two clocks have no stated phase relation. Every chain holds flops of one
# clock only, so no shift path crosses, and a functional path between the clocks keeps
# the bound of the functional mode without a hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
