# Clock arrival of the register leaf groups, free-running and behind each gate

source flow/views.tcl

set corner $::env(GROUPS_CORNER)
set out $::env(GROUPS_OUT)
file mkdir $out

read_physical_views
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(GROUPS_DB)
set_wire_values
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) eq "global_route"} {
    estimate_parasitics -global_routing
} elseif {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    read_spef $::env(GROUPS_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc rise_arrival {pin} {
    set values {}
    foreach property {arrival_max_rise arrival_min_rise} {
        lappend values [get_property [get_pins $pin] $property]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Walk the tree from the clock port
# Each net carries the gate above it (or "free") and its depth in buffers
# above and below that gate.
set sinks [open $out/sinks_[string tolower $corner].tsv w]
puts $sinks "pin\tkind\tgate\tbuffers_above\tbuffers_below\tarrival_ps\tx_um\ty_um"
set gates [open $out/gates_[string tolower $corner].tsv w]
puts $gates "gate\tmaster\tclk_ps\tgclk_ps\tbuffers_above\tx_um\ty_um"

set level [list [list [[$block findBTerm clk] getNet] free 0 0]]
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net gate above below
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            lassign [inst_centre $inst] x y
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [$inst findITerm GCLK]
                set clk_arrival [rise_arrival $pin]
                set gclk_arrival [rise_arrival "[$inst getName]/GCLK"]
                puts $gates [format "%s\t%s\t%.1f\t%.1f\t%d\t%.2f\t%.2f" [$inst getName] $master $clk_arrival $gclk_arrival $above $x $y]
                lappend next [list [$output getNet] [$inst getName] $above 0]
            } elseif {[regexp {^(BUF|CKBUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        if {$gate eq "free"} {
                            lappend next [list [$output getNet] $gate [expr {$above + 1}] 0]
                        } else {
                            lappend next [list [$output getNet] $gate $above [expr {$below + 1}]]
                        }
                    }
                }
            } elseif {[$inst isBlock]} {
                puts $sinks [format "%s\tmacro\t%s\t%d\t%d\t%.1f\t%.2f\t%.2f" $pin $gate $above $below [rise_arrival $pin] $x $y]
            } elseif {[[$inst getMaster] isSequential]} {
                puts $sinks [format "%s\tregister\t%s\t%d\t%d\t%.1f\t%.2f\t%.2f" $pin $gate $above $below [rise_arrival $pin] $x $y]
            }
        }
    }
    set level $next
}
close $sinks
close $gates
puts "clock groups: written to $out"
