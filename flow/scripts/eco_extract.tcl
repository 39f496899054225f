# Parasitics of the routed block

source $::env(SCRIPTS_DIR)/load.tcl

# Extract the routed block in a session of its own
# Extraction reorders every net's wire in memory and drops the router's
# patches. The detailed router then reads the reordered wires on wrong
# layers and routes every net again (run r05: 1.38 million markers), so the
# ECO session reads the database untouched and these parasitics beside it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
