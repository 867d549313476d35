# Hold cells of a layout by endpoint class, with the slack that called for them

source flow/views.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "classify"}]
if {$stage ni {pre_repair classify}} {
    error "HOLD_STAGE is pre_repair or classify, not $stage"
}
set reports $build_dir/reports
file mkdir $reports
set pre_repair_file [expr {[info exists ::env(HOLD_PRE_REPAIR)] ? $::env(HOLD_PRE_REPAIR) : "$reports/hold_pre_repair.tsv"}]
set margin 6.0
set scenes {ff ss shift_ff shift_ss}
set scene_titles {ff "func FF" ss "func SS" shift_ff "shift FF" shift_ss "shift SS"}
# Hold cells often sit on both sides of an inverter, so inverters count as
# repeaters along with buffers and hold cells.
set repeater_pattern {^(BUF|HB|INV)[0-9]*x}

# Report lines go to the log and to the report file
proc report {line} {
    puts $line
    puts $::report_channel $line
}

proc print_table {title header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat - $width }] "  "]
    report ""
    report $title
    report $rule
    foreach line [concat [list $header] $rows] {
        set cells [list [format %-*s [lindex $widths 0] [lindex $line 0]]]
        foreach cell [lrange $line 1 end] width [lrange $widths 1 end] {
            lappend cells [format %*s $width $cell]
        }
        report [join $cells "  "]
        if {$line eq $header} {
            report $rule
        }
    }
    report $rule
}

proc spread {values} {
    if {![llength $values]} {
        return "-"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    if {abs($mean) < 0.05} {
        set mean 0.0
    }
    return [format "%.1f ± %.1f" $mean [expr {sqrt($square / [llength $values])}]]
}

proc lookup {dictionary key {default 0}} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Path end methods give seconds, while the reports and properties give ps.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Endpoint class from the master and pin name; an empty master is a port
proc endpoint_class {master pin} {
    if {$master eq ""} {
        return "output port"
    }
    regsub {\[[0-9]+\]$} $pin "" base
    if {$master in $::macro_masters} {
        return "SRAM $base"
    }
    if {[string match SDF* $master] && $pin eq "SI"} {
        return "scan SI"
    }
    if {[string match SDF* $master] && $pin eq "D"} {
        return "flop D"
    }
    if {[string match ICG* $master] && $pin eq "ENA"} {
        return "clock-gate enable"
    }
    return other
}

# Clock arrival at a register or macro clock pin: early, late and midway
proc clock_arrival {pin scene} {
    set key "[get_full_name $pin],$scene"
    if {![info exists ::arrival_cache($key)]} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin] in $scene: $text"
        }
        set ::arrival_cache($key) [list $early $late [expr {($early + $late) / 2}]]
    }
    return $::arrival_cache($key)
}

# Clock gate above a leaf net, or the free tree
proc clock_group {net} {
    if {[info exists ::clock_groups([$net getName])]} {
        return $::clock_groups([$net getName])
    }
    set group "free tree"
    set current $net
    while {[set driver [$current getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set group [string map {\\ ""} [$inst getName]]
            break
        }
        if {![regexp $::repeater_pattern $master]} break
        set current [[$inst findITerm A] getNet]
    }
    set ::clock_groups([$net getName]) $group
    return $group
}

# Functional and shift modes, each at SS and FF
proc read_modes {} {
    set ::clock_tree_built 1
    set_mode func
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_ss -mode shift -liberty [corner_libraries SS]
    define_scene shift_ff -mode shift -liberty [corner_libraries FF]
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# Worst hold slack of every endpoint in every scene, with its class
proc endpoint_slacks {} {
    set found {}
    foreach scene $::scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            if {![dict exists $found $name]} {
                set master ""
                set port [get_full_name $pin]
                if {![get_property $pin is_port]} {
                    set master [get_property [get_property $pin instance] ref_name]
                    set port [get_property $pin name]
                }
                dict set found $name class [endpoint_class $master $port]
            }
            dict set found $name $scene [get_property $end slack]
        }
    }
    if {![dict size $found]} {
        error "no endpoint has a hold check"
    }
    return $found
}

