# Timing ECO on the routed block: threshold-voltage swaps only

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Why only Vt swaps
# The ECO keeps every wire, because routing new cells on the routed block
# has failed twice. In run r05 the router read wires that extraction had
# reordered in the same session (1.38 million markers). In run r06, with
# extraction in a session of its own, a fresh router session found 2,123
# markers on the block, cleared 31 in two passes, and stopped with DRT-1231
# on pins of untouched flops. A Vt swap keeps the cell's outline and pins,
# so the wires stay valid. This session only chooses the swaps on extracted
# wires; the second session (eco_apply.tcl) applies them to the routed
# database as written by the router, because extraction drops the router's
# patches.

# Load the routed block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The kit has one set of extraction rules, so both corners read one file.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
report_stage_timing "before the ECO"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup with Vt swaps alone, 5 ps above zero slack
# The global router must follow the changes (without it the repair stops in
# its callback), though nothing is routed again.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# List the swaps, and stop on any change that the wires would not survive
set swaps {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: the repair added $name; only Vt swaps keep the wires"
  }
  set old [$db findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} {
    continue
  }
  eco_check_swap $name $old $new
  lappend swaps [list $name [$new getName]]
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "ECO: the repair removed cells; only Vt swaps keep the wires"
}
set handle [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
puts $handle "# Vt swaps of the ECO, written by flow/scripts/eco.tcl: instance and new master"
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
puts "ECO: [llength $swaps] Vt swaps, written to $::env(RESULTS_DIR)/5_eco_swaps.txt"

# The wires are unchanged, so the extracted parasitics still hold
report_stage_timing "after the ECO"
