# Branch prefetch engine synthesis

yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the cell libraries and the register file as black boxes
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
# The register file model is left out of VERILOG_FILES, so the macro stays
# the black box of its Liberty view. The clock gate wrapper is read as a black
# box too, and is then mapped whole onto the ICG cell, whose latch and AND
# gate are the wrapper's function with the test enable on SE.
puts "reading [llength $::env(VERILOG_FILES)] RTL files"
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --blackboxed-module bpe_clock_gate --top $top {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Drop initial values, which no ASAP7 flop can hold
setattr -unset init

# Map the clock gate wrapper onto the ICG cell
puts "mapping bpe_clock_gate to the ICG cell"
techmap -map $::env(CLOCK_GATE_MAP_FILE) t:bpe_clock_gate
hierarchy -top $top
if {[string trim [tee -q -s result.string select -list t:bpe_clock_gate]] ne ""} {
  error "a bpe_clock_gate instance was not mapped"
}

# Elaborate and flatten
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each register after the net it drives
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Refuse latches
# Every latch in the RTL sits inside a wrapper that is mapped above, so a
# latch here is a coding error.
if {[string trim [tee -q -s result.string select -list t:\$_DLATCH* t:\$dlatch*]] ne ""} {
  error "synthesis inferred a latch"
}

# Map the registers to the primary Vt
# DFFHQx4 is in DONT_USE_CELLS because it has no scan twin.
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use
opt
setundef -zero

# Map the logic
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
puts "mapping logic with [file tail $abc_script] at $::env(ABC_CLOCK_PERIOD_IN_PS) ps"
abc -script $abc_script {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and report
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -noattr -nohex -nodec $results/1_2_yosys.v

# Count cells
proc count_cells {args} {
  set listing [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listing eq ""} {
    return 0
  }
  return [llength [split $listing "\n"]]
}

set total [count_cells t:*]
set buffers [count_cells t:BUF* t:HB*]
set count_report [open $reports/synth_count.txt w]
foreach {label value} [list \
  "cells" $total \
  "buffers" $buffers \
  "cells without buffers" [expr {$total - $buffers}] \
  "flops" [count_cells t:DFF* t:SDF*] \
  "clock gates" [count_cells t:ICG*] \
  "macros" [count_cells t:fakeregfile_128x64] \
  "SLVT cells" [count_cells t:*_ASAP7_75t_SL]] {
  puts [format "%-22s %8d" $label $value]
  puts $count_report [format "%-22s %8d" $label $value]
}
close $count_report
