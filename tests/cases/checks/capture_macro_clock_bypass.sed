# Takes the read clock of the check-state macro from the clock port instead of
# its clock gate, as a clock-tree step that still treated macro clock pins as
# tree sinks would, and leaves the gate's output without a load.
/^ *fakeregfile_128x64 \\u_check_state_2\.u_macro /{
:statement
/;/!{
N
b statement
}
s/\.rclk([^)]*)/.rclk(clk)/
}