# Endpoints by class: count, those under the margin and the worst slack in each scene
proc slack_table {title slacks} {
    set classes {}
    set under {}
    dict for {pin record} $slacks {
        set class [dict get $record class]
        dict incr classes $class
        foreach scene $::scenes {
            if {![dict exists $record $scene]} continue
            set slack [dict get $record $scene]
            if {$slack < $::margin} {
                dict incr under $class,$scene
            }
            if {![info exists worst($class,$scene)] || $slack < $worst($class,$scene)} {
                set worst($class,$scene) $slack
            }
        }
    }
    set header [list class endpoints]
    foreach scene $::scenes {
        lappend header "< $::margin [dict get $::scene_titles $scene]" "worst [dict get $::scene_titles $scene]"
    }
    set rows {}
    foreach class [lsort [dict keys $classes]] {
        set row [list $class [dict get $classes $class]]
        foreach scene $::scenes {
            lappend row [lookup $under $class,$scene]
            lappend row [expr {[info exists worst($class,$scene)] ? [format %.1f $worst($class,$scene)] : "-"}]
        }
        lappend rows $row
    }
    print_table $title $header $rows
}

# Pre-repair state
# The clock tree stage runs as written from the placed database in
# $build_dir/place, so the state is the flow's own, SRAM clock buffers and
# re-read constraints included. A stand-in for repair_design ends the sourced
# script at its first call.
if {$stage eq "pre_repair"} {
    set report_channel [open $reports/hold_pre_repair.rpt w]
    rename repair_design flow_repair_design
    proc repair_design {args} {
        return -level 2
    }
    source flow/cts.tcl
    rename repair_design {}
    rename flow_repair_design repair_design

    file mkdir $build_dir/pre_repair
    write_db $build_dir/pre_repair/gateway_ldpc.odb

    read_modes
    set_wire_values
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set slacks [endpoint_slacks]
    set table [open $pre_repair_file w]
    puts $table "pin\tclass\t[join $scenes \t]"
    dict for {pin record} $slacks {
        set line [list $pin [dict get $record class]]
        foreach scene $scenes {
            lappend line [expr {[dict exists $record $scene] ? [format %.2f [dict get $record $scene]] : "-"}]
        }
        puts $table [join $line \t]
    }
    close $table
    slack_table "Hold slack before repair (ps)" $slacks
    report [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
    close $report_channel
    exit
}

# Layout to classify
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final/gateway_ldpc.odb"}]
set report_channel [open [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$reports/hold_cells.rpt"}] w]
if {![file exists $pre_repair_file]} {
    error "no pre-repair slacks in $pre_repair_file: run this script with HOLD_STAGE=pre_repair first"
}
read_db $database
read_timing_views
read_modes
set_wire_values
set_wire_rc -clock -layer M5
if {[design_is_routed]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/hold_cells.spef
    foreach scene $scenes {
        read_spef -corner $scene $build_dir/hold_cells.spef
    }
    file delete $build_dir/hold_cells.spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
report "hold cells of $database"

# Hold cells and the endpoints they reach
# Each cell's output is followed through repeaters to the first pins that are
# not repeater inputs.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells $inst
    }
}
set endpoint_cells {}
set endpoint_class {}
set cell_class {}
set other_sinks {}
set shared_mixes {}
foreach cell $hold_cells {
    set sinks {}
    set classes {}
    set queue [list $cell]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                lappend sinks [$bterm getName]
                dict set endpoint_class [$bterm getName] "output port"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp $repeater_pattern $master]} {
                    lappend queue $load
                    continue
                }
                set port [[$iterm getMTerm] getName]
                set pin [string map {\\ ""} [$load getName]]/$port
                lappend sinks $pin
                dict set endpoint_class $pin [endpoint_class $master $port]
                if {[dict get $endpoint_class $pin] eq "other"} {
                    regsub {_ASAP7_75t_.*} $master "" family
                    dict incr other_sinks "$family/$port"
                }
            }
        }
    }
    foreach pin $sinks {
        dict incr endpoint_cells $pin
        dict set classes [dict get $endpoint_class $pin] 1
    }
    set cell_sinks([$cell getName]) $sinks
    set classes [lsort [dict keys $classes]]
    if {[llength $classes] == 0} {
        dict set cell_class [$cell getName] "no sink"
    } elseif {[llength $classes] == 1} {
        dict set cell_class [$cell getName] [lindex $classes 0]
    } else {
        dict set cell_class [$cell getName] shared
        dict incr shared_mixes [join $classes " + "]
    }
}

# Slacks after repair, with the class of every endpoint
set slacks [endpoint_slacks]
set population {}
dict for {pin record} $slacks {
    dict incr population [dict get $record class]
}

