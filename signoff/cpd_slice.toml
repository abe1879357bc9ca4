# Beam-weight slice: implementation settings. The specification's limits are in the included file.
include = "signoff/cpd_slice.limits.toml"
design = "designs/cpd_slice.json"

[files]
synth = "build/cpd_slice/1_synth.v"
odb = "build/cpd_slice/final.odb"
gds = "build/cpd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the physical stages"
