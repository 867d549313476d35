# Scan chains by location, sourced after the first global placement

set block [ord::get_db_block]
set chain_count 16

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
}

# Strips of equal count, west to east
# Each chain runs north along the west half of its strip and back south along
# the east half, so that its head and tail both end near the south edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
    set end [expr {($i + 1) * $flop_count / $chain_count}]
    set strip [lsort -integer -index 1 [lrange $flops $start $end-1]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 $half-1]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $north $south] { lindex $flop 0 }]
    set start $end
}

# Ports by place, west to east
proc ports_west_to_east {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ports [list $bterm [$box xMin]]
        }
    }
    return [lmap port [lsort -integer -index 1 $ports] { lindex $port 0 }]
}
set heads [ports_west_to_east {scan_in\[*\]}]
set tails [ports_west_to_east {scan_out\[*\]}]

proc net_of_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low; once a tail drives the port, the tie cells and
# buffers that drove it have no load left and go.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# SDFH has only QN, so every flop of a chain inverts what it shifts on.
set lengths {}
foreach chain $chains head $heads tail $tails {
    set head_net [$head getNet]
    if {$head_net eq "NULL"} {
        set head_net [odb::dbNet_create $block [$head getName]]
        $head connect $head_net
    }
    set previous $head_net
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [net_of_output [$flop findITerm QN]]
    }
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    lappend lengths [llength $chain]
}
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $flop_count in all"
