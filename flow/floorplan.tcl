# Floorplan of gateway_ldpc

source flow/views.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth/gateway_ldpc.v
link_design gateway_ldpc
check_timing_views
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# Outline
# The outline is each part's frozen one, since the DSP's engine array is laid out
# at its pitch: 131.76 um high unless FLOW_DIE_HEIGHT gives another (the compact
# derivative's 124.20 um), in a 2:1 die with its long edges north and south. The
# height was chosen on a 0.54 um step, which keeps an even row count, as the one
# nearest to a utilization of 62% (70% for the derivative) at the first
# synthesis, and the log prints what the synthesized cells give now.
set die_height [expr {[info exists ::env(FLOW_DIE_HEIGHT)] && $::env(FLOW_DIE_HEIGHT) ne "" ?
    $::env(FLOW_DIE_HEIGHT) : 131.76}]
set m 1.08
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {2.0 * $die_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_llx [um [$core_box xMin]]
set core_lly [um [$core_box yMin]]
set core_urx [um [$core_box xMax]]
set core_ury [um [$core_box yMax]]
set core_area_um2 [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: die %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]

# Macro bands
# Every macro has its pins on one M4 edge, west in R0 and east in MY. Within a
# band the macros stand in facing pairs, MY then R0, so that two pin edges share
# each channel and the backs of neighbouring pairs abut.
set channel_min 10.0
set llr_channel 15.0
# The LLR banks and the east end of the bands stand 15 um off the die edge, so
# that the M4 port pins and their registers have rows behind them.
set west_gap 15.0
set east_gap 15.0

# Macro rows on the M4 pitch keep every macro pin on a track.
proc on_m4_pitch {y direction} {
    set steps [expr {$y / 0.048}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * 0.048}]
}

proc place_band {macros x_start x_end side} {
    global channel_min core_lly core_ury
    set widths [lmap inst $macros { um [[$inst getMaster] getWidth] }]
    set total [tcl::mathop::+ {*}$widths]
    set channels [expr {([llength $macros] + 1) / 2}]
    set channel [expr {($x_end - $x_start - $total) / $channels}]
    if {$channel < $channel_min} {
        error [format "band of %d macros leaves %.2f um channels, under %.1f um" [llength $macros] $channel $channel_min]
    }
    set x $x_start
    set index 0
    foreach inst $macros width $widths {
        set height [um [[$inst getMaster] getHeight]]
        set y [expr {$side eq "north" ? [on_m4_pitch [expr {$core_ury - $height}] down] : [on_m4_pitch $core_lly up]}]
        if {$index % 2 == 0} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
            set x [expr {$x + $width + $channel}]
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
            set x [expr {$x + $width}]
        }
        incr index
    }
    return $channel
}

# West column: the two LLR banks, pins facing east towards the input loader
set llr_banks [find_macros fakeram7_64x256 *llr_bank*u_macro]
set llr_height [um [[[lindex $llr_banks 0] getMaster] getHeight]]
set llr_width [um [[[lindex $llr_banks 0] getMaster] getWidth]]
set llr_x [expr {$core_llx + $west_gap}]
set llr_space [expr {($core_ury - $core_lly - [llength $llr_banks] * $llr_height) / ([llength $llr_banks] + 1)}]
set y [expr {$core_lly + $llr_space}]
foreach inst $llr_banks {
    place_macro -macro_name [$inst getName] -location [list $llr_x [on_m4_pitch $y down]] -orientation MY
    set y [expr {$y + $llr_height + $llr_space}]
}
set band_start [expr {$llr_x + $llr_width + $llr_channel}]
set band_end [expr {$core_urx - $east_gap}]

# North edge: posterior slices west to east, the slip-belief macro in the middle
set posterior [find_macros fakeregfile_64x64 *posterior*u_macro]
set slip_belief [find_macros fakeregfile_64x64 *slip_belief*u_macro]
set half [expr {[llength $posterior] / 2 + 1}]
set north [concat [lrange $posterior 0 $half-1] $slip_belief [lrange $posterior $half end]]
set north_channel [place_band $north $band_start $band_end north]

# South edge: delay-line slices with a check-state macro after every two
set delay_line [find_macros fakeregfile_64x64 *delay_line*u_macro]
set check_state [find_macros fakeregfile_128x64 *check_state*u_macro]
set south {}
foreach {first second} $delay_line state $check_state {
    lappend south $first $second $state
}
set south_channel [place_band $south $band_start $band_end south]
puts [format "floorplan: channels %.2f um north, %.2f um south" $north_channel $south_channel]

set placed_macros [concat $llr_banks $north $south]
if {[llength $placed_macros] != 19} {
    error "expected 19 macros by master and name, found [llength $placed_macros]"
}
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
}

# Pins
# The LLR input, reset and in_ready go on the west edge and the output stream on
# the east, alternating M4 and M6 in bus order. On the south edge clk sits in
# the channel nearest the middle, and the test pins share the free stretches.
# Pins are drawn at their layer's narrowest width, one of the few the kit
# allows, and 0.1 um deep.
set pin_width [dict create M4 0.024 M5 0.024 M6 0.032]

