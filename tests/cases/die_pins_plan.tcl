# cmp_valid is planned 0.96 um south of where the case's layout has it
place_pin -pin_name {clk} -layer M7 -location {156.1760 0.0345} -pin_size {0.064 0.069}
place_pin -pin_name {cmp_valid} -layer M6 -location {0.0345 95.3760} -pin_size {0.069 0.032}
