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

# Rows stop 1.08 um short of each macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
