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

# port budgets derived from the top floorplan (integration notes, "Partition port budgets")
[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["core_rst_n", "cfg_*", "stat_addr*", "freq_word*"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["stat_data*", "perr_*", "dec_*"]
modes = ["func"]
output_ns = [-0.040, 0.100]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
