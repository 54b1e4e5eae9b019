# Layer resistance

# Give the platform's values, then M8 and M9, which the platform leaves
# without resistance so that the drop analysis stops
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
