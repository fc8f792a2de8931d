source constraints/common.sdc
create_clock -name test_clk -period 50 [get_ports test_clk]
