# Sinks of every register output in a layout DEF

source flow/views.tcl

read_physical_views
read_def $::env(LAYOUT_DEF)

set limit 32
set register_pattern {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}
set repeater_pattern {^(BUF|INV|CKINV|HB)}

# Input pins and output ports behind a net, through buffers and inverters
proc sinks {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [sinks [$output getNet]]
            }
        }
    }
    return $count
}

set registers 0
set over {}
set worst 0
set worst_name ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $register_pattern [[$inst getMaster] getName]]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set fanout [sinks [$iterm getNet]]
        set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$fanout > $worst} {
            set worst $fanout
            set worst_name $pin
        }
        if {$fanout > $limit} {
            lappend over [list $fanout $pin]
        }
    }
}
if {$registers == 0} {
    puts "register fanout: FAIL, no registers in $::env(LAYOUT_DEF)"
    exit 1
}

foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 9] {
    puts [format "register fanout: %4d sinks at %s" {*}$entry]
}
set detail [format "largest %d sinks (%s), %d of %d registers over %d, in %s" \
    $worst $worst_name [llength $over] $registers $limit $::env(LAYOUT_DEF)]
if {[llength $over]} {
    puts "register fanout: FAIL, $detail"
    exit 1
}
puts "register fanout: PASS, $detail"
