# Scan chains in clock-leaf order, sourced once the clock tree is built

# Placement stitches each chain by location alone, so neighbours in a chain
# often sit on different leaf nets of the tree, or behind different clock
# gates, and the skew between them costs hold buffers at SI. Each chain keeps
# its flops, its first and its last, and the flops between are taken leaf
# net by leaf net, the leaf nets in the order of their flops' mean place in
# the chain.

set block [ord::get_db_block]

# Scan inputs that a net feeds, also through buffers and pairs of inverters
# that placement repair put on the way
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

proc link_length {list} {
    set length 0
    set previous ""
    foreach flop $list {
        set box [$flop getBBox]
        if {$previous ne ""} {
            set length [expr {$length + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
        }
        set previous $box
    }
    return $length
}

set restitched 0
set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
set flop_count 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue

    # Chain as stitched, from the head port
    set chain [scan_loads [$bterm getNet]]
    while {[llength [set next [scan_loads [[[lindex $chain end] findITerm QN] getNet]]]] == 1} {
        lappend chain [lindex $next 0]
    }

    # Leaf nets in order of mean position
    set position 0
    array unset members
    array unset total
    foreach flop [lrange $chain 1 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        lappend members($leaf) $flop
        set total($leaf) [expr {[info exists total($leaf)] ? $total($leaf) + $position : $position}]
        incr position
    }
    set leaves [lmap leaf [array names members] { list $leaf [expr {double($total($leaf)) / [llength $members($leaf)]}] }]
    set order [list [lindex $chain 0]]
    foreach entry [lsort -real -index 1 $leaves] {
        lappend order {*}$members([lindex $entry 0])
    }
    lappend order [lindex $chain end]
    incr flop_count [llength $order]
    incr length_before [link_length $chain]
    incr length_after [link_length $order]

    # Count the links that change leaf net, then stitch again
    foreach {list counter} [list $chain crossings_before $order crossings_after] {
        set previous ""
        foreach flop $list {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }
    set previous ""
    foreach flop $order {
        if {$previous ne ""} {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect [[$previous findITerm QN] getNet]
        }
        set previous $flop
    }
    incr restitched
}

# Buffers and inverters left without a load once the scan inputs moved
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set loads [llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}
puts [format "scan: %d flops, scan wires %.0f um before and %.0f um after" $flop_count [um $length_before] [um $length_after]]
puts "scan: $restitched chains stitched in leaf order, links across leaf nets $crossings_before before and $crossings_after after, $removed idle buffers and inverters removed"
