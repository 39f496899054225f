# Branch prefetch engine: settings shared by release and ECO sign-off

# The flat block has 75,000 cells after the tree and its repair, so every
# tool gets three times its usual time.
patience = 3

# clk_cfg is divided from clk_core outside the block and enters in phase
related_clocks = [["clk_core", "clk_cfg"]]

# Port drivers and loads
# Neighbouring units of the core drive each input from a BUFx4f and load each
# output with 8 fF (a 1 fF receiver and up to 35 um of M4).
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 8

# Ports that the specification leaves out
# Decode and the performance monitor register ready and the events at their
# boundary, the reset controller drives the resets from registers, and the
# chip's scan routing takes half a clk_core cycle: each gets half the period
# of the clock it belongs to, and the scan ports half the clk_core period.
[[timing.port]]
name = "dec_hint_ready"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 1.176]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# Shift mode keeps the functional budgets; the half-period ones grow with the
# 5 ns tester clock, so 470 ps, the tightest, bounds them all.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

# Register file, from the run-time copy of the kit
[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"
