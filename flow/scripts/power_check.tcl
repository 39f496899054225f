# Power grid check

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the grid check stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that the grid, the macros and the taps are in one piece
# Cells are not placed yet, so only fixed instances are held to the grid.
foreach net {VDD VSS} {
  puts "checking the $net grid"
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_power_grid_$net.rpt
}
