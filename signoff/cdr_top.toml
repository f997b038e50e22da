include = ["signoff/cdr_top.limits.toml", "signoff/cdr_top.sources.toml"]
design = "designs/cdr_top.json"
patience = 8

[files]
synth = "build/cdr_top/synth.v"
odb = "build/cdr_top/final.odb"
gds = "build/cdr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "cdr_lane"
lef = "partition/cdr_lane/cdr_lane.lef"
gds = "build/cdr_lane/final.gds"
lib = { slow = "partition/cdr_lane/cdr_lane_slow.lib", fast = "partition/cdr_lane/cdr_lane_fast.lib", typical = "partition/cdr_lane/cdr_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# scan ports in the functional mode: half the period of their chain's clock, as in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.early_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and released through the top's reset_sync, whose first stage the netlist names by the net of its early_rst_n output, which the top leaves open"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight into its partition, whose own reset_sync releases it; the partition's sign-off takes that crossing under its reset entry"
