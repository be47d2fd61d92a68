# Routed top extraction

# Extract in a session of its own
# Detailed routing in a session that has run the extractor found hundreds of
# thousands of false markers on untouched wires, so the ECO reads the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
