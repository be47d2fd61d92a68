# Layer parasitics

# Start from the platform's figures
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 resistance
# The platform leaves the supply layers without resistance, which stops the drop
# analysis (PSM-0021), so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is nearly three times that of M5, where the tree is routed.
set_wire_rc -clock -layer M5
