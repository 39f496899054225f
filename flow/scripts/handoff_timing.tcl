# Timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Load the routed block with this corner's libraries alone
# With several corners in one session, the fast view would get the slow
# clock-to-output.
puts "timing view at the $view_corner corner"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the parasitics
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/bpe_$view_corner.spef
read_spef $views/bpe_$view_corner.spef
puts "wrote $views/bpe_$view_corner.spef"

# Read the functional constraints without port drivers
# The view's arcs would count the driver of the clock port otherwise, and the
# top level adds its own drivers. The parasitics are read again after the
# constraints, whose port loads they would otherwise miss.
set ::clock_tree_built 1
set port_drivers 0
source $::env(HANDOFF_SDC)
read_spef $views/bpe_$view_corner.spef

# Write the Liberty view
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name bpe_$view_corner -cell_name bpe $views/bpe_$view_corner.lib
puts "wrote $views/bpe_$view_corner.lib"
