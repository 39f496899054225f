# Branch prefetch engine sign-off

include = ["signoff/bpe.limits.toml", "signoff/bpe.bumps.toml", "signoff/bpe_block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/bpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bpe/eco/6_final.odb"
gds = "build/flow/results/asap7/bpe/eco/6_final.gds"

# Structure
[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]",
  "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
  "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
  "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "dec_hint0[0]", "dec_hint0[1]",
  "dec_hint0[2]", "dec_hint0[3]", "dec_hint0[4]", "dec_hint0[5]", "dec_hint0[48]",
  "dec_hint0[49]", "dec_hint0[50]", "dec_hint0[51]", "dec_hint0[52]", "dec_hint0[53]",
  "dec_hint0[54]", "dec_hint0[55]", "dec_hint0[56]", "dec_hint0[57]", "dec_hint0[58]",
  "dec_hint0[59]", "dec_hint0[60]", "dec_hint0[61]", "dec_hint0[62]", "dec_hint0[63]",
  "dec_hint1[0]", "dec_hint1[1]", "dec_hint1[2]", "dec_hint1[3]", "dec_hint1[4]",
  "dec_hint1[5]", "dec_hint1[48]", "dec_hint1[49]", "dec_hint1[50]", "dec_hint1[51]",
  "dec_hint1[52]", "dec_hint1[53]", "dec_hint1[54]", "dec_hint1[55]", "dec_hint1[56]",
  "dec_hint1[57]", "dec_hint1[58]", "dec_hint1[59]", "dec_hint1[60]", "dec_hint1[61]",
  "dec_hint1[62]", "dec_hint1[63]"
]
reason = "hint bits 63:48 and 5:0 lie outside the record line address, AXI address bits 1:0 are ignored, and only bits 1:0 and byte 0 of the write data are used by CTRL and CNT_CLEAR"

# Faults planted in a copy of the project
# Errors that the FILTER_OFF and site fetch logic could plausibly have, each
# of which the bench must catch whatever the mutant draw.
[[fault]]
patch = "tests/faults/filter_off_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_off_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_off_kept_by_cfg_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_off_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_off_no_filter_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/room_not_checked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refetch_not_waited.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refetch_room_not_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refetch_waits_fetch_en.patch"
fails = "bench"

# Hand-off views
# make handoff writes them from the final database and make views copies
# them to handoff/; each committed view must equal a new build. The netlist,
# GDS and SPEF are built, not committed.
[[rebuilt]]
committed = "handoff/bpe.lef"
built = "build/handoff/bpe.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"
