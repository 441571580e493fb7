# a shift mode that still holds scan_en, for the hand-off check's self-test
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
