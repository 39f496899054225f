# Clock trees and scan enable of the hand-off views

# Load the views of this corner as the hand-off check does
source [file join [file dirname [info script]] handoff_check.tcl]
set output [open $::env(MEASURE_REPORT) w]

# Measure the clock arrival at the registers and the macros
# Each pin's late and early rising arrival include the SDC's derates.
proc spread {label pins} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set middle [lmap a $late b $early {expr {($a + $b) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set row [list $::env(HANDOFF_CORNER) $label [llength $pins]]
  foreach value [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                   [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $mean] {
    lappend row [format %.1f $value]
  }
  puts "  $row"
  puts $::output [join $row \t]
}
puts "corner, pins, late min and max, early min and max, mean of mid arrivals (ps)"
foreach clock {clk_core clk_cfg} {
  spread $clock [all_registers -clock_pins -clock $clock]
}
set macro_pins {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] eq "fakeregfile_128x64"} {
    lappend macro_pins [get_pins [get_full_name $instance]/rclk] [get_pins [get_full_name $instance]/wclk]
  }
}
spread macros $macro_pins

# Release scan_en and launch it at the clk_core edge
# Both modes hold it by case analysis. Its sinks then show how long it takes
# to settle before a capture edge.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
set sinks [get_pins -of_objects [get_cells -hierarchical *] -filter "direction == input"]
set sinks [lsearch -all -inline -regexp [lmap pin $sinks {get_full_name $pin}] {/(SE|TE)$}]
set latest 0.0
set earliest 1e9
set settle 0.0
foreach name $sinks {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF"} {
    error "scan_en does not reach $name"
  }
  set latest [expr {max($latest, $late, [get_property $pin arrival_max_fall])}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set settle [expr {max($settle, 1176.0 - [get_property $pin slack_max])}]
}
set row [list $::env(HANDOFF_CORNER) scan_en [llength $sinks] [format %.1f $earliest] [format %.1f $latest] [format %.1f $settle]]
puts "corner, scan_en sinks, earliest and latest arrival, time to settle before a clk_core capture edge (ps)"
puts "  $row"
puts $output [join $row \t]
close $output
