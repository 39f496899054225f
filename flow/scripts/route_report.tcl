# Detailed route report

# Count the router's markers
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $markers router markers"
