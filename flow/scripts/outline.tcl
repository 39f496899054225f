# Block outline

# The stock floorplan step repairs timing (sizing and Vt swaps) without
# marking DONT_USE_CELLS; mark them here, before that repair.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set utilization $::env(BPE_UTILIZATION)
set aspect $::env(BPE_ASPECT)
set keepout $::env(BPE_KEEPOUT)
set margin $::env(BPE_CORE_MARGIN)
set site_width 0.054

# Sum the cell area as it will be after scan replacement
# Each DFFHQNxN becomes the SDFHxN of its Vt, so it counts at that area.
set cell_area 0.0
set macro_area 0.0
set macros 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr macros
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan flop for $name"
    }
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total_area [expr {$cell_area + $macro_area}]

# Lay out the outline for a die width
# The die is W wide and the aspect times W tall, on whole rows. The core
# starts one margin in from the south and west edges and ends one margin in
# from the east edge; its north edge is the highest multiple of 2.16 um (eight
# rows, 45 M4 tracks) at least one margin below the die edge, so that macros
# sit flush with it on row and track. The keep-out takes the north-east
# keepout * W by keepout * H of the die, snapped outwards onto sites and rows.
proc outline {width aspect keepout margin} {
  set site_width 0.054
  set row_height 0.27
  set height [expr {round($aspect * $width / $row_height) * $row_height}]
  set core_x1 [expr {$width - $margin}]
  set core_y1 [expr {floor(($height - $margin) / 2.16 + 1e-9) * 2.16}]
  set keepout_x [expr {$margin + floor(((1 - $keepout) * $width - $margin) / $site_width + 1e-9) * $site_width}]
  set keepout_y [expr {$margin + floor(((1 - $keepout) * $height - $margin) / $row_height + 1e-9) * $row_height}]
  set free [expr {($core_x1 - $margin) * ($core_y1 - $margin) - ($core_x1 - $keepout_x) * ($core_y1 - $keepout_y)}]
  return [list $height $core_x1 $core_y1 $free]
}

# Find the width, in steps of four sites, closest to the utilization
# Once the outline is frozen, BPE_DIE_WIDTH holds the width.
set step [expr {4 * $site_width}]
if {[info exists ::env(BPE_DIE_WIDTH)] && $::env(BPE_DIE_WIDTH) ne ""} {
  set die_width $::env(BPE_DIE_WIDTH)
} else {
  set die_width 0
  set best 1e9
  for {set k [expr {int(sqrt($total_area / $utilization / $aspect) / $step)}]} {$k < 20000} {incr k} {
    set width [expr {$k * $step}]
    set achieved [expr {$total_area / [lindex [outline $width $aspect $keepout $margin] 3]}]
    if {abs($achieved - $utilization) < $best} {
      set best [expr {abs($achieved - $utilization)}]
      set die_width $width
    }
    if {$achieved < $utilization} {
      break
    }
  }
}
lassign [outline $die_width $aspect $keepout $margin] die_height core_x1 core_y1 free
set core_width [expr {$core_x1 - $margin}]
set core_height [expr {$core_y1 - $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]

# Report the derivation
set lines [list \
  [format "standard cells after scan swap  %10.1f um2 (%d flops counted as scan flops)" $cell_area $flops] \
  [format "macros                          %10.1f um2 (%d fakeregfile_128x64)" $macro_area $macros] \
  [format "total                           %10.1f um2" $total_area] \
  [format "target utilization outside keep-out %.2f, aspect %.2f, keep-out %.2f W x %.2f H, core margin %.2f um" $utilization $aspect $keepout $keepout $margin] \
  [format "die                             %10.3f x %.3f um (aspect %.4f)" $die_width $die_height [expr {$die_height / $die_width}]] \
  [format "core                            %10.3f x %.3f um" $core_width $core_height] \
  [format "core outside keep-out           %10.1f um2" $free] \
  [format "utilization outside keep-out    %10.2f %%" [expr {100.0 * $total_area / $free}]]]
file mkdir $::env(REPORTS_DIR)
set handle [open $::env(REPORTS_DIR)/outline.txt w]
puts "Outline derivation"
foreach line $lines {
  puts "  $line"
  puts $handle $line
}
close $handle
