# Gateway-LDPC engine, one flat hard macro
include = "signoff/gateway_ldpc.limits.toml"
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

# The kit's fakeregfile models have other pins and fakeram7_64x256 ships none
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
