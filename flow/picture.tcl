# Layout picture from a DEF, for the documents

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers the cells at this scale: its wires leave the picture,
# in this session only.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width 1200 $::env(PICTURE_PNG)
