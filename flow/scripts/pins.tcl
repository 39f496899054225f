# Keep-out and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# ORFS sources this file inside a procedure, so the values that the
# procedures below share are global
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die xMax] / double($::dbu)}]
set ::die_height [expr {[$die yMax] / double($::dbu)}]
set die_width $::die_width
set die_height $::die_height
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set site_width 0.054
set row_height 0.270

# Find the keep-out corner
# Snap its edges down onto the site and row grid, so that it is never smaller
# than the specified fraction of the die.
set fraction $::env(BPE_KEEPOUT)
set keepout_x [expr {$core_x0 + floor(((1 - $fraction) * $die_width - $core_x0) / $site_width) * $site_width}]
set keepout_y [expr {$core_y0 + floor(((1 - $fraction) * $die_height - $core_y0) / $row_height) * $row_height}]
puts [format "keep-out from (%.3f, %.3f) to the north-east corner (%.3f, %.3f)" $keepout_x $keepout_y $die_width $die_height]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Cut the rows short of the keep-out
# The row just below it is cut too, because its upper rail would lie on the
# keep-out's edge, where M1 is blocked.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [to_dbu $keepout_y] || [$box xMax] <= [to_dbu $keepout_x]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([to_dbu $keepout_x] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  incr trimmed
}
puts "cut $trimmed rows short of the keep-out"

# Block placement in the keep-out
odb::dbBlockage_create $block [to_dbu $keepout_x] [to_dbu $keepout_y] [to_dbu $core_x1] [to_dbu $core_y1]

# Block routing below M5 in the keep-out
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $keepout_x] [to_dbu $keepout_y] [$die xMax] [$die yMax]
}
puts "keep-out blocks placement and M1 to M4"

# Place pins along one edge
# Each pin has a target position along the edge. Pins go in list order, at
# least min_pitch apart, and are then pushed back inside the span.
proc place_edge {side names targets min_pitch low high} {
  if {$side in {west east}} {
    set layer M4
    set size {0.096 0.024}
  } else {
    set layer M5
    set size {0.024 0.096}
  }
  set track_offset 0.012
  set track_pitch 0.048

  set count [llength $names]
  set positions {}
  set previous -1e9
  foreach target $targets {
    set position [expr {max($target, $previous + $min_pitch, $low)}]
    lappend positions $position
    set previous $position
  }
  set next 1e9
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set position [expr {min([lindex $positions $i], $next - $min_pitch, $high)}]
    lset positions $i $position
    set next $position
  }
  if {[lindex $positions 0] < $low - 1e-6} {
    error "$count pins do not fit on the $side edge between $low and $high"
  }

  foreach name $names position $positions {
    set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    switch $side {
      west { set location [list 0 $track] }
      east { set location [list $::die_width $track] }
      south { set location [list $track 0] }
      north { set location [list $track $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "placed %d pins on the %s edge from %.2f to %.2f um" $count $side [lindex $positions 0] [lindex $positions end]]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spread {count low high} {
  set targets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend targets [expr {$low + ($high - $low) * ($i + 0.5) / $count}]
  }
  return $targets
}

proc centred {count centre pitch} {
  set targets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend targets [expr {$centre + ($i - ($count - 1) / 2.0) * $pitch}]
  }
  return $targets
}

# West: L2, response bits south to north with the request in the middle
set response [bus l2_rsp_data 512]
set west [concat [lrange $response 0 255] \
  l2_rsp_valid [bus l2_rsp_tag 4] l2_req_credit l2_req_valid l2_req_kind [bus l2_req_tag 4] [bus l2_req_addr 42] \
  [lrange $response 256 511]]
set low [expr {$core_y0 + 1.0}]
set high [expr {$core_y1 - 1.0}]
place_edge west $west [spread [llength $west] $low $high] 0.144 $low $high

# North: decode, west of the macro row and the keep-out
set north [concat dec_hint_valid\[0\] dec_hint_valid\[1\] dec_hint_ready [bus dec_hint0 64] [bus dec_hint1 64]]
set low [expr {$core_x0 + 1.0}]
set high [expr {0.45 * $die_width}]
place_edge north $north [spread [llength $north] $low $high] 0.144 $low $high

# East: BTB, beside the staging macros below the keep-out
# The staging columns are centred in the east band, 69.36 um tall; the
# output register strip and these pins span the same height.
set east [concat [bus btb_entry0 64] btb_valid\[0\] btb_valid\[1\] btb_ready btb_busy [bus btb_entry1 64]]
set centre [expr {($core_y0 + $keepout_y) / 2}]
set low [expr {$centre - 34.0}]
set high [expr {$centre + 34.0}]
place_edge east $east [spread [llength $east] $low $high] 0.144 $low $high

# South: scan, clocks, resets, events and AXI4-Lite
# Chains 0 to 14 run up and down one of 15 strips of the core, so each
# chain's ends sit below its strip. Clocks enter in the middle, and the AXI
# channels east of them above the configuration registers.
set names {}
set targets {}
set strip [expr {($core_x1 - $core_x0) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend names scan_in\[$chain\] scan_out\[$chain\]
  lappend targets [expr {$core_x0 + ($chain + 0.25) * $strip}] [expr {$core_x0 + ($chain + 0.75) * $strip}]
}
set clocking {evt_hint_new evt_hint_dup rst_core_n clk_core scan_en clk_cfg rst_cfg_n}
lappend names {*}$clocking
lappend targets {*}[centred [llength $clocking] [expr {0.5 * $die_width}] 1.2]
set axi [concat scan_in\[15\] \
  axi_awvalid axi_awready [bus axi_awaddr 12] \
  axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
  axi_bvalid axi_bready [bus axi_bresp 2] \
  axi_arvalid axi_arready [bus axi_araddr 12] \
  axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2] \
  scan_out\[15\]]
lappend names {*}$axi
lappend targets {*}[centred [llength $axi] [expr {0.72 * $die_width}] 0.288]

set order [lsort -real -indices $targets]
set south {}
set south_targets {}
foreach i $order {
  lappend south [lindex $names $i]
  lappend south_targets [lindex $targets $i]
}
place_edge south $south $south_targets 0.192 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}
