source $::env(PLATFORM_DIR)/setRC.tcl

# the clock trunk runs on M6 and M7
set_wire_rc -clock -layer M7

# the platform leaves M8 and M9 without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
