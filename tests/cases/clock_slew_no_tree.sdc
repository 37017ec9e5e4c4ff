create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_max_transition -clock_path 90.0 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
