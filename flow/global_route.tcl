# Global route of gateway_ldpc

source flow/views.tcl

read_db $build_dir/cts/gateway_ldpc.odb
read_timing_views
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]
add_shift_mode
set_wire_values
set_wire_rc -clock -layer M5
set_dont_use {DFF*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_opt_config -area_per_period 10

# Layers
# M1 carries only the cells' pins. The M7 bands stay blocked by the
# floorplan's obstructions, so M7 offers two thirds of its tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(FLOW_MACRO_LANES)] && $::env(FLOW_MACRO_LANES) ne ""} {
    # With FLOW_MACRO_LANES set (the low-power revision's setting), M6 keeps
    # all its tracks. It is the only horizontal layer over the SRAMs, where
    # each supply via stack leaves two or three of a gcell's nine tracks, and
    # a 5% margin rounds up to a whole track. The M2 margin is for the cells'
    # pins and covers the rows alone, so the lane between the die edge and
    # the south macros keeps its tracks for the read data that crosses there.
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M5 0.05
    set_global_routing_layer_adjustment M7 0.05
    set core [[ord::get_db_block] getCoreArea]
    set_global_routing_region_adjustment [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
        -layer M2 -adjustment 0.35
} else {
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.05
}

# M5 off the macro pin edges
# The SRAM pins are 24 nm squares on M4, 0.1 um from the wide blockage behind
# them. A via dropped on a pin from an M5 track over the macro stretches M4
# towards that blockage and breaks the wide-metal spacing, so M5 is kept off
# the strip between the pins and the blockage. Vias then stand on tracks
# just outside the macro and reach the pins along M4.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [dbu 0.1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_west 0
    set pins_east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] - [$box xMin] < $strip} { incr pins_west }
        if {[$box xMax] - [$pin_box xMax] < $strip} { incr pins_east }
    }
    if {$pins_west} {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
    if {$pins_east} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
}

set reports $build_dir/reports
file mkdir $reports
global_route -guide_file $build_dir/global_route/gateway_ldpc.guide \
    -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "global route: before repair, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]

# Repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 6 {*}[setup_margin_args]
repair_design
repair_timing -hold -hold_margin 6
detailed_placement
# The router writes its congestion report only where edges overflow, so the
# one of the first route goes first.
file delete $reports/global_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/global_route/gateway_ldpc.odb
