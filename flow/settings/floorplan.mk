# Floorplan settings

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/power_grid.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/power_check.tcl

# Outline targets
export BPE_UTILIZATION  = 0.53
export BPE_ASPECT       = 1.3
export BPE_KEEPOUT      = 0.2
export BPE_CORE_MARGIN  = 2.16

# Die width frozen at RTL freeze (commit 9dff396): 133.92 um, which gives the
# 133.92 x 174.15 um outline. The derivation above then reports the
# utilization that the frozen outline gives the present netlist.
export BPE_DIE_WIDTH    = 133.92

# Rows stop 1.08 um short of each macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
