# Gateway-LDPC engine, release 1.5: the compact derivative of the low-power 1.41 GHz part
include = ["signoff/gateway_ldpc_low_power_compact.limits.toml", "signoff/gateway_ldpc.common.toml"]
# design.json with release 1.3's clock-gated RTL, written by
# scripts/grade_design.py from the derivative's copy of the project
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/gateway_ldpc.v"
def = "build/compact/final/gateway_ldpc.def"
gds = "build/compact/final/gateway_ldpc.gds"

# The project's functional constraints at the 1.41 GHz part's period and port
# budgets, which the flow reads from here too
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "709", DATA_INPUT_PS = "285", DATA_OUTPUT_PS = "320", READY_PS = "355" }

# The shift mode times scan_en as release 1.1 does, from the derivative's copy
[[mode]]
name = "shift"
sdc = ["build/compact/source/constraints/shift.sdc"]

# The derivative keeps release 1.1's ports and the edge and order of every
# pin, so that the DSP connects it as release 1.1; its outline is smaller by
# design, and the pins move with the edges.
[frozen]
start = "build/eco/final/gateway_ldpc.def"
keep = ["ports", "pin_order"]
reason = "the derivative is a new layout of release 1.3's clock-gated RTL in a 2:1 outline 10% smaller than release 1.1's, with release 1.1's ports and each pin on the same edge in the same order, so that the DSP connects it as release 1.1 at a smaller pitch"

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