# Cells by class
set class_names [lsort -unique [concat [dict values $cell_class] [dict values $endpoint_class]]]
set cell_count {}
set cell_area {}
set master_count {}
set master_total {}
set endpoint_count {}
set total_area 0.0
foreach cell $hold_cells {
    set master [$cell getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set class [dict get $cell_class [$cell getName]]
    dict incr cell_count $class
    dict set cell_area $class [expr {[lookup $cell_area $class 0.0] + $area}]
    regsub {_ASAP7_75t_} [$master getName] "_" short
    dict incr master_count $class,$short
    dict incr master_total $short
    set total_area [expr {$total_area + $area}]
}
dict for {pin class} $endpoint_class {
    dict incr endpoint_count $class
}
set rows {}
foreach class $class_names {
    set cells [lookup $cell_count $class]
    set endpoints [lookup $endpoint_count $class]
    lappend rows [list $class $cells [format %.1f [expr {100.0 * $cells / [llength $hold_cells]}]] \
        [format %.2f [expr {$cells ? [dict get $cell_area $class] : 0.0}]] \
        [lookup $population $class -] $endpoints]
}
lappend rows [list all [llength $hold_cells] 100.0 [format %.2f $total_area] [dict size $slacks] [dict size $endpoint_class]]
print_table "Hold cells by the class of the endpoints they reach" \
    {class "hold cells" "%" "area (um2)" "timed endpoints" "endpoints reached"} $rows
if {[dict size $shared_mixes]} {
    print_table "Cells that reach endpoints of more than one class" {classes cells} \
        [lmap {mix count} [lsort -stride 2 -index 1 -integer -decreasing $shared_mixes] { list $mix $count }]
}
if {[dict size $other_sinks]} {
    print_table "Sinks of the class other" {"cell/pin" cells} \
        [lmap {sink count} [lsort -stride 2 -index 1 -integer -decreasing $other_sinks] { list $sink $count }]
}

# Cells in front of logic, by the endpoint of their worst hold path at FF
set through {}
foreach cell $hold_cells {
    if {[dict get $cell_class [$cell getName]] ni {other shared}} continue
    set output [get_pins [$cell getName]/Y]
    set ends [find_timing_paths -path_delay min -scenes ff -through $output -group_path_count 1 -endpoint_path_count 1]
    set class "not timed"
    if {[llength $ends]} {
        set end_pin [get_property [lindex $ends 0] endpoint]
        set class [dict get $slacks [get_full_name $end_pin] class]
    }
    dict incr through "[dict get $cell_class [$cell getName]] to $class"
}
if {[dict size $through]} {
    print_table "Cells of the classes other and shared by the endpoint of their worst path at FF" {"cells" count} \
        [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $through] { list $key $count }]
}

# Hold cells per endpoint
set buckets {1 2 3 4 5 6-10 >10}
set histogram {}
dict for {pin count} $endpoint_cells {
    set bucket [expr {$count <= 5 ? $count : ($count <= 10 ? "6-10" : ">10")}]
    dict incr histogram [dict get $endpoint_class $pin],$bucket
}
set rows {}
foreach class [lsort [dict keys $endpoint_count]] {
    lappend rows [concat [list $class] [lmap bucket $buckets {
        lookup $histogram $class,$bucket
    }]]
}
print_table "Endpoints by the number of hold cells on their way" [concat class $buckets] $rows

# Masters by class
set masters [lsort [dict keys $master_total]]
set rows {}
foreach class [lsort [dict keys $cell_count]] {
    set row [list $class]
    foreach master $masters {
        lappend row [lookup $master_count $class,$master]
    }
    lappend rows [concat $row [format %.2f [dict get $cell_area $class]]]
}
lappend rows [concat all [lmap master $masters { dict get $master_total $master }] [format %.2f $total_area]]
print_table "Hold cells by master" [concat [list class] $masters [list "area (um2)"]] $rows

# Slack after repair
slack_table "Hold slack after repair (ps)" $slacks

# Scenes that called for the cells
# An endpoint's cells are counted for every scene in which it was under the
# margin before repair. A cell that reaches several endpoints takes the union.
set before {}
set before_slack {}
set table [open $pre_repair_file]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set needed {}
    foreach scene $scenes slack [lrange $fields 2 end] {
        if {$slack ne "-" && $slack < $margin} {
            lappend needed $scene
        }
    }
    dict set before [lindex $fields 0] $needed
    if {[lindex $fields 2] ne "-"} {
        dict set before_slack [lindex $fields 0] [lindex $fields 2]
    }
}
close $table
set by_scene {}
set attribution {}
set attribution_total {}
foreach cell $hold_cells {
    set needed {}
    set seen 0
    foreach pin $cell_sinks([$cell getName]) {
        if {[dict exists $before $pin]} {
            incr seen
            lappend needed {*}[dict get $before $pin]
        }
    }
    set class [dict get $cell_class [$cell getName]]
    set titles {}
    foreach scene $scenes {
        if {$scene in $needed} {
            lappend titles [dict get $scene_titles $scene]
            dict incr by_scene $class,$scene
        }
    }
    if {!$seen} {
        set key "not timed before repair"
    } elseif {![llength $titles]} {
        set key "met everywhere"
    } else {
        set key [join $titles " + "]
    }
    dict incr attribution $class,$key
    dict incr attribution_total $key
}
set keys [lsort -stride 2 -index 1 -integer -decreasing $attribution_total]
set rows {}
foreach class [lsort [dict keys $cell_count]] {
    set row [list $class [dict get $cell_count $class]]
    foreach scene $scenes {
        lappend row [lookup $by_scene $class,$scene]
    }
    lappend rows $row
}
print_table "Hold cells whose endpoints were under $margin ps before repair, by scene" \
    [concat class cells [lmap scene $scenes { dict get $scene_titles $scene }]] $rows
