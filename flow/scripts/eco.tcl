# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# Load the routed block and its extracted parasitics
# The kit has one set of extraction rules, so both corners read one file.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
report_stage_timing "before the ECO"

# Connections of a net: each pin with its cell's master, place and orientation
# A net changes when a pin joins or leaves it, or when a cell on it is
# resized or moved; a pin swap changes the nets of both pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Wire of a net as every entry of its encoding
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $entries ,]
}

# Record cells and wires before the repair
set block [ord::get_db_block]
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_signature $net]
  }
}
puts "ECO: [dict size $wires_before] signal nets before the repair"

# Repair setup and hold
# Setup is repaired to 5 ps and hold to 8 ps above zero at every corner,
# since the changed nets are estimated from their global routes until the
# block is extracted again. The global router follows every change.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 8 -verbose

# Legalize the new and changed cells only
# Every other cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose connections changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "ECO: $added cells added, [dict size $changed] nets to route again: [dict keys $changed]"

# Route the changed nets
# Every other net keeps its wire and its guides. The router skips nets with
# wires in its first three passes, and needs their guides later to repair
# markers beside the new wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "ECO: net [$net getName] has neither a wire nor guides"
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "ECO: the detailed router left nets unrouted"
}

# Count the nets outside the change whose wires differ
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rewired $name
  }
}
puts "ECO: [llength $rewired] nets outside the change have new wires [lrange $rewired 0 9]"

# Fill the rows again and save the routed stage of the variant
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
