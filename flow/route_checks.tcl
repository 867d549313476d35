# Checks of the routed layout, written as one figure a line

source flow/views.tcl

read_db $build_dir/final/gateway_ldpc.odb
read_timing_views

set block [ord::get_db_block]
set reports $build_dir/reports
set figures [dict create]

# Constraints that match nothing
# Each object query of the functional constraints is wrapped, so that one
# that finds nothing is counted. The early sign-off judges both modes.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set ::clock_tree_built 1
read_functional_constraints
foreach query $queries {
    rename $query {}
    rename ::plain_$query $query
}
dict set figures unmatched_constraints [llength $unmatched]
foreach item $unmatched {
    puts "route checks: matches nothing: $item"
}

set_propagated_clock [all_clocks]
set_wire_values

# Unconstrained endpoints
with_output_to_variable text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
dict set figures unconstrained_endpoints $unconstrained

# Macros
# Each SRAM stands fixed inside the core, in R0 or MY, and overlaps no other.
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside || [$inst getOrient] ni {R0 MY}} {
        puts "route checks: illegal macro [$inst getName]"
        incr illegal
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "route checks: [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
    lappend macros $inst
}
dict set figures macros [llength $macros]
dict set figures illegal_macros $illegal

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "route checks: $net grid: $message"
        incr unconnected
    }
}
dict set figures unconnected_supply_pins $unconnected

# Unrouted nets
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "route checks: unrouted [$net getName]"
        }
    }
}
dict set figures unrouted_nets $unrouted

# Router violations, from the router's own report
set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
dict set figures router_violations $violations

# Slack on extracted wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/route.spef
read_spef -corner ss $reports/route.spef
read_spef -corner ff $reports/route.spef
dict set figures setup_wns_ss_ps [format %.1f [worst_slack -max -scene ss]]
dict set figures setup_tns_ss_ps [format %.1f [total_negative_slack -max -scene ss]]
dict set figures hold_wns_ff_ps [format %.1f [worst_slack -min -scene ff]]
dict set figures hold_tns_ff_ps [format %.1f [total_negative_slack -min -scene ff]]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/route_hold_ff.txt

# The shift mode, where the flow repairs it too (FLOW_SHIFT_SDC)
if {[shift_mode_in_flow]} {
    add_shift_mode
    read_spef -corner shift_ss $reports/route.spef
    read_spef -corner shift_ff $reports/route.spef
    dict set figures shift_setup_wns_ss_ps [format %.1f [worst_slack -max -scene shift_ss]]
    dict set figures shift_hold_wns_ss_ps [format %.1f [worst_slack -min -scene shift_ss]]
    dict set figures shift_hold_wns_ff_ps [format %.1f [worst_slack -min -scene shift_ff]]
    report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 5 -digits 1 > $reports/route_shift_hold.txt
}

# Cells and area, fill and taps aside
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]

set handle [open $reports/route_checks.txt w]
dict for {name value} $figures {
    puts $handle "$name $value"
    puts "route checks: $name $value"
}
close $handle