set rows {}
foreach {key total} $keys {
    set row [list $key $total]
    foreach class [lsort [dict keys $cell_count]] {
        lappend row [lookup $attribution $class,$key]
    }
    lappend rows $row
}
print_table "Hold cells by the scenes that needed them before repair" \
    [concat [list "scenes under the margin" all] [lsort [dict keys $cell_count]]] $rows

# Hold paths through the cells
# Launch is the early clock arrival at the launching register, capture the
# late arrival at the capturing pin, and the check sees their difference less
# the CRPR credit. The nominal skew is taken between the midway arrivals, so
# it leaves out the derates. The path delay starts at the launch clock and
# leaves out the cell delay of every hold cell on the path, but not the wires
# to and from them.
set figures {launch capture crpr seen nominal path cells hold slack}
foreach scene {ff ss} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $endpoint_class $pin]} continue
        set class [dict get $endpoint_class $pin]
        set start [get_property $end startpoint]
        set capture [ps [$end target_clk_arrival]]
        set crpr [expr {-[ps [$end check_crpr]]}]
        set arrival [get_property $end arrival]
        set cells 0.0
        set previous ""
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^hold[0-9]+/Y$} $name] && $previous ne ""} {
                set cells [expr {$cells + [get_property $point arrival] - $previous}]
            }
            set previous [expr {[regexp {^hold[0-9]+/A$} $name] ? [get_property $point arrival] : ""}]
        }
        lappend timing($class,$scene,capture) $capture
        lappend timing($class,$scene,crpr) $crpr
        lappend timing($class,$scene,cells) $cells
        lappend timing($class,$scene,hold) [ps [$end margin]]
        lappend timing($class,$scene,slack) [get_property $end slack]
        if {[get_property $start is_port]} continue
        set launch_cell [get_property $start instance]
        foreach clock_name {CLK rclk clk} {
            set clock_pin [$launch_cell find_pin $clock_name]
            if {$clock_pin ne "NULL"} break
        }
        lassign [clock_arrival $clock_pin $scene] launch - launch_middle
        set capture_middle [lindex [clock_arrival [get_property $end endpoint_clock_pin] $scene] 2]
        set seen [expr {$capture - $launch - $crpr}]
        set nominal [expr {$capture_middle - $launch_middle}]
        lappend timing($class,$scene,launch) $launch
        lappend timing($class,$scene,seen) $seen
        lappend timing($class,$scene,nominal) $nominal
        lappend timing($class,$scene,path) [expr {$arrival - $launch - $cells}]
        set seen_skew($pin,$scene) $seen
        if {[string match "SRAM *" $class]} {
            set macro [get_full_name [get_property [get_property $end endpoint] instance]]
            lappend macro_timing($macro,$scene,launch) $launch_middle
            lappend macro_timing($macro,$scene,seen) $seen
            set macro_timing($macro,$scene,capture) $capture_middle
        }
    }
    set rows {}
    foreach class [lsort [dict keys $endpoint_count]] {
        lappend rows [concat [list $class] [lmap figure $figures {
            expr {[info exists timing($class,$scene,$figure)] ? [spread $timing($class,$scene,$figure)] : "-"}
        }]]
    }
    print_table "Hold paths of the endpoints with hold cells, [dict get $scene_titles $scene], mean ± standard deviation (ps)" \
        {class "launch clock" "capture clock" "CRPR credit" "skew seen" "nominal skew" "path without cells" "cell delay" "Liberty hold" slack} $rows
}

