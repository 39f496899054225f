# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Chains 0 to 14 take the clk_core flops and chain 15 the clk_cfg flops
set core_chains 15
set cfg_chain 15

# Trace a clock pin back to its port
# The clock passes only through clock gates (CLK to GCLK) and buffers or
# inverters before the tree is built.
proc clock_port {net} {
  if {[info exists ::clock_of([$net getName])]} {
    return $::clock_of([$net getName])
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_of([$net getName]) $port
  return $port
}

# Sort the scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $clock {
    clk_core { lappend core_flops [list [$inst getName] $x $y] }
    clk_cfg { lappend cfg_flops [list [$inst getName] $x $y] }
    default { error "scan flop [$inst getName] is clocked by '$clock', not by a clock port" }
  }
}
puts "[llength $core_flops] clk_core and [llength $cfg_flops] clk_cfg scan flops"

# Order a group of flops up its west half and down its east half
# Both ends of the chain then lie at the south edge, under its scan pins.
proc up_and_down {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Keep resets and held controls off the end of a chain
# Move the last flop whose name is not a reset register to the end.
proc settle_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp -nocase {(^|[._])(rst|reset)} [lindex $order $i 0]]} {
      set flop [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $flop]]
    }
  }
  error "every flop of a chain is a reset register"
}

# Split the clk_core flops into strips of equal count
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [settle_end [up_and_down [lrange $by_x $first $last]]]
}
dict set chains $cfg_chain [settle_end [up_and_down $cfg_flops]]

# Remove a port's old driver and whatever drove only it
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Place a port buffer inside the core next to its pin
proc port_buffer {name bterm} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain
# SDFH has only an inverting output, so every stage inverts the shifted bit.
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Scan chains, each listed from scan_in to scan_out, with instance names as in the database"
puts $report "# Every stage is an SDFH, whose QN output inverts the shifted bit"
dict for {chain order} $chains {
  set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_core"}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set in_buffer [port_buffer "scan_in_buffer_$chain" $scan_in]
  [$in_buffer findITerm A] connect $in_net
  set previous [output_net $in_buffer Y]

  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  release_port $scan_out
  set out_buffer [port_buffer "scan_out_buffer_$chain" $scan_out]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$out_buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  puts $report "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [lindex $flop 0]"
  }
  puts [format "chain %2d on %-8s %5d flops, ends on %s" $chain $clock [llength $order] [lindex $order end 0]]
}
close $report
global_connect
puts "scan chains written to $::env(SCAN_CHAIN_FILE)"
