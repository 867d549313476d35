# Gateway-LDPC engine, slip-recovery revision of the compact low-power part:
# the same engine, targets, power ceiling and outline as the compact part.
kind = "block"
kit = "asap7"

# synthesized cells may reach 1.5 times this, 160,500: twice the planned 80,000,
# because synthesis settings alone move the count by half
cells = 107000

[limits]
ir_drop_pct = 3

# M1 to M7 carry signals; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis: every macro is taken as active
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 2.5

# functional clock: 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

# scan shift: 250 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# ready signals: 355 ps outside, in either direction
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.355]

# LLR input data 285 ps, output data 320 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test pins in shift: 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# codeword rate: 2,450 cycles at 64 lanes, 4,900 at 32
[[goal]]
figure = "codeword_lane_cycles"
value = "bench_codeword_cycles * bench_lanes"
max = 156800

# last input beat to first output beat: 2,500 cycles at 64 lanes, 5,000 at 32
[[goal]]
figure = "decode_latency_lane_cycles"
value = "bench_decode_latency_cycles * bench_lanes"
max = 160000

# largest layer latency, last posterior read to last write-back: 40 cycles at 64 lanes, 80 at 32
[[goal]]
figure = "layer_latency_lane_cycles"
value = "bench_layer_latency_cycles * bench_lanes"
max = 2560

# accepted lane counts are 32 to 64
[[goal]]
figure = "bench_lanes"
min = 32

# a 2:1 outline at most 10% smaller than the 1.41 GHz part's 34,722 um2, so that
# the 96 engines give back at least 0.33 mm2 of the DSP
[[goal]]
figure = "die_area_um2"
max = 31250

# Power at TT with the workload's activity at 709 ps, the specification's macro
# power included: at most 225 mW, 13% below the 258.5 mW of release 1.1, so
# that 96 engines take at most 21.6 W instead of 24.8 W
[[goal]]
figure = "power_mw"
max = 225
