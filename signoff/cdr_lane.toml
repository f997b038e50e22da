include = "signoff/cdr_lane.limits.toml"
design = "designs/cdr_lane.json"
patience = 4

[files]
synth = "build/cdr_lane/synth.v"
odb = "build/cdr_lane/final.odb"
gds = "build/cdr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]
