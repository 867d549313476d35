# Adds one cycle to the layer latency that the sequencer records, so that the
# status reply no longer equals what the macro strobes show.
s/wire \[7:0\] write_latency = stamp_counter - read_stamp\[write_layer\];/wire [7:0] write_latency = stamp_counter - read_stamp[write_layer] + 8'd1;/
