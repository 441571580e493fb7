# the slice's clock with limits on data paths and on the design, none on clock paths
create_clock -name clk -period 941 [get_ports clk]
set_max_transition 320 -data_path [all_clocks]
set_max_transition 320 [current_design]
