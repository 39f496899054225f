# Apply the ECO's Vt swaps to the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# Read the routed block as the router wrote it, with its patches
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The swap list is the first session's, or ECO_SWAPS where a test names one
set swaps $::env(RESULTS_DIR)/5_eco_swaps.txt
if {[info exists ::env(ECO_SWAPS)]} {
  set swaps $::env(ECO_SWAPS)
}
set count 0
set handle [open $swaps]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # Split on the space, not as a Tcl list, which would drop the escapes
  # that the database keeps in names such as tag\[0\]_reg.
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 2} {
    error "ECO: cannot read the swap line '$line'"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: no instance $name or no master $master_name"
  }
  # Check each swap again, so that a list from elsewhere cannot break wires
  eco_check_swap $name [$inst getMaster] $master
  if {![$inst swapMaster $master]} {
    error "ECO: $name could not take $master_name"
  }
  incr count
}
close $handle
puts "ECO: applied $count Vt swaps"

# Save the routed stage of the variant
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
