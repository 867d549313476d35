# Endpoints that miss at one corner, for the tables of timing classes

source flow/views.tcl

set corner $::env(ENDS_CORNER)
set suffix [string tolower $corner]
set out $::env(ENDS_OUT)
file mkdir $out

read_physical_views
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(ENDS_DB)

# Parasitics first: the port budgets count from the mean register arrival,
# which the constraints resolve as they are read, as sign-off reads them.
set_wire_values
# ENDS_SPEF global_route or placement: a database before detailed routing, on
# the estimates of that stage
if {$::env(ENDS_SPEF) eq "global_route"} {
    estimate_parasitics -global_routing
} elseif {$::env(ENDS_SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(ENDS_SPEF) eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/extracted_$suffix.spef
    read_spef $out/extracted_$suffix.spef
} else {
    read_spef $::env(ENDS_SPEF)
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ENDS_SDC)] && $::env(ENDS_SDC) ne "" ? $::env(ENDS_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]

set below [expr {[info exists ::env(ENDS_BELOW)] && $::env(ENDS_BELOW) ne "" ? $::env(ENDS_BELOW) : 0}]
foreach side {max min} {
    set handle [open $out/ends_${suffix}_$side.tsv w]
    puts $handle "end\tstart\tslack_ps"
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $below]
    foreach path $paths {
        puts $handle [format "%s\t%s\t%.1f" [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    close $handle
    puts [format "ends: %s %s, %d endpoints below %s ps, worst %.1f ps" $corner $side [llength $paths] $below [worst_slack -$side]]
}
# Where the time of each late path goes (logic, wire, skew), by the layout
# tool's own report, which tools/ names
if {[info exists ::env(ENDS_BREAKDOWN)] && $::env(ENDS_BREAKDOWN) ne ""} {
    set breakdown_file $out/late_${suffix}.tsv
    source $::env(ENDS_BREAKDOWN)
}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -digits 1 > $out/setup_$suffix.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_$suffix.rpt

# Worst setup and hold slack through each port, met or not
set handle [open $out/ports_$suffix.tsv w]
puts $handle "port\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks [lmap side {slack_max slack_min} {
        set slack [get_property $port $side]
        expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "none"}
    }]
    puts $handle "[get_full_name $port]\t[join $slacks \t]"
}
close $handle
