# Final timing report

source [file join [file dirname [info script]] stage_report.tcl]

# Read the extracted parasitics for each corner
# The stock report reads them once, which leaves the fast corner's hold a
# few ps off.
foreach corner [get_scenes] {
  puts "reading the parasitics for the $corner corner"
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage_timing "final"
report_clock_trees $::env(REPORTS_DIR)/6_clock_trees.txt
