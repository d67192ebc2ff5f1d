# expect: does not read
create_clock -name clk -period 7.14 [get_ports clk]
set inputs [get_ports {pb_*}
    -filter "direction == input"]
