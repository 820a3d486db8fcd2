source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# clock nets are estimated on M5 rather than the platform's average of all layers
set_wire_rc -clock -layer M5
