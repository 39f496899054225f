# Placement settings

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/scripts/place_repair.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
