# Gateway-LDPC engine, release 1.1: ECO 1 on the routed database of release 1.0
include = ["signoff/gateway_ldpc.limits.toml", "signoff/gateway_ldpc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/gateway_ldpc.v"
def = "build/eco/final/gateway_ldpc.def"
gds = "build/eco/final/gateway_ldpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# The shift mode times scan_en, from the ECO's patched copy of the constraints
[[mode]]
name = "shift"
sdc = ["build/eco/source/constraints/shift.sdc"]

# The netlist changes by two delay cells on the scan_en port net, so its
# connections and base layers differ, and the router rewires that net.
[frozen]
start = "build/final/gateway_ldpc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the ECO adds two delay cells between the scan_en port and its first loads and changes nothing else"

# ECO targets, from the estimate of two cells on one net
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
