# Clock insertion delay and skew at the registers of a layout database

source flow/views.tcl

if {[file extension $::env(CLOCK_DB)] eq ".def"} {
    read_physical_views
    read_def $::env(CLOCK_DB)
} else {
    read_db $::env(CLOCK_DB)
}
set block [ord::get_db_block]
set register_pattern {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}
set required [expr {$::env(CLOCK_TREE_REQUIRED) != 0}]
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set latency_limit $::env(CLOCK_LATENCY_LIMIT_PS)

# Registers on the bare port net
# Before the tree every register hangs on the clock port's net, and arrivals
# are those of an ideal clock, so there is nothing to judge yet.
set clock_net [[$block findBTerm clk] getNet]
set on_root 0
set gates 0
foreach iterm [$clock_net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp $register_pattern $name]} {
        incr on_root
    } elseif {[string match ICG* $name]} {
        incr gates
    }
}
if {$on_root > 0} {
    set detail "$on_root registers and $gates clock gates on the clock port's net, no tree in $::env(CLOCK_DB)"
    if {$required} {
        puts "clock tree: FAIL, $detail"
        exit 1
    }
    puts "clock tree: REPORT, $detail, not judged before the clock tree"
    exit 0
}

# Slow corner alone, so that each pin has one arrival
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_sdc $::env(CLOCK_SDC)
set_wire_values
# Clock wires are estimated on M5, as the tree was built.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Arrivals at the register and macro clock pins
set registers {}
set macros {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp $register_pattern $cell]} {
        lappend registers [list $arrival [get_full_name $pin]]
    } else {
        lappend macros [list $arrival [get_full_name $pin]]
    }
}
set register_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] $register_pattern]]
if {[llength $registers] != $register_count} {
    puts "clock tree: FAIL, [llength $registers] of $register_count registers have a clock arrival"
    exit 1
}

set registers [lsort -real -index 0 $registers]
lassign [lindex $registers 0] earliest earliest_pin
lassign [lindex $registers end] latest latest_pin
set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
set skew [expr {$latest - $earliest}]
puts [format "clock tree: earliest register %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock tree: latest register %.1f ps at %s" $latest $latest_pin]
if {[llength $macros]} {
    set macros [lsort -real -index 0 $macros]
    puts [format "clock tree: %d macro clock pins from %.1f to %.1f ps" [llength $macros] \
        [lindex $macros 0 0] [lindex $macros end 0]]
}

set detail [format "insertion %.1f to %.1f ps (mean %.1f, limit %.0f), skew %.1f ps (limit %.0f) at %d registers, slow corner, in %s" \
    $earliest $latest $mean $latency_limit $skew $skew_limit [llength $registers] $::env(CLOCK_DB)]
if {$skew > $skew_limit || $latest > $latency_limit} {
    puts "clock tree: FAIL, $detail"
    exit 1
}
puts "clock tree: PASS, $detail"
