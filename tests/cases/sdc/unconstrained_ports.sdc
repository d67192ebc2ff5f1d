# expect: check_setup reports problems
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name cfg_clk -period 14.28 [get_ports cfg_clk]
