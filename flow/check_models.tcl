# Timing models and hand-off SDC of gateway_ldpc against the extracted layout

source flow/views.tcl

set corner [string toupper $::env(CHECK_CORNER)]
set suffix [string tolower $corner]
set side $::env(CHECK_SIDE)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_dir $::env(CHECK_DIR)
set views $build_dir/views
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/$mode.sdc"}]
file mkdir $check_dir

# A model figure may differ from the layout's by 3 ps. The model looks its
# arcs up in its own slew and load tables, and each of its pins is a lumped
# capacitance where the layout has the routed port net. 3 ps covers that and
# stays well under the 8 ps hold uncertainty.
set tolerance 3.0

set interfaces {
    "LLR input" {in_data* in_valid in_type*}
    "ready"     {in_ready out_ready}
    "output"    {out_data* out_valid out_type* out_last}
    "scan"      {scan_in* scan_out*}
    "reset"     {rst_n}
}
set shown {in_data[0] in_data[255] in_valid in_type[1] in_ready out_ready out_data[0] out_data[63] out_valid out_last scan_in[0] scan_in[15] scan_out[0] scan_out[15] rst_n}

proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "none"}
}

# Setup and hold slack of an input, latest and earliest arrival of an output
proc port_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        dict set figures [get_full_name $port] [list setup [number [get_property $port slack_max]] \
            hold [number [get_property $port slack_min]]]
    }
    foreach port [all_outputs] {
        with_output_to_variable text { report_arrival -digits 6 $port }
        set late none
        set early none
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            set late [format %.3f [expr {max($rise_late, $fall_late)}]]
            set early [format %.3f [expr {min($rise_early, $fall_early)}]]
        }
        dict set figures [get_full_name $port] [list late $late early $early]
    }
    return $figures
}

proc read_figures {path} {
    set figures {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line port name_a value_a name_b value_b
        dict set figures $port [list $name_a $value_a $name_b $value_b]
    }
    close $handle
    return $figures
}

proc write_figures {path figures} {
    set handle [open $path w]
    dict for {port values} $figures {
        puts $handle "$port $values"
    }
    close $handle
}

# Table of two sets of figures, port by port
# Returns the number of figures that are missing or out of tolerance.
proc compare {title reference_name reference candidate_name candidate} {
    global interfaces shown tolerance
    set faults 0
    puts "models: $title"
    puts [format "%-12s %-14s %-8s %12s %12s %10s" interface port figure $reference_name $candidate_name difference]
    set summary {}
    foreach {interface patterns} $interfaces {
        set ports {}
        foreach port [dict keys $reference] {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend ports $port
                    break
                }
            }
        }
        set ports [lsort -dictionary $ports]
        set worst 0.0
        set worst_port ""
        set missing 0
        foreach port $ports {
            foreach {figure expected} [dict get $reference $port] {
                set found none
                if {[dict exists $candidate $port]} {
                    set found [dict get [dict get $candidate $port] $figure]
                }
                if {$expected eq "none" && $found eq "none"} continue
                set problem ""
                if {$expected eq "none" || $found eq "none"} {
                    set difference "missing"
                    set problem missing
                    incr missing
                } else {
                    set difference [format %.3f [expr {$found - $expected}]]
                    if {abs($difference) > abs($worst)} {
                        set worst $difference
                        set worst_port "$port $figure"
                    }
                    if {abs($difference) > $tolerance} {
                        set problem "over tolerance"
                    }
                }
                if {$port in $shown || $problem ne ""} {
                    puts [format "%-12s %-14s %-8s %12s %12s %10s%s" $interface $port $figure $expected $found $difference \
                        [expr {$problem eq "" ? "" : "  $problem"}]]
                }
                if {$problem ne ""} {
                    incr faults
                }
            }
        }
        if {![llength $ports]} {
            lappend summary [format "%-12s no ports" $interface]
            incr faults
            continue
        }
        lappend summary [format "%-12s %4d ports, worst difference %7.3f ps%s%s" $interface [llength $ports] $worst \
            [expr {$worst_port eq "" ? "" : " ($worst_port)"}] [expr {$missing ? ", $missing figures missing" : ""}]]
    }
    foreach line $summary {
        puts "models: $line"
    }
    return $faults
}

if {$side eq "layout"} {
    # Block on its own extracted layout with the hand-off constraints
    read_physical_views
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_db $build_dir/final/gateway_ldpc.odb
    read_spef $views/gateway_ldpc_$suffix.spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set figures [port_figures]
    write_figures $check_dir/layout_${mode}_$suffix.txt $figures
    puts "models: layout figures of [dict size $figures] ports at $corner in $mode mode"

    # The hand-off SDC must time the ports as the project's own constraints do.
    set faults 0
    if {$corner eq "SS"} {
        set reference [read_figures $build_dir/reports/sdc_${mode}_slacks.txt]
        set slacks {}
        foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
            dict set slacks [get_full_name $port] [list setup [number [get_property $port slack_max]] \
                hold [number [get_property $port slack_min]]]
        }
        # The numbers are written to 0.001 ps, so the slacks must agree to 0.01 ps.
        set tolerance 0.01
        set faults [compare "port slacks of $sdc against constraints/$mode.sdc at SS" constraints $reference hand-off $slacks]
        if {$faults} {
            puts "models: FAIL, $faults port slacks of [file tail $sdc] differ from those of constraints/$mode.sdc"
        } else {
            puts "models: PASS, [file tail $sdc] gives the port slacks of constraints/$mode.sdc"
        }
    }
    exit [expr {$faults ? 1 : 0}]
}

# Engine as one Liberty cell in a small top
set model $::env(CHECK_MODEL)
set handle [open $views/gateway_ldpc.v]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  [join [concat $direction $range $name]];"
        lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $handle
set top $check_dir/model_top.v
set handle [open $top w]
puts $handle "module gateway_ldpc_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  gateway_ldpc u_engine ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
puts $handle "endmodule"
close $handle

read_physical_views
read_lef $views/gateway_ldpc.lef
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_liberty $model
read_verilog $top
link_design gateway_ldpc_top
# The model's delay arcs carry no derate, so the SDC's derates apply to them
# as to any cell. Its setup and hold arcs were written under the derates.
read_sdc $sdc
set_propagated_clock [all_clocks]

set figures [port_figures]
set layout [read_figures $check_dir/layout_${mode}_$suffix.txt]
set faults [compare "$corner model $model against the layout, tolerance $tolerance ps" layout $layout model $figures]
puts "models: [expr {$faults ? "FAIL" : "PASS"}] at $corner, [expr {$faults ? "$faults figures missing or over $tolerance ps" : "every arc within $tolerance ps of the layout"}]"
exit [expr {$faults ? 1 : 0}]
