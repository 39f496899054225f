# Constraint on a port that the design lacks

source $::env(CASE_FLOW_SDC)

# Constrain a third decode lane
set_input_delay -clock clk_core -max 470 [get_ports dec_hint2*]
