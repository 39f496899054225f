# Staging macros on top of each other

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move u_stage_b1_l0 down onto u_stage_b0_l0
foreach inst [$block getInsts] {
  if {[regexp {u_stage_b0_l0\.u_macro$} [$inst getName]]} {
    set target [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {u_stage_b1_l0\.u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $target 0] [expr {[lindex $target 1] + 5000}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
  }
}
write_db $::env(CASE_OUTPUT)
