# Constraints, abstract and netlist

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the mode's constraints as read on the built tree
# The port delays then name their reference register pins, chosen on the
# extracted wires, so the file stands without the project's scripts.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/7_handoff_$mode.spef
read_spef $::env(OBJECTS_DIR)/7_handoff_$mode.spef
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $views/bpe_$mode.sdc
puts "wrote $views/bpe_$mode.sdc"

# Write the abstract and the netlist with the functional constraints
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/bpe.lef
  puts "wrote $views/bpe.lef"
  write_verilog -remove_cells [find_physical_only_masters] $views/bpe.v
  puts "wrote $views/bpe.v"
}
