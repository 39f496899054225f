# Clocks without port budgets

create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_cfg -period 2352 [get_ports clk_cfg]
