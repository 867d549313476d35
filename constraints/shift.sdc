# gateway_ldpc scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift on
# scan_en is held high while the chains shift, so every flop loads its scan
# input and the clock gates pass the clock through their test enables.
set_case_analysis 1 [get_ports scan_en]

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

# Every input, scan_in included
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1600 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

# Every output, scan_out included
set_output_delay {*}$outside -max 1600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
