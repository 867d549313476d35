# gateway_ldpc functional mode (times in ps, loads in fF)

# Period and port budgets
# The 1.41 GHz part's numbers, unless a speed grade sets its own as Tcl or
# environment variables of the same names. Port budgets are those outside the
# block, counted from the mean clock arrival at the registers.
foreach {name value} {
    CLOCK_PERIOD_PS 709
    DATA_INPUT_PS 285
    DATA_OUTPUT_PS 320
    READY_PS 355
} {
    if {[info exists ::$name]} continue
    set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}

# Clock
create_clock -name clk -period $::CLOCK_PERIOD_PS [get_ports clk]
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
set_input_delay {*}$outside -max $::DATA_INPUT_PS $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Output stream and test outputs
set data_outputs [get_ports {out_valid out_type[*] out_last out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max $::DATA_OUTPUT_PS $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Ready signals
set_input_delay {*}$outside -max $::READY_PS [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max $::READY_PS [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
