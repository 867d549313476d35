# SLVT share of the standard cells in a layout DEF

source flow/views.tcl

read_physical_views
read_def $::env(LAYOUT_DEF)

set limit_pct 32.0
set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Cells by threshold
# Taps, fillers, decaps and antenna diodes carry no logic and are left out,
# so the share does not move when the router fills the rows.
array set count {SLVT 0 LVT 0 RVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only} continue
    switch -regexp -- [$master getName] {
        {_SL$} { incr count(SLVT) }
        {_L$} { incr count(LVT) }
        {_R$} { incr count(RVT) }
        default { incr count(other) }
    }
}
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(other)}]
if {$cells == 0} {
    puts "vt mix: FAIL, no standard cells in $::env(LAYOUT_DEF)"
    exit 1
}

set share [expr {100.0 * $count(SLVT) / $cells}]
set detail [format "%.2f%% SLVT (%d of %d cells; LVT %d, RVT %d, other %d), limit %.0f%%, in %s" \
    $share $count(SLVT) $cells $count(LVT) $count(RVT) $count(other) $limit_pct $::env(LAYOUT_DEF)]
if {$share > $limit_pct} {
    puts "vt mix: FAIL, $detail"
    exit 1
}
puts "vt mix: PASS, $detail"
