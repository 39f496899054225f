# Scan chain order by clock leaf

# Chains are stitched by location before the tree exists, so four of five
# neighbours in a chain sat on different leaf nets, and their skew cost
# about 9,100 hold buffers on SI pins. Each chain keeps its flops and its
# ends, and its flops are regrouped by leaf net, in the order in which the
# chain first reaches each leaf.

set block [ord::get_db_block]

proc reset_register {name} {
  return [regexp -nocase {(^|[._])(rst|reset)} $name]
}

proc scan_flop_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc port_buffer_output {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "no buffer behind [$bterm getName]"
}

proc port_buffer_input {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no buffer in front of [$bterm getName]"
}

# Read each chain's clock from the stitching's table
set clocks {}
set handle [open $::env(SCAN_CHAIN_FILE)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
    dict set clocks $chain $clock
  }
}
close $handle

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Scan chains, each listed from scan_in to scan_out, with instance names as in the database"
puts $report "# Every stage is an SDFH, whose QN output inverts the shifted bit"
puts $report "# Each chain is grouped by clock leaf net after the clock tree is built"
set before_total 0
set after_total 0
dict for {chain clock} $clocks {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Trace the chain through its SI pins
  set first_net [port_buffer_output $scan_in]
  set flops {}
  set net $first_net
  while {[set flop [scan_flop_on $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set out_pin [port_buffer_input $scan_out]
  if {[$out_pin getNet] ne $net} {
    error "chain $chain does not reach scan_out\[$chain\] through its SI pins"
  }

  # Group the flops by leaf net
  set groups {}
  set before 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    if {$previous ne "" && $leaf ne $previous} {
      incr before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $groups]]

  # Keep resets and held controls off the end of the chain
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![reset_register [[lindex $order $i] getName]]} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
      break
    }
  }

  # Stitch the new order
  set net $first_net
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $net

  set after [expr {[dict size $groups] - 1}]
  incr before_total $before
  incr after_total $after
  puts $report "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts [format "chain %2d: %4d flops on %4d leaf nets, %4d leaf changes before, %4d after" \
    $chain [llength $order] [dict size $groups] $before $after]
}
close $report
puts "scan chains regrouped: $before_total leaf changes before, $after_total after, written to $::env(SCAN_CHAIN_FILE)"
