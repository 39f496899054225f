# Branch prefetch engine flow constraints after the clock tree

# Give scan_en four clk_core cycles
# The flow leaves scan_en free at the functional period, so that shift paths
# get hold repair. Its fan-out of 12,850 test enables then misses that
# period, most of all at the clock gates, whose CLK pins sit a subtree ahead
# of their registers. The tester changes scan_en only with its 5 ns shift
# clock, and both sign-off modes hold it constant, so the flow alone reads
# this file. Both checks count clk_core cycles (-start), which keeps hold at
# the launch edge for the clk_cfg gate too.
set_multicycle_path -setup -start 4 -from [get_ports scan_en]
set_multicycle_path -hold -start 3 -from [get_ports scan_en]
