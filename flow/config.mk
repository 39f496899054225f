# Branch prefetch engine flow configuration

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build

# Design
export DESIGN_NAME     = bpe
export DESIGN_NICKNAME = bpe
export PLATFORM        = asap7

# Platform
# The technology step writes this copy of the kit without the withdrawn
# fakeram_256x128.
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7

# Register file
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_.*

# RTL
# The file list is design.json's, less the macro models under rtl/models.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(PROJECT_DIR)/design.json))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/bpe_flow.sdc

# Corners
# Synthesis maps at the slow corner. Every later stage loads both corners, so
# that repair sees slow setup and fast hold together.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT SLVT RVT

# Routing layers
# Signals may use M1 to M7 and supplies reach M9. The router starts at M2,
# because M1 carries the cells' pins and the rails.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/finish.mk
