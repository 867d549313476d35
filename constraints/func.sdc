# gateway_ldpc functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode off
# scan_en is held low in the functional mode, so the scan flops load their
# functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have only a typical view, so their cell delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LLR input, reset and test inputs
set data_inputs [get_ports {rst_n in_valid in_type[*] in_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 285 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Output stream and test outputs
set data_outputs [get_ports {out_valid out_type[*] out_last out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 320 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Ready signals
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 355 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
