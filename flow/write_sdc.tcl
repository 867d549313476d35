# Hand-off constraints of one mode, with the period and port budgets as plain numbers

source flow/views.tcl

set mode $::env(VIEW_MODE)
set views $build_dir/views
set reports $build_dir/reports
file mkdir $reports

read_physical_views
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_db $build_dir/final/gateway_ldpc.odb
read_spef $views/gateway_ldpc_ss.spef

# Port delays as the helper resolves them
# The mode's own constraints are read after the parasitics, as sign-off reads
# them, and every port delay is recorded with the reference register that the
# helper picked.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename $command ::plain_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::port_delays [list COMMAND $args]
        ::plain_COMMAND {*}$args
    }]
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::plain_$command $command
}
set_propagated_clock [all_clocks]

# Early and late clock arrival at a pin, from the rising edge
proc clock_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# Clock reconvergence credit on the worst path through a port
# The timer credits the clock tree that the port's register shares with the
# reference register. A plain number gets no credit, so it must carry it.
proc reconvergence_credit {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $through $port -path_delay $side -format full_clock_expanded -digits 6
    }
    if {[regexp {No paths found} $text]} {
        return ""
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "no reconvergence line on the $side path through [get_full_name $port]"
    }
    return [expr {abs($credit)}]
}

# Plain numbers
# An input delay counts from the reference arrival, late for setup and early
# for hold. An output delay counts back from it, early for setup and late for
# hold.
set resolved {}
set references {}
foreach call $port_delays {
    lassign $call command words
    set clock ""
    set reference ""
    set side ""
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -clock { set clock [lindex $words [incr i]] }
            -reference_pin { set reference [lindex $words [incr i]] }
            -max { set side max }
            -min { set side min }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "$command $word is not resolved by this script"
                }
                lappend positional $word
            }
        }
    }
    if {$side eq "" || [llength $positional] != 2} {
        error "$command $words: expected -max or -min, a delay and ports"
    }
    lassign $positional budget ports
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set shift 0.0
    if {$reference ne ""} {
        lassign [clock_arrival $clock $reference] early late
        dict set references [get_full_name $reference] [list $early $late]
        if {$direction eq "input"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
    }
    # Ports with the same credit share one number, and the most common one
    # stays on the constraint's own line.
    set groups {}
    foreach port $ports {
        set credit 0.0
        if {$reference ne ""} {
            set credit [reconvergence_credit $port $direction $side]
            if {$credit eq ""} {
                set credit 0.0
            }
        }
        set sign [expr {$side eq "max" ? -1 : 1}]
        set value [format %.3f [expr {$budget + $shift + $sign * $credit}]]
        dict lappend groups $value [get_full_name $port]
    }
    set ranked [lsort -integer -decreasing -index 0 [lmap {value names} $groups { list [llength $names] $value $names }]]
    lappend resolved [list $command $side $clock $ranked]
}

# Latency record of each corner's views session
set latency {}
foreach corner {SS TT FF} {
    set handle [open $reports/clock_latency_[string tolower $corner].txt]
    dict set latency $corner [string trim [read $handle]]
    close $handle
}

# Variable references of a line, resolved
# A global is one of the period and budgets that the mode's file takes from a
# speed grade, and it gets the value that the timer read above. A local gets
# the command that set it.
proc resolve_variables {line locals} {
    while {[regexp -indices {\$(::)?(\w+)} $line span global name]} {
        set name [string range $line {*}$name]
        if {[lindex $global 0] >= 0} {
            if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
                error "\$::$name holds no number"
            }
            set value [set ::$name]
        } elseif {[dict exists $locals $name]} {
            set value [dict get $locals $name]
        } else {
            error "\$$name is not set in the mode's file"
        }
        set line [string replace $line {*}$span $value]
    }
    return $line
}

# Standalone text
# The mode's file is copied command by command. The helper's lines give way to
# a note of the clock arrival, and each port delay line takes its number. The
# block that picks the period and budgets is left out with its comments, and so
# is each line that sets a variable, whose references take the value instead.
set handle [open constraints/$mode.sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set text {}
set comments {}
set locals {}
set index 0
set statement ""
foreach line $lines {
    if {$statement eq "" && [regexp {^\s*#} $line]} {
        lappend comments $line
        continue
    }
    append statement $line
    if {![info complete $statement]} {
        append statement \n
        continue
    }
    set line $statement
    set statement ""

    if {[regexp {^\s*foreach\s} $line]} {
        set comments {}
        continue
    }
    lappend text {*}$comments
    set comments {}

    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        dict for {name times} $references {
            lappend text "# The numbers were resolved at SS against the clock arrival at register"
            lappend text "#   $name"
            lappend text [format "# which is %.3f ps early and %.3f ps late. They carry the timer's" {*}$times]
            lappend text "# reconvergence credit against that register, so ports whose registers share"
            lappend text "# less of the clock tree with it have numbers of their own. The mean register"
            lappend text [format "# clock latency is %.1f ps at SS, %.1f ps at TT and %.1f ps at FF. At TT or FF" \
                [dict get $latency SS] [dict get $latency TT] [dict get $latency FF]]
            lappend text "# every delay moves by the change in latency from SS."
        }
        continue
    }
    if {[regexp {at_mean_arrival} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(.+)$} $line -> name value]} {
        dict set locals $name [resolve_variables $value $locals]
        continue
    }
    if {[regexp {^(\s*)(set_(?:input|output)_delay)\s+\{\*\}\$outside\s+-(max|min)\s+\S+\s+(.+)$} $line -> indent command side objects]} {
        if {$index >= [llength $resolved]} {
            error "more port delay lines than calls in constraints/$mode.sdc"
        }
        lassign [lindex $resolved $index] called_command called_side clock ranked
        if {$called_command ne $command || $called_side ne $side} {
            error "constraints/$mode.sdc: line '$line' does not match call $index ($called_command -$called_side)"
        }
        set objects [resolve_variables $objects $locals]
        lassign [lindex $ranked 0] count value
        lappend text "$indent$command -clock $clock -$side $value $objects"
        foreach group [lrange $ranked 1 end] {
            lassign $group count value names
            lappend text "$indent$command -clock $clock -$side $value \[get_ports {[join [lsort -dictionary $names]]}\]"
        }
        incr index
        continue
    }
    lappend text [resolve_variables $line $locals]
}
lappend text {*}$comments
if {$statement ne ""} {
    error "constraints/$mode.sdc ends inside a command"
}
if {$index != [llength $resolved]} {
    error "constraints/$mode.sdc: $index port delay lines for [llength $resolved] calls"
}
set text [regsub -all {\n{3,}} [join $text \n] \n\n]

# Check of the text
# Every line must be a plain constraint or a comment, so that a reader's own
# variables or environment cannot change a number.
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[string first $word $text] >= 0} {
        error "standalone $mode.sdc still holds $word"
    }
}
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[string first "\$" $line] >= 0 || [regexp {^\s*(set|foreach|if|for|while|proc|source)\s} $line]} {
        error "standalone $mode.sdc line $number is not a plain constraint: [string trim $line]"
    }
}
set handle [open $views/$mode.sdc w]
puts $handle $text
close $handle

# Port slacks under the mode's own constraints, for the check of the file
set handle [open $reports/sdc_${mode}_slacks.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks [lmap side {slack_max slack_min} {
        set slack [get_property $port $side]
        expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}
    }]
    puts $handle "[get_full_name $port] setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $handle
puts "sdc: $mode.sdc written with [llength $resolved] port delays resolved"
