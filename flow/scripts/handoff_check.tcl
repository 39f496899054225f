# Hand-off views in a session of their own

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit $::env(HANDOFF_KIT)
set report $::env(HANDOFF_CHECK_REPORT)
puts "reading the $mode views at the $corner corner"

# Read the kit's views of this corner
# The session reads the hand-off files and the kit, and nothing else of the
# project, as the chip's timing does. The SEQ libraries are the kit's with
# the ICG arc conditions removed, which make handoff writes beside the views.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $views/liberty/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# Read the netlist, constraints and parasitics
read_verilog $views/bpe.v
link_design bpe
read_sdc $views/bpe_$mode.sdc
read_spef $views/bpe_$corner.spef

# Report the worst setup and hold paths
set output [open $report w]
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $check path at the $corner corner in $mode mode"
  }
  set slack [format %.6f [expr {[get_property $path slack] / 1000.0}]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts "  $check $slack ns, $startpoint to $endpoint"
  puts $output [join [list fresh $mode $corner $check $slack $startpoint $endpoint worst $slack $startpoint] \t]
}
close $output
