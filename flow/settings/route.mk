# Routing settings

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_report.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# Antennas
# The kit's technology LEF has no antenna rules, so repair finds nothing.
# The steps stay in, so a kit update with rules is repaired unasked.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
