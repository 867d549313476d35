# Synthesis of gateway_ldpc

lassign $argv file_list sdc_file netlist report_dir
set libraries [lrange $argv 4 end]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Libraries
# The first file sets the time unit (ps), so the macros' views in ns come last.
foreach library $libraries {
    read_liberty $library
}

# Cells without a scan twin
# The layout swaps every DFFHQN for SDFH, so synthesis may use no other register,
# no latch and no scan cell of its own.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
}

# Sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
            foreach part [split [string trimright $dir +] +] { lappend includes $part }
        } elseif {[regexp {^-I(.+)$} $word -> dir]} {
            lappend includes $dir
        } else {
            lappend sources $word
        }
    }
}
close $handle

set read_args [list -top gateway_ldpc]
foreach dir $includes {
    lappend read_args -include $dir
}
read_rtl {*}$read_args {*}$sources

# Registers
set_reset_inputs rst_n
# Replicated reset, shift-amount and belief registers stay as written, and each
# register stores its own value, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Effort: medium for the 1.41 GHz part; a speed grade may set SYNTH_EFFORT.
synthesize -effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]

file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_register_record $report_dir/synth_registers.tsv
write_netlist $netlist
