# Finishing settings

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl

# Hand-off views
# Each corner's Liberty view is written in a session of its own, the
# typical one from these libraries.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
