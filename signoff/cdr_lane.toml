include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.sources.toml"]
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
# The lane word and the lane chain count from the lane clock's edge at the
# lane_clk pin, in both modes, because the PHY launches them on the clock
# that it hands over.
[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
input_ns = [0.0, 0.430]
against = "pin"

[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["shift"]
input_pct = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["scan_in[4]"]
input_pct = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["scan_out[4]"]
output_pct = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cfg_*", "stat_addr*", "freq_word*"]
modes = ["func"]
input_ns = [-0.030, 0.200]

[[timing.port]]
name = ["stat_data*", "perr_*", "dec_*"]
modes = ["func"]
output_ns = [-0.100, 0.145]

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

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray", "u_buffer.write_gray"]
reason = "Gray-coded elastic buffer pointers, each bit into its own sync_2ff; the bits' delay and spread are bounded by set_max_delay 600 ps and measured by the Gray pointer script"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.core_request", "u_buffer.core_acknowledge", "u_buffer.lane_request", "u_buffer.lane_acknowledge", "u_buffer.clear_request", "u_buffer.clear_acknowledge"]
reason = "four-phase handshakes of the elastic buffer's reset and of its overflow clear, one level signal into each sync_2ff, each held until the other side's acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.overflow_flag", "u_registers.lane_enable"]
reason = "sticky overflow flag and lane enable, each into its own sync_2ff; the flag is read as a status level and counted by its rising edges, and a disable shorter than a lane cycle that the lane side misses still empties the buffer through the reset handshake that it starts"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.early_rst_n"]
modes = ["func"]
reason = "the lane reset is asynchronous from the PHY and released through reset_sync, whose first stage the netlist names by the net of its early_rst_n output, which the partition leaves open"

# The configuration registers are at most 8 bits wide, and the write bus carries the
# top's 32-bit register word.
[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "lane configuration registers are at most 8 bits wide (THRESHOLD, KP); bits 31:8 of the 32-bit write word are unused in the partition"

# The top is laid out on the partition's released views (Makefile,
# lane-release), each a copy of the view that flow/views.tcl writes of the
# routed partition.
[[rebuilt]]
committed = "partition/cdr_lane/*.lef"
built = "build/cdr_lane/views/*.lef"

[[rebuilt]]
committed = "partition/cdr_lane/*.lib"
built = "build/cdr_lane/views/*.lib"
