create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name cfg_clk -period 1882.353 -waveform {0 941.176} [get_ports cfg_clk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk_$lane -period 1999.6 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name ptx_clk -period 2000.0 [get_ports ptx_clk]
set_input_delay 0 -clock core_clk [get_ports data_in]
set_output_delay 0 -clock core_clk [get_ports {rx_flit_valid tx_flit_ready rx_flit_data[*]}]
