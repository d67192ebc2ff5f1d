# CLOCKS
set shift_period 40.0

# Both clocks run at the tester's shift rate with rising edges aligned.
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name cfg_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports cfg_clk]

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
# test_mode is high during shift, so the reset synchronizers are bypassed and the resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high during shift, so every scan flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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
set port_delay [expr {0.25 * $shift_period}]

# CORE CLOCK PORTS
set core_inputs [get_ports -filter "direction == input" {pb_* pe_* test_mode scan_en rst_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {pb_* pe_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# CFG CLOCK PORTS
set cfg_inputs [get_ports -filter "direction == input" {axi_* cfg_rst_n scan_in[7]}]
set cfg_outputs [get_ports -filter "direction == output" {axi_* scan_out[7]}]
set_input_delay {*}$cfg_clock -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs
