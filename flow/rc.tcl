source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# Clock nets are estimated at M5, the middle of the layers that they are routed on (M4 to M7), not at the
# platform's average of all layers.
set_wire_rc -clock -layer M5
