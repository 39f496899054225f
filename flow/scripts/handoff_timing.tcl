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
puts "without port drivers, as the view is written:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name bpe_$view_corner -cell_name bpe $views/bpe_$view_corner.lib
puts "wrote $views/bpe_$view_corner.lib"

# Read the constraints again with the port drivers
# Sign-off times the block with them, so the paths below compare with its
# figures. The view above is already written.
set port_drivers 1
source $::env(HANDOFF_SDC)
read_spef $views/bpe_$view_corner.spef
puts "with port drivers, as sign-off times the block:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the worst path of each kind
proc report_arc {output label check args} {
  set delay [dict get {setup max hold min} $check]
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "no $check path for $label"
  }
  set slack [format %.6f [expr {[get_property $path slack] / 1000.0}]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "  %-10s %-5s %10s ns  %s to %s" $label $check $slack $startpoint $endpoint]

  # Add the endpoint's own worst path, which sign-off lists by endpoint
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -to [get_property $path endpoint]] 0]
  set worst_slack [format %.6f [expr {[get_property $worst slack] / 1000.0}]]
  set worst_start [get_full_name [get_property $worst startpoint]]
  puts $output [join [list view func $::env(HANDOFF_CORNER) $check $slack $startpoint $endpoint $label $worst_slack $worst_start] \t]
}

set output [open $views/bpe_${view_corner}_paths.tsv w]
set registers [all_registers]
set interfaces {
  decode {dec_hint_valid* dec_hint0* dec_hint1* dec_hint_ready}
  l2     {l2_*}
  btb    {btb_*}
  axi    {axi_*}
}
foreach check {setup hold} {
  report_arc $output worst $check
  report_arc $output internal $check -from $registers -to $registers
  dict for {interface patterns} $interfaces {
    report_arc $output ${interface}_in $check -from [get_ports $patterns -filter "direction == input"]
    report_arc $output ${interface}_out $check -to [get_ports $patterns -filter "direction == output"]
  }
}
close $output
puts "wrote $views/bpe_${view_corner}_paths.tsv"
