# Constraints, abstract and netlist

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Read the libraries with the clock gates' arcs unconditional
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the registers behind the clock gates would have no clock, and
# the port budgets' reference registers would be chosen among the others.
# Sign-off reads the ICG cells' clock arcs without that condition, and so
# does this session: the SEQ libraries are copied with it removed.
set condition {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $views/liberty
foreach corner {slow typical fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *_SEQ_* [file tail $library]]} {
      continue
    }
    set file [open $library]
    set text [read $file]
    close $file
    set removed [regsub -all $condition $text {\1} text]
    if {$removed == 0} {
      error "no ICG arc condition in $library"
    }
    set file [open $views/liberty/[file tail $library] w]
    puts -nonewline $file $text
    close $file
    puts "removed $removed ICG arc conditions from [file tail $library]"
  }
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $views/liberty/[file tail $library]
    }
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the mode's constraints as read on the built tree
# The port delays then name their reference register pins, chosen on the
# extracted wires, so the file stands without the project's scripts.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/7_handoff_$mode.spef
read_spef $::env(OBJECTS_DIR)/7_handoff_$mode.spef
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $views/bpe_$mode.sdc
puts "wrote $views/bpe_$mode.sdc"

# Write the abstract and the netlist with the functional constraints
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/bpe.lef
  puts "wrote $views/bpe.lef"

  # Find the keep-out
  # It is the placement blockage at the north-east corner of the core, and
  # it reaches the die's edges.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "no keep-out blockage in the final database"
  }
  set keepout_x [format %.3f [expr {[$keepout xMin] / double($dbu)}]]
  set keepout_y [format %.3f [expr {[$keepout yMin] / double($dbu)}]]
  puts "keep-out from $keepout_x, $keepout_y um to the north-east corner"

  # Open the keep-out below M5 in the abstract
  # The abstract obstructs every layer over the whole die. The chip places the
  # process monitor and the thermal diode in the keep-out and wires them on
  # M1 to M4, so those layers and the implants are cut back to the rest of
  # the die. M5 and above stay obstructed, because the block routes there.
  set file [open $views/bpe.lef]
  set lef [read $file]
  close $file
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4} {
    set pattern "\n    LAYER $layer ;\n     RECT  0 0 (\\S+) (\\S+) ;\n"
    if {![regexp $pattern $lef whole width height]} {
      error "the abstract has no whole-die obstruction on $layer"
    }
    set cut "\n    LAYER $layer ;\n     RECT  0 0 $width $keepout_y ;\n     RECT  0 $keepout_y $keepout_x $height ;\n"
    set lef [string map [list $whole $cut] $lef]
  }
  set file [open $views/bpe.lef w]
  puts -nonewline $file $lef
  close $file
  puts "opened M1 to M4 over the keep-out in $views/bpe.lef"

  # Write the netlist without physical-only cells
  write_verilog -remove_cells [find_physical_only_masters] $views/bpe.v
  puts "wrote $views/bpe.v"
}
