# Mend of router markers at cell pins

set block [ord::get_db_block]
set mend_layers {M2}
# Longest run of abutting cells that one mend may push along a row
set push_limit 8
# More markers than this point to a fault of the layout, not of a few pins.
set marker_limit 20

proc read_markers {report} {
    set markers {}
    set marker {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            if {[dict size $marker]} {
                lappend markers $marker
            }
            set marker [dict create type [string trim $type] nets {} insts {} layer {} box {}]
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            # Names keep the escapes that the database holds, so the sources
            # are split on blanks and never read as a Tcl list.
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict lappend marker nets $name
                } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                    dict lappend marker insts $name
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            dict set marker box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
            dict set marker layer $layer
        }
    }
    if {[dict size $marker]} {
        lappend markers $marker
    }
    close $handle
    return $markers
}

proc row_of {inst} {
    set box [$inst getBBox]
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Cells that stand in the row of inst, west to east
proc row_cells {inst} {
    set y [[$inst getBBox] yMin]
    set cells {}
    foreach other [[ord::get_db_block] getInsts] {
        set box [$other getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y} {
            lappend cells [list [$box xMin] [$box xMax] $other]
        }
    }
    return [lsort -integer -index 0 $cells]
}

# Opens one site between inst and its neighbour in direction (-1 west, 1
# east). The neighbour moves one site, with the cells that abut it, up to the
# first free site. The moved cells are returned, or none where the row has no
# room.
proc open_site {inst direction} {
    global push_limit
    set row [row_of $inst]
    if {$row eq "NULL"} {
        return {}
    }
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set cells [row_cells $inst]
    if {$direction < 0} {
        set cells [lreverse $cells]
    }
    set index [lsearch -index 2 $cells $inst]
    set edge [expr {$direction > 0 ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
    set run {}
    foreach cell [lrange $cells $index+1 end] {
        lassign $cell x_min x_max other
        set near [expr {$direction > 0 ? $x_min : $x_max}]
        set gap [expr {$direction * ($near - $edge)}]
        if {$gap >= $site} break
        set master [$other getMaster]
        if {[$master isBlock] || [$other isFixed] || [$master getType] ne "CORE" || [llength $run] == $push_limit} {
            return {}
        }
        lappend run $other
        set edge [expr {$direction > 0 ? $x_max : $x_min}]
    }
    if {[llength $run] == 0} {
        return {}
    }
    set limit [expr {$direction > 0 ? [$row_box xMax] : [$row_box xMin]}]
    if {$direction * ($limit - $edge) < $site} {
        return {}
    }
    foreach other $run {
        lassign [$other getLocation] x y
        $other setLocation [expr {$x + $direction * $site}] $y
    }
    return $run
}

set markers [read_markers $reports/route_drc.rpt]
if {[llength $markers] > $marker_limit} {
    puts "route mend: [llength $markers] markers, over $marker_limit, none mended"
    set markers {}
}
set mended {}
set moved {}
set touched_nets {}

global_route -start_incremental

foreach marker $markers {
    if {[dict get $marker layer] ni $mend_layers} continue
    lassign [dict get $marker box] marker_x0 marker_y0 marker_x1 marker_y1
    set marker_x [expr {($marker_x0 + $marker_x1) / 2}]
    foreach name [dict get $marker nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend touched_nets $net
        }
    }
    foreach name [dict get $marker insts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $mended || $inst in $moved} continue
        lappend mended $inst

        # The neighbour on the marker's side steps away, or else the cell
        # itself steps away from it.
        set box [$inst getBBox]
        set side [expr {$marker_x - [$box xMin] < [$box xMax] - $marker_x ? -1 : 1}]
        set run [open_site $inst $side]
        if {[llength $run] == 0} {
            set cells [row_cells $inst]
            set neighbour [lindex $cells [expr {[lsearch -index 2 $cells $inst] + $side}] 2]
            if {$neighbour ne ""} {
                set run [open_site $neighbour [expr {-$side}]]
            }
        }
        if {[llength $run] == 0} {
            puts "route mend: no free site near [$inst getName], its marker stays"
            continue
        }
        puts [format "route mend: %d cells moved one site beside %s, marker at (%.3f, %.3f)" \
            [llength $run] [$inst getName] [um $marker_x] [um $marker_y0]]
        foreach cell $run {
            lappend moved $cell
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched_nets $net
                }
            }
        }
    }
}

# Only the touched nets lose their wires, and the router keeps all others.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "route mend: [llength [lsort -unique $moved]] cells moved, [llength $touched_nets] nets routed again"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1
