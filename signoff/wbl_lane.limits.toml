kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.9996
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["ptx_clk*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 6500
