# Clock tree set-up

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um. The trunks are routed on
# M5 and above, and M5 has 19 ohm/um, so the stock figure overbuilds the tree.
puts "estimating clock wires with the RC of M5"
set_wire_rc -clock -layer M5

# Take the register file clocks off the clock nets
# The tree builder would give the macros a tree of their own and clock them
# well ahead of the registers around them. Their rclk and wclk pins are
# detached here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin net
  puts "detached $inst/$pin from $net"
}
if {[llength $::macro_clock_pins] != 14} {
  error "expected the 14 clock pins of the seven register files, found [llength $::macro_clock_pins]"
}
