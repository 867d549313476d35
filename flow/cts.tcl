# Clock tree of gateway_ldpc

source flow/views.tcl

read_db $build_dir/place/gateway_ldpc.odb
read_timing_views
read_functional_constraints
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFF*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_opt_config -area_per_period 10

set block [ord::get_db_block]

# Clock wires
# The kit prices clock wires at the M2/M3 value of 51 ohm/um, while the tree
# runs on M5 and above at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the 19 macros a tree of their own, clocked well
# before the registers, and hold repair would then pad every write input. The
# pins leave the root net here and go onto leaf nets of the register tree below.
# A clock gate in an SRAM wrapper leaves the tree with the pins that it
# gates, so that the gate stands beside its macro and keeps the lead.
proc sram_gate_macro {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return "NULL"
    }
    set macro "NULL"
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {![[$load getInst] isBlock]} {
            return "NULL"
        }
        set macro [$load getInst]
    }
    return $macro
}

set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
        lappend macro_clock_pins $iterm
        set macro_of($iterm) [$iterm getInst]
    } elseif {[set macro [sram_gate_macro [$iterm getInst]]] ne "NULL"} {
        lappend macro_clock_pins $iterm
        set macro_of($iterm) $macro
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# Tree
# The gated branches of the 8 lane groups and the slip node are balanced
# against the free tree, and skew is bounded so that the builder does not
# trade it for data slack.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 -no_inverters

# Leaf nets of the free tree, driven through buffers alone from the clock port
proc free_tree_leaves {clock_net} {
    set leaves {}
    set level [list $clock_net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set drives_register 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                set name [$master getName]
                if {[string match BUF* $name] || [string match CKBUF* $name]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[$master isSequential] && ![string match ICG* $name]} {
                    set drives_register 1
                }
            }
            if {$drives_register} {
                lappend leaves $net
            }
        }
        set level $next
    }
    return $leaves
}

proc net_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# SRAM clock pins onto the tree
# Each SRAM clock pin loads 25 fF, as much as sixty register clock pins. On a
# leaf net of the register tree two of them slowed the clock edge of the
# leaf's registers past the 60 ps that sign-off allows at TT. So each SRAM
# gets a buffer of its own beside its clock pins, fed from the net that
# feeds the nearest leaf buffer, at the same depth as the registers.
set leaves [free_tree_leaves $clock_net]
set centres [lmap net $leaves { net_centre $net }]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# A gated macro has a gate for each clock pin in its wrapper. The gate takes
# the buffer's place, sized up so that the pin keeps the buffer's timing, and
# each pin's gate stands beside it.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set clock_feeds {}
set index 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { set macro_of($iterm) }]] {
    set pins {}
    set gates {}
    foreach iterm $macro_clock_pins {
        if {$macro_of($iterm) eq $inst} {
            lappend pins $iterm
            if {[$iterm getInst] ne $inst} {
                lappend gates [$iterm getInst]
            }
        }
    }
    set gated_pins {}
    foreach gate $gates {
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend gated_pins $load
            }
        }
    }
    set pin_box [[lindex [concat $gated_pins $pins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach net $leaves centre $centres {
        set distance [expr {abs([lindex $centre 0] - $pin_x) + abs([lindex $centre 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set box [$inst getBBox]

    if {[llength $gates]} {
        foreach gate $gates load $gated_pins {
            $gate swapMaster $gate_master
            [$gate findITerm CLK] connect $feed
            set load_box [$load getBBox]
            set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
            set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
            set x [expr {$load_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [dbu 3.0] : [$box xMax] + [dbu 2.0]}]
            $gate setLocation $x $load_y
            $gate setPlacementStatus PLACED
        }
        lappend clock_feeds [list [lmap gate $gates { $gate findITerm CLK }] $gated_pins]
        incr index
        continue
    }

    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
    set macro_clock [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_clock
    foreach iterm $pins {
        $iterm connect $macro_clock
    }
    # Just outside the pin edge; legalizing moves it to a free site.
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [dbu 3.0] : [$box xMax] + [dbu 2.0]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set macro_pins {}
    foreach iterm [$macro_clock getITerms] {
        if {[$iterm isInputSignal]} {
            set macro_pins [list $iterm]
        }
    }
    lappend clock_feeds [list [list [$buffer findITerm A]] $macro_pins]
    incr index
}
detailed_placement
puts "clock tree: $index SRAMs clocked by buffers or gates of their own beside the register tree's leaves"

source flow/scan_restitch.tcl

# Timing with the tree
# Port budgets count from the mean register arrival once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# SRAM clocks ahead of the registers
# The SRAM inputs ask for 50 ps of hold, and the registers that drive them
# launch at the mean register arrival. Each SRAM buffer is therefore fed from
# a higher net of the tree, through a tap buffer beside that net's driver,
# until its clock pins lead the mean register arrival at FF by this much.
# The SRAM inputs have over 300 ps of setup slack at SS, and the read paths
# gain the time.
set macro_lead 60
set tap_master BUFx8_ASAP7_75t_L

proc clock_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set register_arrival [mean_clock_arrival clk ff]
set target [expr {$register_arrival - $macro_lead}]
# The latest of a macro's clock pins
proc latest_arrival {scene pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $scene $pin }]]
}

set index 0
foreach feed $clock_feeds {
    lassign $feed loads pins
    set pins [lmap pin $pins { iterm_name $pin }]
    set macro_pin [lindex $pins end]
    set before [latest_arrival ff $pins]

    # One level up at a time, through buffers of the free tree
    set net [[lindex $loads 0] getNet]
    set tap ""
    while {[latest_arrival ff $pins] > $target && [set driver [net_driver $net]] ne "NULL"} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {[net_driver $net] eq "NULL"} break
        set box [[[net_driver $net] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$tap eq ""} {
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            set tap [insert_buffer -buffer_cell $tap_master -load_pins [lmap load $loads { iterm_name $load }] \
                -location [list [um $x] [um $y]] -buffer_name macro_clock_tap_$index -net_name macro_clock_tap_$index]
            set tap [$block findInst [get_full_name $tap]]
        } else {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            $tap setLocation $x $y
        }
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s at %.1f ps at FF, %.1f beside the leaves, registers at %.1f" \
        $macro_pin [latest_arrival ff $pins] $before $register_arrival]
    incr index
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# scan_en tree, buffered in placement
# The largest net and the depth of the tree behind the port, through buffers
# and inverters
set scan_level [list [[$block findBTerm scan_en] getNet]]
set scan_depth 0
set scan_fanout 0
while {[llength $scan_level]} {
    set next {}
    foreach net $scan_level {
        set scan_fanout [expr {max($scan_fanout, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set scan_level $next
    incr scan_depth
}
puts "clock tree: scan_en tree of $scan_depth levels, largest net $scan_fanout pins"

# Repair
# Hold carries 6 ps beyond zero for what extraction and a block's neighbours
# add later. The SRAM inputs need about 50 ps of hold, which repair pads from
# their own Liberty checks.
repair_design
repair_timing -setup -hold -hold_margin 6 {*}[setup_margin_args]

# Hold cells are weak, and some of those at the SRAM write inputs drive
# 27 fF of wire and pin. A second design repair sizes them for slew and
# load, and hold is mended again.
repair_design
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

puts [format "clock tree: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]

file mkdir $build_dir/cts
write_db $build_dir/cts/gateway_ldpc.odb