proc place_edge_pins {ports edge from to} {
    global die_width pin_width
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
        set x [expr {$edge eq "west" ? 0.0 : $die_width}]
        place_pin -pin_name $port -layer $layer -location [list $x $along] \
            -pin_size [list 0.1 [dict get $pin_width $layer]] -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

proc compare_by_x {a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# Evenly spaced places along the stretches, half a micron clear of their ends
# and of the clock pin
proc spread_along {stretches count keep_clear} {
    set total 0.0
    foreach stretch $stretches {
        set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0] - 1.0}]
    }
    set step [expr {$total / $count}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        set walked [expr {($i + 0.5) * $step}]
        foreach stretch $stretches {
            lassign $stretch from to
            set usable [expr {$to - $from - 1.0}]
            if {$walked <= $usable} break
            set walked [expr {$walked - $usable}]
        }
        set x [expr {$from + 0.5 + $walked}]
        if {abs($x - $keep_clear) < 0.5} {
            set x [expr {$keep_clear + 0.5}]
        }
        lappend places $x
    }
    return $places
}

set west_pins [concat [bus_bits in_data 256] in_valid in_type\[1\] in_type\[0\] rst_n in_ready]
set west_pins [concat [lrange $west_pins 0 127] [lrange $west_pins 256 end] [lrange $west_pins 128 255]]
place_edge_pins $west_pins west [expr {$core_lly + 1.0}] [expr {$core_ury - 1.0}]

set east_pins [concat out_ready out_valid out_type\[1\] out_type\[0\] out_last [bus_bits out_data 64]]
place_edge_pins $east_pins east [expr {$core_lly + 1.0}] [expr {$core_ury - 1.0}]

# Free stretches of the south edge, between macros and their halos
set macro_halo 2.0
set stretches {}
set open_at $core_llx
foreach inst [lsort -command compare_by_x $south] {
    set box [$inst getBBox]
    set closes [expr {[um [$box xMin]] - $macro_halo}]
    if {$closes - $open_at > 2.0} {
        lappend stretches [list $open_at $closes]
    }
    set open_at [expr {[um [$box xMax]] + $macro_halo}]
}
lappend stretches [list $open_at $core_urx]

set middle [expr {$die_width / 2.0}]
set clock_x $middle
foreach stretch $stretches {
    set centre [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2.0}]
    if {abs($centre - $middle) < abs($clock_x - $middle) || $clock_x == $middle} {
        set clock_x $centre
    }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.0] -pin_size [list [dict get $pin_width M5] 0.1] -force_to_die_boundary

set test_pins [list scan_en]
for {set i 0} {$i < 16} {incr i} {
    lappend test_pins scan_in\[$i\] scan_out\[$i\]
}
# The south edge keeps one order in every outline, clk after scan_out[7], so
# that the DSP connects each part alike. Where the even spread puts another
# count of test pins west of the clock (the compact outline's stretches do),
# the pins before the clock are spread over the stretches west of it and the
# rest over those east of it.
set places [spread_along $stretches [llength $test_pins] $clock_x]
set before_clock [expr {[lsearch -exact $test_pins "scan_out\[7\]"] + 1}]
set west_count 0
foreach x $places {
    if {$x < $clock_x} { incr west_count }
}
if {$west_count != $before_clock} {
    set west_stretches {}
    set east_stretches {}
    foreach stretch $stretches {
        lassign $stretch from to
        if {$from < $clock_x} { lappend west_stretches [list $from [expr {min($to, $clock_x)}]] }
        if {$to > $clock_x} { lappend east_stretches [list [expr {max($from, $clock_x)}] $to] }
    }
    set places [concat [spread_along $west_stretches $before_clock $clock_x] \
        [spread_along $east_stretches [expr {[llength $test_pins] - $before_clock}] $clock_x]]
    puts [format "floorplan: %d test pins west of clk in the even spread, so %d go west and %d east of it" \
        $west_count $before_clock [expr {[llength $test_pins] - $before_clock}]]
}
set index 0
foreach x $places {
    place_pin -pin_name [lindex $test_pins $index] -layer M5 -location [list $x 0.0] \
        -pin_size [list [dict get $pin_width M5] 0.1] -force_to_die_boundary
    incr index
}

# M7 reservation
# A third of the M7 tracks, as bands of 32 tracks every 96, stay free of the
# block's wires for the buses that cross the engine array.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [um [lindex [$m7_grid getGridPatternX 0] 0]]
set m7_pitch [um [lindex [$m7_grid getGridPatternX 0] 2]]
set band_tracks 32
set m7_tracks [expr {int(($die_width - $m7_origin) / $m7_pitch) + 1}]
for {set first 0} {$first < $m7_tracks} {incr first [expr {3 * $band_tracks}]} {
    set last [expr {min($first + $band_tracks, $m7_tracks) - 1}]
    set x0 [expr {max(0.0, $m7_origin + $first * $m7_pitch - $m7_pitch / 2.0)}]
    set x1 [expr {min($die_width, $m7_origin + $last * $m7_pitch + $m7_pitch / 2.0)}]
    odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_height]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/gateway_ldpc.odb
write_def $build_dir/floorplan/gateway_ldpc.def
