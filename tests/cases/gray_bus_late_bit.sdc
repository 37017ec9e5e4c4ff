create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk -period 1999.6 [get_ports rx_clk]
set_max_delay -ignore_clock_latency 700.0 -to [get_pins -hierarchical *stage1*/D]
set_false_path -hold -to [get_pins -hierarchical *stage1*/D]
