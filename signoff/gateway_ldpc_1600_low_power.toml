# Gateway-LDPC engine, release 1.4: the low-power revision of the 1.6 GHz grade
include = ["signoff/gateway_ldpc_1600_low_power.limits.toml", "signoff/gateway_ldpc.common.toml"]
# design.json with release 1.3's clock-gated RTL and the grade's period, written
# by scripts/grade_design.py from the revision's copy of the project
design = "build/lp1600/design.json"

[files]
synth = "build/lp1600/synth/gateway_ldpc.v"
def = "build/lp1600/final/gateway_ldpc.def"
gds = "build/lp1600/final/gateway_ldpc.gds"

# The project's functional constraints at the grade's period and port budgets,
# which the flow reads from here too
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "625", DATA_INPUT_PS = "252", DATA_OUTPUT_PS = "283", READY_PS = "313" }

# The shift mode times scan_en as release 1.1 does, from the revision's copy
[[mode]]
name = "shift"
sdc = ["build/lp1600/source/constraints/shift.sdc"]

# The revision takes the place of release 1.1 and of the grade at the same
# pitch, so its ports, pins, pin order and outline are those of the routed 1.1
# database.
[frozen]
start = "build/eco/final/gateway_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is a new layout of release 1.3's clock-gated RTL at the grade's period inside release 1.1's outline, pins and pin order, so that the DSP places it at the same pitch in place of release 1.1 or the grade"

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

# At the grade's effort, synthesis of the clock-gated RTL leaves these registers
# where the rtl check pairs them with no register of the final netlist, and the
# flow's copies behind them then go unpaired too. Listed, what they feed rests
# on the check's random runs. The equivalence proof of make equiv-1600-low-power
# shows the routed netlist equal to the RTL through the synthesized one, these
# registers included.
[[retimed]]
registers = ["u_sequencer.u_read_scheduler.ahead_slot*", "u_packer.beat_index*", "u_packer.read_slot_copy*",
    "u_packer.u_status_queue.read_pointer*", "u_packer.u_syndrome.chunk_select*", "u_slip.own_difference_copy*",
    "u_slip.new_difference_copy*", "u_slip.reload_address*", "u_slip.start_copy*"]
reason = "synthesis at the grade's high effort keeps these registers of the clock-gated RTL in forms that the check pairs with no final register, while the project's equivalence proof shows the routed netlist equal to the RTL through the synthesized one; at medium effort the check pairs them all"
