set_input_delay -clock clk_rx0 -max 6.0 [get_ports rx0_data*]
