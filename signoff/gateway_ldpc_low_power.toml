# Gateway-LDPC engine, release 1.3: the low-power revision of the 1.41 GHz part
include = ["signoff/gateway_ldpc_low_power.limits.toml", "signoff/gateway_ldpc.common.toml"]
# design.json with the revision's RTL, written by scripts/grade_design.py from
# the revision's copy of the project
design = "build/low_power/design.json"

[files]
synth = "build/low_power/synth/gateway_ldpc.v"
def = "build/low_power/final/gateway_ldpc.def"
gds = "build/low_power/final/gateway_ldpc.gds"

# The project's functional constraints at the 1.41 GHz part's period and port
# budgets, which the flow reads from here too
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "709", DATA_INPUT_PS = "285", DATA_OUTPUT_PS = "320", READY_PS = "355" }

# The shift mode times scan_en as release 1.1 does, from the revision's copy
[[mode]]
name = "shift"
sdc = ["build/low_power/source/constraints/shift.sdc"]

# The revision takes the place of release 1.1 at the same pitch, so its ports,
# pins, pin order and outline are those of the routed 1.1 database.
[frozen]
start = "build/eco/final/gateway_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is a new layout of clock-gated RTL inside release 1.1's outline, pins and pin order, so that the DSP places it at the same pitch in place of release 1.1"

# The bench again with every clock gate held open at random through scan_en. A
# gate in front of a macro port makes the macro's own enable pin redundant while
# scan_en is 0, so only this bench sees a fault in that pin.
[[extra_bench]]
top = "gateway_ldpc_gates_open_tb"
files = ["tb/gateway_ldpc_tb.sv", "checks/gates_open_tb.sv"]
plusargs = ["+test=workload", "+test=reset", "+test=stalls +seed=5 +set=slip"]

# The workload with every gate's pulses checked against its enable and scan_en at
# the port, which catches a gate held open by its own test enable pin.
[[extra_bench]]
top = "gateway_ldpc_gate_pulse_tb"
files = ["tb/gateway_ldpc_tb.sv", "checks/gate_pulse_tb.sv"]
plusargs = ["+test=workload"]
