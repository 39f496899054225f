# Branch prefetch engine sign-off: functional ECO for CTRL.FILTER_OFF

include = ["signoff/bpe_eco.limits.toml", "signoff/bpe.bumps.toml", "signoff/bpe_block.toml"]
design = "build/eco/design/design.json"

[files]
synth = "build/eco/flow/results/asap7/bpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bpe/filter_off/6_final.odb"
gds = "build/flow/results/asap7/bpe/filter_off/6_final.gds"

# Release 1.0, frozen
# The ECO adds its cells beside released ones that stay where they are, and
# the new flops join the clock tree's leaf nets. The fill cells that the new
# cells replace are not counted by these checks.
[frozen]
start = "build/flow/results/asap7/bpe/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.write_filter_off_reg", "u_cfg.ctrl_filter_off_reg"]
reason = "the two new CTRL flops are sinks of their twins' clock leaf nets"

# ECO targets, from the patch plan in doc/eco.rst and its trial on the
# clock tree database (16 cells, 39 nets)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 50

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

# Faults planted in the patched copy
# Errors the FILTER_OFF logic could plausibly have, each of which the bench
# must catch whatever the mutant draw.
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

# Hand-off views
# make eco-handoff writes them from the ECO's final database and make views
# copies them to handoff/; each committed view must equal a new build. The
# netlist is built, not committed.
[[rebuilt]]
committed = "handoff/bpe.lef"
built = "build/eco/handoff/bpe.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/eco/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/eco/handoff/*.sdc"
