# Clock tree settings

export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl

# The hook sources the flow constraints again once the tree is built, so that
# the port budgets follow the tree. The flow no longer holds SDC_FILE then.
export BPE_FLOW_SDC = $(PROJECT_DIR)/flow/constraints/bpe_flow.sdc

# Tree
# The tree builder sizes its leaf clusters from the buffers' load limits.
# On this floorplan that gave 57 ps of register skew at the slow corner,
# against 81 ps with clusters fixed at 20 sinks and 25 um. BUFx4 to BUFx12f
# build the tree and a BUFx16f at the south edge drives the trunk. The 153
# clock gates are sinks of their own top-level tree, which the builder
# balances with delay buffers against the free registers (within 11 ps on
# average). The tree gets no non-default rule here: the hook gives its
# trunks one after timing repair.
export CTS_ARGS = -sink_clustering_enable \
	-buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	-root_buf BUFx16f_ASAP7_75t_L \
	-repair_clock_nets \
	-apply_ndr none

# Register clock pins farther than this from their leaf driver (um,
# Manhattan) move to a nearer leaf of their clock (flow/scripts/cts_repair.tcl).
export BPE_LEAF_REACH = 30

# Repair
# The stock repair after the tree runs before the constraints are read
# again, so the hook repairs instead. Hold is repaired with some margin at
# both corners, since sign-off times each corner on extracted wires.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Reports
# From here on the port budgets refer to a register's clock pin, and scan_en
# gates the clock ahead of that pin through the clock gates' test enables.
# The flow's own metrics then run report_checks -from, which does not end,
# so each stage's hook reports instead.
export SKIP_REPORT_METRICS = 1
