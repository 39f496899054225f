# Clock tree completion and timing repair

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of a clock's register tree
# The walk stops at clock gates, so that no macro is hung behind one.
proc register_leaves {root} {
  set leaves {}
  foreach entry [clock_tree_nets $root 0] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each register file on the register tree
# Each macro gets a BUFx12f of its own beside its clock pins, so that its
# two 25 fF pins load no register leaf. The buffer is first driven from the
# parent net of the nearest leaf buffer, and then from one level higher at a
# time until the macro is clocked no later than the mean of the registers.
# The macros' inputs then need fewer hold buffers, and their read paths gain
# the difference.
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macros $inst_name [list $pin $net_name]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set target [register_mean clk_core]
puts [format "clk_core registers are clocked at %.1f ps on average" $target]
set count 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest leaf buffer
  set best ""
  set best_distance 1e18
  foreach leaf [register_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "no register leaf on [$root getName] for $inst_name"
  }
  set tap [[$best findITerm A] getNet]

  # Place the buffer just outside the macro's halo, level with its clock pins
  set macro_box [$inst getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set clearance [expr {round(1.2 * $dbu)}]
  if {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $clearance - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }

  # Move the tap up the tree until the macro is clocked in time
  set clock_pin [get_pins $inst_name/[lindex $pins 0 0]]
  while {1} {
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    set driver [net_driver $tap]
    if {$arrival <= $target || $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
  }
  puts [format "hung %s on %s, clocked at %.1f ps (%+.1f ps from the registers)" \
    $inst_name [$tap getName] $arrival [expr {$arrival - $target}]]
  incr count
}

# Move far sinks of register leaves to a nearer leaf of their clock
# The tree builder can leave a sink tens of um from its leaf buffer where the
# flops behind one clock gate lie apart: the 64 flops of a compaction queue
# entry sit wherever their data goes. In run r12 such a sink, 40 um from its
# buffer, had 126 ps of clock slew at TT against sign-off's 60. Each register
# clock pin farther than BPE_LEAF_REACH um (Manhattan) from its leaf's driver
# moves to the leaf of the same clock net whose driver is nearest it, when
# that driver is nearer. The builder names a leaf clknet_L_N__leaf_SOURCE,
# and the leaves of one source come from one level of its tree, so the pin's
# arrival changes little.
set reach [expr {$::env(BPE_LEAF_REACH) * $dbu}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {__leaf_(.*)$} [$net getName] -> source]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves $source [list $net $x $y]
    }
  }
}
set far 0
set moved 0
dict for {source list} $leaves {
  foreach leaf $list {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach} {
        continue
      }
      incr far
      set nearest $net
      foreach other $list {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $distance} {
          set distance $other_distance
          set nearest $other_net
        }
      }
      if {$nearest ne $net} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
}
puts "moved $moved of $far register clock pins farther than $::env(BPE_LEAF_REACH) um from their leaf driver"
estimate_parasitics -placement

# Delay clk_cfg to the arrival of clk_core
# The two clocks enter in phase and their paths are timed as synchronous,
# but clk_cfg's 67 registers get a far shallower tree than clk_core's.
# Buffers go in at the clk_cfg port one at a time, until the mean late
# arrival of its registers is within half a buffer of clk_core's.
set port [$block findBTerm clk_cfg]
set port_box [[lindex [$port getBPins] 0] getBBox]
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
set core_mean [register_mean clk_core]
set gap [expr {$core_mean - [register_mean clk_cfg]}]
puts [format "clk_cfg arrives %.1f ps ahead of clk_core" $gap]
set step $gap
set delays 0
while {$gap > $step / 2 && $delays < 30} {
  incr delays
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
    -buffer_name clk_cfg_delay_$delays -net_name clk_cfg_delay_$delays
  estimate_parasitics -placement
  set left [expr {$core_mean - [register_mean clk_cfg]}]
  set step [expr {$gap - $left}]
  set gap $left
}
puts [format "clk_cfg delayed by %d buffers, %.1f ps ahead of clk_core" $delays $gap]

# Regroup the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Legalize the new clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets now take a reference pin at the mean register arrival.
puts "reading $::env(BPE_FLOW_SDC) with the clock tree built"
set ::clock_tree_built 1
source $::env(BPE_FLOW_SDC)
source [file join [file dirname $::env(BPE_FLOW_SDC)] bpe_flow_tree.sdc]
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/4_clock_trees_before_repair.txt

# Repair setup at the slow corner, then hold at both corners
report_stage_timing "before repair"
puts "repairing setup"
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -max -digits 1

puts "repairing hold"
repair_timing_helper -hold
report_worst_slack -min -digits 1

# Legalize the repair
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Give the trunks a non-default rule
# Every net of a clock tree that drives only buffers is a trunk, and gets
# double spacing against crosstalk. The width stays the default, because M4
# and above allow only the widths of the kit's width table (0.024, then
# 0.12 um), and a doubled width left the router thousands of markers that it
# could not clear. Leaf nets keep the default rule so that their many pins stay
# reachable.
create_ndr -name clock_trunk -spacing {*2}
set trunks 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach entry [clock_tree_nets [[$block findBTerm [get_full_name $source]] getNet] 1] {
      lassign $entry net sinks
      if {!$sinks && [llength [$net getITerms]] > 1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
      }
    }
  }
}
puts "clock_trunk rule on $trunks trunk nets"

# Report
report_stage_timing "clock tree"
report_clock_trees $::env(REPORTS_DIR)/4_clock_trees.txt
