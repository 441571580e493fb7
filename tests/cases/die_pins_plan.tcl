# cmp_valid is planned 0.96 um south of where the case's layout has it
place_pin -pin_name {clk} -layer M7 -location {156.176 0.034} -force_to_die_boundary
place_pin -pin_name {cmp_valid} -layer M6 -location {0.034 95.376} -force_to_die_boundary