# Slack before and after repair
set rows {}
foreach class [lsort [dict keys $endpoint_count]] {
    set before_slacks {}
    set after_slacks {}
    dict for {pin pin_class} $endpoint_class {
        if {$pin_class ne $class || ![dict exists $before_slack $pin] || ![dict exists $slacks $pin ff]} continue
        lappend before_slacks [dict get $before_slack $pin]
        lappend after_slacks [dict get $slacks $pin ff]
    }
    lappend rows [list $class [llength $before_slacks] [spread $before_slacks] [spread $after_slacks] \
        [expr {[info exists timing($class,ff,cells)] ? [spread $timing($class,ff,cells)] : "-"}]]
}
print_table "Endpoints with hold cells, func FF slack before and after repair (ps)" \
    {class endpoints "slack before" "slack after" "cell delay"} $rows

# SRAM clock pins against their launching registers
# Both are midway arrivals, so their difference is the nominal skew.
set macro_cells {}
foreach cell $hold_cells {
    foreach pin $cell_sinks([$cell getName]) {
        if {[string match "SRAM *" [dict get $endpoint_class $pin]]} {
            dict set macro_cells [regsub {/[^/]+$} $pin ""] [$cell getName] 1
        }
    }
}
set rows {}
foreach macro [lsort -dictionary [dict keys $macro_cells]] {
    set row [list $macro [dict size [dict get $macro_cells $macro]]]
    foreach scene {ff ss} {
        set launches $macro_timing($macro,$scene,launch)
        set capture $macro_timing($macro,$scene,capture)
        set mean [expr {[tcl::mathop::+ {*}$launches] / double([llength $launches])}]
        lappend row [format %.1f $capture] \
            [format "%.1f (%.1f to %.1f)" $mean [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]] \
            [format %.1f [expr {$capture - $mean}]] [spread $macro_timing($macro,$scene,seen)]
    }
    lappend rows $row
}
print_table "SRAM clock pins against the registers that launch into them (ps)" \
    {macro "hold cells" "clock pin FF" "registers FF" "nominal FF" "seen FF" "clock pin SS" "registers SS" "nominal SS" "seen SS"} $rows

# Scan links across the clock tree
# Each link runs from a flop's QN, through repeaters, to the next flop's SI.
# Its ends are grouped by the leaf net on their clock pins and by the clock
# gate, if any, above that leaf.
set link_kinds {"same leaf net" "other leaf net, same gate" "across clock gates" "from a scan_in port" "through logic"}
set links {}
set padded_links {}
set link_cells {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [string map {\\ ""} [$inst getName]]/SI
    set cells [lookup $endpoint_cells $pin]
    set net [[$inst findITerm SI] getNet]
    set source ""
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set driver_inst [$driver getInst]
        if {![regexp $repeater_pattern [[$driver_inst getMaster] getName]]} {
            set source $driver_inst
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$source eq "" && [llength [$net getBTerms]] == 0} {
        error "$pin has no driver"
    } elseif {$source eq ""} {
        set kind "from a scan_in port"
    } elseif {![string match SDF* [[$source getMaster] getName]]} {
        set kind "through logic"
    } else {
        set launch_leaf [[$source findITerm CLK] getNet]
        set capture_leaf [[$inst findITerm CLK] getNet]
        if {$launch_leaf eq $capture_leaf} {
            set kind "same leaf net"
        } elseif {[clock_group $launch_leaf] eq [clock_group $capture_leaf]} {
            set kind "other leaf net, same gate"
        } else {
            set kind "across clock gates"
        }
        set launch [lindex [clock_arrival [get_pins "[$source getName]/CLK"] ff] 2]
        set capture [lindex [clock_arrival [get_pins "[$inst getName]/CLK"] ff] 2]
        lappend link_nominal($kind) [expr {$capture - $launch}]
        if {[info exists seen_skew($pin,ff)]} {
            lappend link_seen($kind) $seen_skew($pin,ff)
        }
    }
    dict incr links $kind
    if {$cells} {
        dict incr padded_links $kind
        dict incr link_cells $kind $cells
    }
}
set rows {}
foreach kind $link_kinds {
    if {![dict exists $links $kind]} continue
    set padded [lookup $padded_links $kind]
    set cells [lookup $link_cells $kind]
    lappend rows [list $kind [dict get $links $kind] $padded $cells \
        [format %.2f [expr {double($cells) / [dict get $links $kind]}]] \
        [expr {[info exists link_nominal($kind)] ? [spread $link_nominal($kind)] : "-"}] \
        [expr {[info exists link_seen($kind)] ? [spread $link_seen($kind)] : "-"}]]
}
print_table "Scan links by the clock tree between their ends, func FF" \
    {link links "with hold cells" "hold cells" "cells per link" "nominal skew (ps)" "skew seen where padded (ps)"} $rows

close $report_channel
