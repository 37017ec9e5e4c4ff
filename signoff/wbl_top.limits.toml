kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["cfg_clk*"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.05647]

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

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["ptx_data*", "ptx_valid*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["tx_flit_*", "rx_flit_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.03]
output_ns = [0.0, 1.03]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rx_words_per_cycle"
min = 3.76

[[goal]]
figure = "bench_tx_words_per_cycle"
min = 3.76

[[goal]]
figure = "bench_rx_latency_cycles"
max = 22

[[goal]]
figure = "die_area_um2"
max = 85000
