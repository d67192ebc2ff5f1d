# CLOCKS
set clk_period 7.14
set cfg_period 14.28

# The chip's clock unit divides clk by two, so both edges rise together and the crossings are timed paths.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 0.21 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# Between the two clocks the chip guarantees 100 ps of pin-to-pin skew, which is added to both checks.
set_clock_uncertainty -setup 0.31 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.31 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks cfg_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# test_mode is low in functional operation, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so the scan flops take their D inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ELECTRICAL
# The SRAM views state the A_DOUT limit in the wrong unit, so sign-off holds those listed pins to the design's limit.
# That is the library's default of 0.3 pF, and every standard cell keeps its own limit. The flow holds A_DOUT to
# 64 fF, where the output tables end, and make check-layout measures that on the final layout. A design limit of
# 64 fF on every driver cost about 9,000 buffers and 12 points of utilization (runs 14 and 16b).
set_max_capacitance 0.3 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# PROCESSOR BRIDGE
set pb_inputs [get_ports {pb_req_valid pb_req_write pb_req_addr[*] pb_req_be[*] pb_req_wdata[*] pb_req_id[*] pb_rsp_ready}]
set pb_outputs [get_ports {pb_req_ready pb_rsp_valid pb_rsp_id[*] pb_rsp_rdata[*] pb_rsp_write pb_rsp_error}]
set_input_delay {*}$core_clock -max 2.5 $pb_inputs
set_input_delay {*}$core_clock -min 0.0 $pb_inputs
set_output_delay {*}$core_clock -max 2.9 $pb_outputs
set_output_delay {*}$core_clock -min 0.0 $pb_outputs

# PROTOCOL ENGINE
set pe_inputs [get_ports {pe_miss_ready pe_wb_ready pe_fill_valid pe_fill_tag[*] pe_fill_word[*] pe_fill_data[*]
    pe_inv_valid pe_inv_line[*] pe_inv_mask[*] pe_ack_ready}]
set pe_outputs [get_ports {pe_miss_valid pe_miss_line[*] pe_miss_mask[*] pe_miss_tag[*]
    pe_wb_valid pe_wb_line[*] pe_wb_mask[*] pe_wb_word[*] pe_wb_data[*] pe_wb_last
    pe_fill_ready pe_inv_ready pe_ack_valid pe_ack_line[*]}]
set_input_delay {*}$core_clock -max 3.2 $pe_inputs
set_input_delay {*}$core_clock -min 0.0 $pe_inputs
set_output_delay {*}$core_clock -max 3.6 $pe_outputs
set_output_delay {*}$core_clock -min 0.0 $pe_outputs

# CONFIGURATION
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_clock -max 7.1 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 7.1 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# TEST AND RESETS
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs

# Chain 7 runs on cfg_clk.
set cfg_test_inputs [get_ports {scan_in[7] cfg_rst_n}]
set_input_delay {*}$cfg_clock -max [expr {0.25 * $cfg_period}] $cfg_test_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_test_inputs
set_output_delay {*}$cfg_clock -max [expr {0.25 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# rst_n is asynchronous and reaches only the first stages of the core reset synchronizers. Its wire is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, because its edges are caught by the synchronizers.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches only the first stage of the cfg_clk reset synchronizer. Its wire is bounded to one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk, because its edges are caught by the synchronizer.
set_false_path -hold -from [get_ports cfg_rst_n]
