# Placement reports

source flow/views.tcl

read_db $build_dir/place/gateway_ldpc.odb
read_timing_views
read_sdc constraints/func.sdc
set_wire_values
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Setup paths with the functional constraints
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Routability of the placement, on a copy routed without timing
set_routing_layers -signal M2-M7 -clock M4-M7
set routable [check_routability -report_file $reports/place_congestion.rpt]

# Worst endpoints with their logic depth
# Depth counts the cells between the launching register and the end, with
# buffers and inverters counted apart.
set table [open $reports/place_worst_paths.tsv w]
puts $table "slack_ps\tdepth\tbuffers\tstart\tend"
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 30 -unique_paths_to_endpoint -sort_by_slack] {
    set depth 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [get_property $pin instance] ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            incr buffers
        } else {
            incr depth
        }
    }
    puts $table [format "%.1f\t%d\t%d\t%s\t%s" [get_property $path slack] $depth $buffers \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# Cells, thresholds and utilization
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} { incr slvt }
        if {[string match SDFH* $name]} { incr scan_flops }
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[string match ICG* $name]} { incr clock_gates }
    }
}

# Register fanout, counted through buffers and inverters to the real sinks
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [sink_count [$output getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}
set fanout_max 0
set fanout_over 0
set fanout_worst ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set fanout [sink_count $net]
    if {$fanout > 32} { incr fanout_over }
    if {$fanout > $fanout_max} {
        set fanout_max $fanout
        set fanout_worst [$inst getName]
    }
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ss_ps %.1f" [worst_slack -max -scene ss]]
puts $summary [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -scene ss]]
puts $summary [format "hold_wns_ff_ps %.1f" [worst_slack -min -scene ff]]
puts $summary [format "routable %d" $routable]
puts $summary [format "placed_cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "registers %d" $flops]
puts $summary [format "scan_registers %d" $scan_flops]
puts $summary [format "clock_gates %d" $clock_gates]
puts $summary [format "register_fanout_max %d %s" $fanout_max $fanout_worst]
puts $summary [format "registers_over_32_sinks %d" $fanout_over]
close $summary
report_design_area
