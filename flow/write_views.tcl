# Hand-off views of gateway_ldpc at one corner

source flow/views.tcl

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at every corner and hides hold at the top.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set views $build_dir/views
set reports $build_dir/reports
file mkdir $views $reports

read_physical_views
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $build_dir/final/gateway_ldpc.odb

# Constraints without the driving cell
# A timing model counts the clock port's driving cell into every arc, so the
# model is written from a copy of the functional constraints without it. The
# top gives its own drivers.
set handle [open constraints/func.sdc]
set constraints [read $handle]
close $handle
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
set constraints [regsub -all -line {^set_driving_cell .*$} $constraints ""]
set model_sdc $reports/views_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_wire_values

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF carries the
# same wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/gateway_ldpc_$suffix.spef
read_spef $views/gateway_ldpc_$suffix.spef

write_timing_model -library_name gateway_ldpc_$suffix -cell_name gateway_ldpc $views/gateway_ldpc_$suffix.lib
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Mean register clock latency, which the hand-off SDC names
# The driving cells go back first, so that the figure is the one under the
# functional constraints themselves.
foreach line $drivers {
    eval $line
}
set handle [open $reports/clock_latency_$suffix.txt w]
puts $handle [format %.3f [mean_clock_arrival clk]]
close $handle

# Corner-free views, written once
if {$corner eq "SS"} {
    # The abstract blocks only the metal that the block uses. The M7 bands
    # stay open for the top's buses, so their routing obstructions leave this
    # session before it is written.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $views/gateway_ldpc.lef
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
        $views/gateway_ldpc.v
}
