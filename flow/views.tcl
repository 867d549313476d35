# Kit views, corners and wire values shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
# RVT stays out, because synthesis maps to LVT and SLVT and the kit's fast RVT
# view lacks some XOR arcs.
set vt_flavours {LVT SLVT}

# Liberty of one corner, standard cells first so that times stay in ps
proc corner_libraries {corner} {
    global lib_dir vt_flavours macro_masters
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    # The macros' typical view serves every corner.
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

proc read_physical_views {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Slow corner for setup, fast corner for hold
proc read_timing_views {} {
    define_corners ss ff
    foreach file [corner_libraries SS] {
        read_liberty -corner ss $file
    }
    foreach file [corner_libraries FF] {
        read_liberty -corner ff $file
    }
    if {[ord::get_db_block] ne "NULL"} {
        check_timing_views
    }
}

# Every cell in use must have timing, or its paths drop out of the reports
# without a word.
proc check_timing_views {} {
    set missing {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
            if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
                set untimed([$master getName]) 1
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[info exists untimed($name)] && $name ni $missing} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "cells without a Liberty view: $missing"
    }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Instances of the macro masters that match a name pattern, in index order
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_by_index $found]
}

proc compare_by_index {a b} {
    set key_a [regexp -all -inline {\d+} [$a getName]]
    set key_b [regexp -all -inline {\d+} [$b getName]]
    foreach x $key_a y $key_b {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare [$a getName] [$b getName]]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Setup margin of the repairs before detailed routing
# With FLOW_SETUP_MARGIN_PS set (a speed grade's flow setting), setup repair at
# the clock tree and global route aims that far above zero, for what detailed
# routing takes; without it, at zero, as for the 1.41 GHz part.
proc setup_margin_args {} {
    if {[info exists ::env(FLOW_SETUP_MARGIN_PS)] && $::env(FLOW_SETUP_MARGIN_PS) ne ""} {
        return [list -setup_margin $::env(FLOW_SETUP_MARGIN_PS)]
    }
    return {}
}

# Shift mode in the repair sessions
# With FLOW_SHIFT_SDC set (a speed grade's flow setting), repairs also time the
# shift mode from that file, with scan_en timed, at SS and FF, so that the
# layout gives scan_en its hold margin itself. Without it a session has the
# functional mode alone, as for the 1.41 GHz part.
proc shift_mode_in_flow {} {
    return [expr {[info exists ::env(FLOW_SHIFT_SDC)] && $::env(FLOW_SHIFT_SDC) ne ""}]
}

# The functional constraints, as the mode func when the shift mode joins
proc read_functional_constraints {} {
    if {[shift_mode_in_flow]} {
        set_mode func
    }
    read_sdc constraints/func.sdc
}

proc add_shift_mode {} {
    if {![shift_mode_in_flow]} return
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    define_scene shift_ss -mode shift -liberty [corner_libraries SS]
    define_scene shift_ff -mode shift -liberty [corner_libraries FF]
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}
