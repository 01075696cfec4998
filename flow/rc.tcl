# Wire values for estimates and the final report
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trunks are routed on M5, which has a third of the resistance the
# platform assumes for clock wires.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the supply drop
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
