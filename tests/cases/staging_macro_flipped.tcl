# Staging macro facing away from its channel

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Mirror u_stage_b0_l1 in place, so that its pins face the east edge
foreach inst [$block getInsts] {
  if {[regexp {u_stage_b0_l1\.u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation 0 0
    set moved [$inst getBBox]
    $inst setLocation [expr {[$box xMin] - [$moved xMin]}] [expr {[$box yMin] - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    puts "mirrored [$inst getName]"
  }
}
write_db $::env(CASE_OUTPUT)
