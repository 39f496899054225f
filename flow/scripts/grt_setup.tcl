# Global route set-up

# Leave room on M2 and M3 for pin access
# At the platform's 0.25, M2 and M3 were 40% and 46% used at global route
# and M4 and M5 only 22% and 18%. The detailed router then spent most of its
# markers on M2 (end-of-line keep-out, shorts) and 48 minutes on each of its
# first passes. Lower capacities on M2 and M3 send the longer connections up
# to M4 and M5.
puts "global route layer adjustments: M2 0.5, M3 0.4, M4 to M7 0.25"
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# Repair margins on global route parasitics
# In run r04 the routed block lost 5.8 ps of setup slack on its worst path
# between global route (-6.1 ps) and sign-off (-11.9 ps), and 18 scan-enable
# pins of the entry compactor reached 0.327 ns of slew against the 0.32 ns
# limit, while global route estimated them below it. The repair after global
# route therefore aims 10 ps above zero setup slack and 10% below the slew
# limits.
# In run r12 the worst fast-corner hold slack was 6.9 ps at global route and
# 0.146 ps at sign-off (on a scan path), so routing took up to 6.8 ps. The
# hold repair after global route therefore aims 15 ps above zero, 5 ps more
# than after the tree.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
puts "global route repair margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps, slew $::env(SLEW_MARGIN)%"
