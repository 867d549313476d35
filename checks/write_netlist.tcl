# Gate netlist of a layout database, for simulation

set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
