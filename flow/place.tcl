# Placement of gateway_ldpc

source flow/views.tcl

read_db $build_dir/power/gateway_ldpc.odb
read_timing_views
read_sdc constraints/func.sdc
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

# Repairs may not bring back registers, latches or clock gates of their own.
set_dont_use {DFF*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# The core keeps over a third of its free area after repair, so a percent of
# period is priced at 10% of area rather than the default 1.2%.
set_opt_config -area_per_period 10

set place_density 0.68

# First placement by wire length, for register copies and the scan order
global_placement -density $place_density

source flow/register_clone.tcl
source flow/scan_stitch.tcl

# A buffer on every port that switches, for the outside driver and load
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Timing-driven placement from the first one
global_placement -timing_driven -skip_initial_place -density $place_density

# Port buffers back to their pins
# The timing model that the views hand over takes each port as a lumped pin
# capacitance, so a port net that runs far into the core makes its arcs wrong
# by several ps. Each buffer that is the only load or driver of a port net is
# moved to the nearest core point of its pin, and detailed placement legalizes it there.
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
}

estimate_parasitics -placement
# scan_en is held by case analysis, and repairs leave such a port's net alone
# unless told: it reaches every scan flop and needs its buffer tree.
repair_design -case_ports
# Where the flow times the shift mode (FLOW_SHIFT_SDC), scan_en switches there,
# so it gets a buffer at its port like every other input that switches;
# buffer_ports left it out, since func holds it by case analysis. The buffer
# drives the roots of the tree above and any register left on the port net.
if {[shift_mode_in_flow]} {
    set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$port_net getName] -buffer_name input_scan_en -net_name scan_en_port
}
repair_timing -setup
detailed_placement
check_placement

file mkdir $build_dir/place
write_db $build_dir/place/gateway_ldpc.odb
write_def $build_dir/place/gateway_ldpc.def
