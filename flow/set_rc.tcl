source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are estimated as M5, where the tree is routed, not by the
# platform's mean of all layers, which is more than twice as resistive
set_wire_rc -clock -layer M5

# the platform leaves the top's grid layers without resistance, which stops
# the drop analysis. Resistance is the extraction rules' value, and the
# capacitance is taken as M7's, since only supply straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
