# times in ps, loads in fF

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# the two clock pins may arrive up to 15 ps apart at the block boundary, so paths
# between clk and aclk carry that offset on top of the uncertainty within a clock
set_clock_uncertainty -setup 42 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 42 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 23 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 23 -from [get_clocks aclk] -to [get_clocks clk]

# functional mode, with the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]
# functional mode, with every scan flop loading D
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM has only a typical view, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# request and result
set_input_delay {*}$core -max 365 [get_ports {req_valid req_data[*] res_ready}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*] res_ready}]
set_output_delay {*}$core -max 365 [get_ports {req_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_ready res_valid res_data[*]}]

# tile request and fill
set_input_delay {*}$core -max 455 [get_ports {fill_req_ready fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_req_ready fill_valid fill_data[*]}]
set_output_delay {*}$core -max 455 [get_ports {fill_req_valid fill_req_tile[*] fill_ready}]
set_output_delay {*}$core -min 0 [get_ports {fill_req_valid fill_req_tile[*] fill_ready}]

# configuration
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan
# chains 0 to 13 are clk flops and chains 14 and 15 aclk flops
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {0.4 * 909}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * 909}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max [expr {0.4 * 1818}] [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$axi -max [expr {0.4 * 1818}] [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[14] scan_out[15]}]

# resets
set_input_delay {*}$core -max [expr {0.4 * 909}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max [expr {0.4 * 1818}] [get_ports aresetn]
set_input_delay {*}$axi -min 0 [get_ports aresetn]

# rst_n is asserted asynchronously into a two-stage synchronizer, so it keeps a bound
# of one clk period instead of a timed path
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves either value of rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# bound of one aclk period for aresetn, as for rst_n
set_max_delay 1818 -ignore_clock_latency -from [get_ports aresetn]
# the synchronizer resolves either value of aresetn, so it has no hold check
set_false_path -hold -from [get_ports aresetn]
