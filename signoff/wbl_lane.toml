include = "signoff/wbl_lane.limits.toml"
design = "designs/wbl_lane.json"

# A run of your own points build at its folder (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/wbl_lane/1_synth.v"
odb = "$build/wbl_lane/6_final.odb"
gds = "$build/wbl_lane/6_final.gds"

# MACROS
# The top's bench holds the register file macros, which the lane's own runs simulate by this model.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wbl_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbl_lane.sdc"]

# PORT BUDGETS
# The chain buses hop flop to flop between neighbouring lanes across a 12 um channel. The launching lane gets
# 250 ps from its clock to the pin, and the channel with the neighbours' clock offset takes 50 ps, so an input
# arrives 300 ps after the clock. An output leaves the rest of the period after the setup uncertainty (663 ps)
# to the channel and the next lane. Inputs carry -20 ps of hold, so that each lane covers the clock offset
# between neighbours on its own.
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["ptx_data*", "ptx_valid*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["txb_in_*", "rxb_in_*"]
modes = ["func"]
input_ns = [-0.02, 0.30]

[[timing.port]]
name = ["txb_out_*", "rxb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["txb_in_*", "rxb_in_*"]
modes = ["shift"]
input_ns = [-0.02, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ptx_rst_n"]
modes = ["func"]
reason = "each domain's reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "strap tied to a constant at the top, never changes while a clock runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive_buffer.*", "u_transmit_buffer.*"]
to = ["u_*_buffer.u_*_pointer_sync.stage1*", "u_*_buffer.u_*_handshake_sync.stage1*"]
reason = "cyclic Gray pointers of the two elastic buffers, and the hold and acknowledge bits of their one-side reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive_status_sync.*", "u_transmit_status_sync.*", "u_monitor_config_sync.*"]
to = ["u_*_status_sync.u_*_sync.stage1*", "u_monitor_config_sync.u_*_sync.stage1*"]
reason = "request and acknowledge toggles of the handshakes that carry grade, offset and weight into core_clk and the monitor settings into rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core_level_sync.stage1*", "u_rx_request_sync.stage1*"]
reason = "lock, receive running and counter acknowledge levels into core_clk, and the counter request level into rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_receive_buffer.entries*", "u_transmit_buffer.entries*"]
reason = "buffer entries are read only below the synchronized write pointer, two or more read cycles after they were written"

[[crossing]]
scheme = "qualified"
from = ["u_receive_status_sync.held_value*", "u_transmit_status_sync.held_value*", "u_monitor_config_sync.held_value*"]
reason = "status words and monitor settings are held while their request toggle crosses, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["rx_counter_value*", "counter_select*"]
reason = "the counter select is held while the request crosses, and the snapshot while the acknowledge crosses back"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, so the chains exist only in the final netlist"

# POWER
[power]
workload = "test=workload"
