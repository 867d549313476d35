# ECO 1: hold delay on the scan_en trunk, on the routed database of release 1.0

source flow/views.tcl

set eco_source $::env(ECO_SOURCE)
set eco_dir $build_dir/eco
set reports $eco_dir/reports
file mkdir $reports $eco_dir/final

read_db $build_dir/final/gateway_ldpc.odb
read_timing_views
set ::clock_tree_built 1
read_sdc $eco_source/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Trunk
# The port net feeds the root buffer of the scan_en tree and one scan flop
# beside it. A fall of scan_en reached that flop 63 ps (SS) and 42 ps (FF)
# inside its hold window, and the first tree level 6 ps inside, so the delay
# goes between the port and both loads and serves every sink at once.
set port_net [$block findNet scan_en]
set trunk_loads [$port_net getITerms]
if {[llength $trunk_loads] == 0} {
    error "scan_en drives no cell"
}
set x 0
set y 0
foreach iterm $trunk_loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $trunk_loads]}]
set y [expr {$y / [llength $trunk_loads]}]

# Delay cells
# Two of the kit's slowest hold buffers add about 70 ps at FF and 140 ps at
# SS, where the shift setup slack is over 600 ps.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delay_cells 2

global_route -start_incremental
remove_fillers

set chain {}
for {set index 0} {$index < $delay_cells} {incr index} {
    set inst [odb::dbInst_create $block $delay_master scan_en_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend chain $inst
}

set driven $port_net
foreach inst $chain {
    [$inst findITerm A] connect $driven
    set driven [odb::dbNet_create $block [$inst getName]_out]
    [$inst findITerm Y] connect $driven
}
foreach iterm $trunk_loads {
    $iterm disconnect
    $iterm connect $driven
}

# Placement
# Every cell of release 1.0 is locked, so that only the new cells are
# legalized, into the sites that the fillers left.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $chain} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $chain {
    set box [$inst getBBox]
    puts "eco: [$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
}
filler_placement $fillers
global_connect
check_placement

# Route
odb::dbWire_destroy [$port_net getWire]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $markers router markers"

# Shift slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner ss $reports/eco.spef
read_spef -corner ff $reports/eco.spef
set handle [open $reports/eco_timing.txt w]
foreach scene {ss ff} {
    set hold [worst_slack -min -scene $scene]
    set setup [worst_slack -max -scene $scene]
    puts $handle "shift_hold_$scene [format %.1f $hold]"
    puts $handle "shift_setup_$scene [format %.1f $setup]"
    puts "eco: shift at $scene, hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
}
report_checks -path_delay min -scenes ss -from [get_ports scan_en] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/scan_en_hold_ss.txt
report_checks -path_delay min -scenes ff -from [get_ports scan_en] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/scan_en_hold_ff.txt
report_checks -path_delay max -scenes ss -from [get_ports scan_en] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/scan_en_setup_ss.txt
report_checks -path_delay min -scenes ff -from [get_ports scan_en] -digits 1 -fields {slew cap} > $reports/scan_en_hold_ff_path.txt
report_checks -path_delay max -scenes ss -from [get_ports scan_en] -digits 1 -fields {slew cap} > $reports/scan_en_setup_ss_path.txt

close $handle

write_db $eco_dir/final/gateway_ldpc.odb
write_def $eco_dir/final/gateway_ldpc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $eco_dir/final/gateway_ldpc.v
