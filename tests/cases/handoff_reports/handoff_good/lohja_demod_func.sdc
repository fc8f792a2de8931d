create_clock -name core_clk -period 13.3330 [get_ports {core_clk}]
