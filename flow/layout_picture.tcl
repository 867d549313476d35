# Routed layout picture from the final DEF, for the README

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply wires, the M7 reservation and port markers would cover the signal
# wiring at this scale, so they leave the picture, in this session only.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# The macros and the wiring of M2 to M4, which shows the channels
set options {}
foreach layer {M1 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 540 {*}$options $::env(PICTURE_PNG)
