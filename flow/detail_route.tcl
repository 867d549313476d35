# Detailed route, fill and final views of gateway_ldpc

source flow/views.tcl

read_db $build_dir/global_route/gateway_ldpc.odb
read_timing_views
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build_dir/reports
file mkdir $reports

proc route_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1

# A route that stops with a few markers left gets a second pass, which keeps
# the sound wires and tears up only those around the markers.
if {[route_markers $reports/route_drc.rpt] > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $reports/route_drc.rpt -verbose 1
}

# Markers at cell pins that outlive the second pass are mended where they
# stand, by a site of room beside the cell and a route of its nets alone.
if {[route_markers $reports/route_drc.rpt] > 0} {
    source flow/route_mend.tcl
}
puts "detailed route: [route_markers $reports/route_drc.rpt] markers left"

# The M5 strips beside the macro pins guided the router alone, and some
# supply straps cross them, so they go before the layout is written.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m5} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Fill
# Fillers go in after routing, since they have no signal pins and the
# deck wants every row filled. No decap is used, to keep clear of the wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

set final $build_dir/final
file mkdir $final
write_db $final/gateway_ldpc.odb
write_def $final/gateway_ldpc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $final/gateway_ldpc.v
