# Gateway-LDPC engine, speed grade 1600: the engine of release 1.1 closed at
# 625 ps (1.6 GHz at SS), with the same RTL, outline, pins and memories
include = ["signoff/gateway_ldpc_1600.limits.toml", "signoff/gateway_ldpc.common.toml"]
# design.json with the grade's period, written by scripts/grade_design.py, so
# that the bench and the gate simulations run at 625 ps
design = "build/g1600/design.json"

[files]
synth = "build/g1600/synth/gateway_ldpc.v"
def = "build/g1600/final/gateway_ldpc.def"
gds = "build/g1600/final/gateway_ldpc.gds"

# The project's functional constraints with the grade's period and port
# budgets, which the flow reads from here too
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "625", DATA_INPUT_PS = "252", DATA_OUTPUT_PS = "283", READY_PS = "313" }

# The shift mode times scan_en as release 1.1 does: the project's shift
# constraints with release 1.1's patch (eco/shift_sdc.patch), in the grade's
# copy of the project that make builds from
[[mode]]
name = "shift"
sdc = ["build/g1600/source/constraints/shift.sdc"]

# The grade takes the place of the 1.41 GHz part at the same pitch, so its
# ports, pins, pin order and outline are those of the routed 1.1 database.
# Everything inside the outline is laid out anew.
[frozen]
start = "build/eco/final/gateway_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout of the same RTL inside the 1.41 GHz part's outline, pins and pin order, so that the DSP places either part at the same pitch"
