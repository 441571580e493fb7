create_clock -name clk -period 888 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
