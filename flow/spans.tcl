# Long routes of a routed database: the wire of the nets that each macro
# group's outputs drive, of the LLR input ports' nets, and where the slip node's
# registers lie

source flow/views.tcl

read_db $::env(SPANS_DB)
set block [ord::get_db_block]

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
}

proc report_nets {label nets} {
    set total 0.0
    set longest 0.0
    foreach net $nets {
        set length [wire_length $net]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    set count [llength $nets]
    if {$count == 0} {
        error "spans: no nets for $label"
    }
    puts [format "spans: %-22s %4d nets, wire %8.1f um, mean %5.1f um, longest %5.1f um" \
        $label $count $total [expr {$total / $count}] $longest]
}

foreach {label pattern} {
    "posterior outputs" *posterior*u_macro
    "delay-line outputs" *delay_line*u_macro
    "check-state outputs" *check_state*u_macro
    "slip-belief outputs" *slip_belief*u_macro
    "LLR bank outputs" *llr_bank*u_macro
} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    report_nets $label $nets
}

set nets {}
foreach bterm [$block getBTerms] {
    if {[string match "in_data*" [$bterm getName]]} {
        lappend nets [$bterm getNet]
    }
}
report_nets "in_data ports" $nets

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match "u_slip.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
}
set count [llength $xs]
if {$count == 0} {
    error "spans: no slip node registers"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
puts [format "spans: slip node registers %d, x %.1f to %.1f um (5%% to 95%%: %.1f to %.1f), y %.1f to %.1f um" \
    $count [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count * 19 / 20}]] \
    [lindex $ys 0] [lindex $ys end]]
