# Synthesis settings

export SYNTH_SCRIPT        = $(FLOW_DIR)/scripts/synth.tcl
export CLOCK_GATE_MAP_FILE = $(FLOW_DIR)/scripts/bpe_clock_gate_icg.v

# Map adders with the Kogge-Stone carry map instead of the kit's full adders,
# and let the speed script of ABC do all the mapping
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
