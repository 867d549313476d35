# Gateway-LDPC engine, one flat hard macro
include = ["signoff/gateway_ldpc.limits.toml", "signoff/gateway_ldpc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/gateway_ldpc.v"
def = "build/final/gateway_ldpc.def"
gds = "build/final/gateway_ldpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
