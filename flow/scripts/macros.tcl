# Macro placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set ::core_x0 $core_x0
set ::core_y0 $core_y0

# Every macro has its pins on the west edge in M4. R0 faces them west and MY
# east. Origins sit on the site grid and on 2.16 um steps in y, where the
# rows and the M4 tracks meet, so every macro pin lies on a track.
set macro_width 8.36
set macro_height 33.6
set channel 12.042
set step 2.16

proc find_macro {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$unit\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance for $unit"
}

proc place_at {unit x y orient} {
  set inst [find_macro $unit]
  set x [expr {$::core_x0 + round(($x - $::core_x0) / 0.054) * 0.054}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / 2.16) * 2.16}]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $::dbu) - [$box xMin]}] [expr {round($y * $::dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-16s %-3s at (%.3f, %.3f) as %s" $unit $orient $x $y [$inst getName]]
  return [list $x $y]
}

# Keep global placement out of a channel between macros
# A soft blockage leaves the channel to the pin wiring and to the buffers
# that repair adds there, so its mouths do not congest. The detailed placer
# cannot legalize into a partial blockage, so none is used.
proc channel_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
  puts [format "soft blockage over the channel from (%.2f, %.2f) to (%.2f, %.2f)" $x0 $y0 $x1 $y1]
}

# Find the keep-out, the blockage in the north-east corner of the core
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "the floorplan has no keep-out blockage"
}
set keepout_x [expr {[$keepout xMin] / double($::dbu)}]
set keepout_y [expr {[$keepout yMin] / double($::dbu)}]

# North row: hint queue and filter banks
# The row is flush with the north core edge and ends at the keep-out. The
# banks face each other across a channel that carries their pin wiring, with
# the read mux, the tag compare and the write forwarding below its mouth. The
# hint queue stands back to back with bank 0 and faces west, towards the
# intake, the CAM and the fetch tracker.
set top [expr {$core_y1 - $macro_height}]
lassign [place_at u_filter_bank1 [expr {$keepout_x - $macro_width}] $top R0] bank1_x row_y
lassign [place_at u_filter_bank0 [expr {$bank1_x - $channel - $macro_width}] $top MY] bank0_x
place_at u_hint_queue [expr {$bank0_x - $macro_width}] $top R0
channel_blockage [expr {$bank0_x + $macro_width}] $row_y $bank1_x [expr {$row_y + $macro_height}]

# East band: staging macros
# Lane 0 stands in the west column facing east and lane 1 in the east column
# facing west, across a shared channel for the write fan-out and the read
# wiring; the bank muxes and read registers sit at its mouths. Bank 0 is the
# south macro of each column. The strip between the east column and the east
# edge holds the insertion arbiter, the skid and the output register beside
# the BTB pins.
set strip 14.04
set centre [expr {($core_y0 + $keepout_y) / 2}]
set south_y [expr {$centre - $macro_height - $step / 2}]
set north_y [expr {$centre + $step / 2}]
set lane1_x [expr {$core_x1 - $strip - $macro_width}]
lassign [place_at u_stage_b0_l1 $lane1_x $south_y R0] lane1_x bank0_y
lassign [place_at u_stage_b1_l1 $lane1_x $north_y R0] lane1_x bank1_y
set lane0_x [expr {$lane1_x - $channel - $macro_width}]
lassign [place_at u_stage_b0_l0 $lane0_x $south_y MY] lane0_x
place_at u_stage_b1_l0 $lane0_x $north_y MY
channel_blockage [expr {$lane0_x + $macro_width}] $bank0_y $lane1_x [expr {$bank1_y + $macro_height}]

# Check the macros against the keep-out, the core and each other
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    error "macro [$inst getName] enters the keep-out"
  }
}
puts "placed [llength $placed] macros"
