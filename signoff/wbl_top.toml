include = "signoff/wbl_top.limits.toml"
design = "designs/wbl_top.json"

# cfg_clk is core_clk divided by two outside, rising on core_clk's even edges
related_clocks = [["core_clk", "cfg_clk"]]

# A run of your own points build at its folder (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/wbl_top/1_synth.v"
odb = "$build/wbl_top/6_final.odb"
gds = "$build/wbl_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wbl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbl_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The lane's views are written from its routed layout and extracted parasitics, one corner a session, so that
# each view keeps its own clock-to-output.
[[macro]]
name = "wbl_lane"
lef = "$build/wbl_lane/wbl_lane.lef"
gds = "$build/wbl_lane/6_final.gds"
lib = { SS = "$build/wbl_lane/wbl_lane_SS.lib", TT = "$build/wbl_lane/wbl_lane_TT.lib", FF = "$build/wbl_lane/wbl_lane_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "ptx_rst_n"]
to = ["g_lane[*].u_lane.*"]
reason = "the lanes' reset pins, which lead to each lane's own two-flop synchronizers, checked in the lane's sign-off"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset pin is asserted asynchronously and released through its own two-flop synchronizer"

# PORTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, so the chains exist only in the final netlist"

# POWER
[power]
workload = "test=workload"
