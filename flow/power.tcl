# Power grid of gateway_ldpc

source flow/views.tcl

read_db $build_dir/scan/gateway_ldpc.odb

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap places against the M7 reservation
# Every via stack up to M8 leaves metal on M7, so the M5 straps, and with them
# all the stacks, stand in the middle of the free stretches between the bands.
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [um [lindex [$m7_grid getGridPatternX 0] 0]]
set m7_pitch [um [lindex [$m7_grid getGridPatternX 0] 2]]
set band_tracks 32
set band_period [expr {3 * $band_tracks * $m7_pitch}]
set free_middle [expr {$m7_origin + 2 * $band_tracks * $m7_pitch - $m7_pitch / 2.0}]
set core_llx [um [[$block getCoreArea] xMin]]

# Each macro meets only one or two M5 pairs, so the straps are wide and the M8
# mesh is dense. The first sign-off put the SRAMs 3.2% down with the supply
# fed over the M9 pins, so the M5 straps grew from 0.312 to 0.408 um and the
# M9 straps, which carry no signal, stand twice as close.
set m5_width 0.408
set m5_spacing 0.6
set m5_offset [expr {$free_middle - $m5_spacing / 2.0 - $m5_width - $core_llx}]
while {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $band_period}]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $band_period -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch [expr {2 * $band_period}] -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's rules want the V6 cuts further apart than the default via arrays
# place them, and likewise V8 between M8 and M9. Six rows of cuts keep the
# M6 landing of each stack under the 0.64 um that M6 may be tall, where the
# full width of an M8 strap would make it 0.8 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids, joining each macro's M4 supply bars to the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

file mkdir $build_dir/power
write_db $build_dir/power/gateway_ldpc.odb
write_def $build_dir/power/gateway_ldpc.def
