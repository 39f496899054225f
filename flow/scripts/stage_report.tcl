# Stage reports

# Walk a clock tree from its root net
# The walk follows buffers and inverters, and clock gates too when asked.
# It returns each net with the number of register, gate and macro pins that
# the net drives.
proc clock_tree_nets {root through_gates} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set follow 0
      if {[$master isBlock] || [regexp {^(SDF|DFF)} $cell]} {
        incr sinks
      } elseif {[string match ICG* $cell]} {
        incr sinks
        set follow $through_gates
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set follow 1
      }
      if {$follow} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    lappend nets [list $net $sinks]
  }
  return $nets
}

# Report each clock's insertion delay and skew
# The late arrival is the slow corner's and the early one the fast corner's,
# both with their derates. Registers behind clock gates, registers on port
# paths and macro clock pins are also reported apart. Port budgets count
# from the mean arrival at the port registers, and macro pins are given
# against the mean of all registers of their clock.
proc report_clock_trees {{file ""}} {
  set block [ord::get_db_block]

  # Find the registers on port paths
  # scan_en reaches every scan flop and is held in functional mode.
  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }

  # Find the registers behind clock gates
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach entry [clock_tree_nets $output 0] {
      foreach iterm [[lindex $entry 0] getITerms] {
        if {![$iterm isOutputSignal]} {
          dict set gated [[$iterm getInst] getName] 1
        }
      }
    }
  }

  set lines [list [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s %8s" clock side group pins min mean max skew offmean]]
  foreach side {late early} {
    set property [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set groups [dict create registers {} gated {} free {} ports {} macros {}]
      foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin $property]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
          dict lappend groups macros $arrival
          continue
        }
        dict lappend groups registers $arrival
        set inst [sta::sta_to_db_inst $cell]
        dict lappend groups [expr {[dict exists $gated [$inst getName]] ? "gated" : "free"}] $arrival
        if {[dict exists $port_registers [get_full_name $cell]]} {
          dict lappend groups ports $arrival
        }
      }
      set register_mean 0
      dict for {group values} $groups {
        if {![llength $values]} {
          continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$group eq "registers"} {
          set register_mean $mean
        }
        set reference [expr {$group eq "macros" ? $register_mean : $mean}]
        set off [expr {max($high - $reference, $reference - $low)}]
        lappend lines [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
          $name $side $group [llength $values] $low $mean $high [expr {$high - $low}] $off]
      }
    }
  }

  puts "clock trees in ps (late: slow corner, early: fast corner; offmean: farthest pin from the group's mean, for macros from the registers' mean)"
  foreach line $lines {
    puts "  $line"
  }
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}

# Report setup at the slow corner and hold at both corners
proc report_stage_timing {stage} {
  puts "$stage timing"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach scene [get_scenes] {
    puts "$stage hold at the $scene corner"
    report_check_types -scenes $scene -min_delay -format slack_only -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
}
