# Scan flops: every DFFHQN becomes the SDFH of its size and threshold

source flow/views.tcl

read_db $build_dir/floorplan/gateway_ldpc.odb
read_timing_views

set db [ord::get_db]
set block [ord::get_db_block]

# odb swaps masters only between cells with the same pins, and the twin has two
# more, so each flop is rebuilt as a new instance of the same name on its nets.
proc replace_by_twin {inst twin scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ($master)"
        }
        replace_by_twin $inst $twin $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}

# Every register must be scanned, but not the SRAM macros and clock gates.
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to SDFH, scan inputs stitched after the first global placement"

file mkdir $build_dir/scan
write_db $build_dir/scan/gateway_ldpc.odb
