# Register copies by place, sourced after the first global placement

set block [ord::get_db_block]
# The scan chain adds one more sink to every flop, so 31 functional sinks remain.
# A variant may ask for fewer (FLOW_REGISTER_SINKS), because the repairs after
# the clock tree can rebuild a cone with one more gate on a register's output.
set sink_limit [expr {[info exists ::env(FLOW_REGISTER_SINKS)] && $::env(FLOW_REGISTER_SINKS) ne "" ? $::env(FLOW_REGISTER_SINKS) : 31}]
set repeater_pattern {^(BUF|INV|CKINV|HB)}
set inverter_pattern {^(INV|CKINV)}
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]

# Sinks behind a register, through the buffers and inverters that synthesis
# built: {iterm inverted} pairs, and the repeaters on the way. Returns 0 where
# the tree reaches a port, which stays as it is.
proc collect_sinks {net inverted sinks_var repeaters_var} {
    upvar $sinks_var sinks $repeaters_var repeaters
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp $::repeater_pattern $name]} {
            lappend repeaters $inst
            set flip [expr {[regexp $::inverter_pattern $name] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    if {![collect_sinks [$output getNet] $flip sinks repeaters]} {
                        return 0
                    }
                }
            }
        } else {
            lappend sinks [list $iterm $inverted]
        }
    }
    return 1
}

proc centre {iterm axis} {
    set box [[$iterm getInst] getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# Halves along the wider spread until every group fits under the limit
proc split_by_place {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { centre [lindex $sink 0] x }]
    set ys [lmap sink $sinks { centre [lindex $sink 0] y }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
    set sorted [lsort -command [list compare_centre $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

proc compare_centre {axis a b} {
    expr {[centre [lindex $a 0] $axis] - [centre [lindex $b 0] $axis]}
}

proc place_at_middle {inst group} {
    set xs [lmap sink $group { centre [lindex $sink 0] x }]
    set ys [lmap sink $group { centre [lindex $sink 0] y }]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
}

set copies 0
set copied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} continue
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} continue
    set sinks {}
    set repeaters {}
    if {![collect_sinks $output_net 0 sinks repeaters] || [llength $sinks] <= $sink_limit} continue

    # The repeater tree goes; repairs buffer each group's net afresh.
    set groups [split_by_place $sinks $sink_limit]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach repeater [lsort -unique $repeaters] {
        foreach iterm [$repeater getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $repeater
    }

    # The first group stays with the register; each other group gets a copy on
    # the same data, clock and scan enable. Sinks that saw the inverted value
    # get an inverter of their own group.
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set driver $inst
            set net $output_net
        } else {
            set name "[$inst getName]_clone$index"
            set driver [odb::dbInst_create $block $master $name]
            foreach pin {D CLK SE} {
                set pin_net [[$inst findITerm $pin] getNet]
                if {$pin_net ne "NULL"} {
                    [$driver findITerm $pin] connect $pin_net
                }
            }
            # Instances and nets get different names, since a netlist reader
            # refuses a cell named like a wire.
            set net [odb::dbNet_create $block ${name}_qn]
            [$driver findITerm QN] connect $net
            place_at_middle $driver $group
            incr copies
        }
        set inverted_net "NULL"
        foreach sink $group {
            lassign $sink iterm inverted
            if {!$inverted} {
                $iterm connect $net
                continue
            }
            if {$inverted_net eq "NULL"} {
                set inverter [odb::dbInst_create $block $::inverter_master "[$driver getName]_inverter"]
                [$inverter findITerm A] connect $net
                set inverted_net [odb::dbNet_create $block "[$driver getName]_inverted"]
                [$inverter findITerm Y] connect $inverted_net
                place_at_middle $inverter $group
            }
            $iterm connect $inverted_net
        }
        incr index
    }
    incr copied
}
puts "registers: $copied registers over $sink_limit sinks got $copies copies by place"
