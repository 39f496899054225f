# Branch prefetch engine constraints

source /opt/signoff/sdc.tcl

# Mode settings
# The sign-off modes set these before they read this file. The flow reads it
# alone, at the functional periods and with scan_en left free, so that the
# shift paths get hold repair.
if {![info exists core_period]} { set core_period 1176 }
if {![info exists cfg_period]} { set cfg_period 2352 }

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# Clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add the 20 ps skew that the integration allows between the two clock ports
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup 55
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup 55
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 28
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 28

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register file by 10% because its Liberty view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Functional mode holds scan_en low and shift mode holds it high. The flow
# sets neither, so that both the functional and the shift paths are repaired.
if {[info exists scan_enable]} {
  # Hold scan_en at the mode's value
  set_case_analysis $scan_enable [get_ports scan_en]
}

# Port drivers and loads
# Neighbouring units of the core drive every input from a BUFx4f (drive 4)
# and load every output with 8 fF: a 1 fF receiver and up to 35 um of M4 at
# 0.19 fF/um. The block's Liberty views are written without the drivers
# (port_drivers 0), because each view arc would count the clock port's
# driver once more at the top level.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# clk_core: decode
set core [at_mean_arrival clk_core]
set decode_inputs [get_ports {dec_hint_valid* dec_hint0* dec_hint1*}]
set_input_delay {*}$core -max 470 $decode_inputs
set_input_delay {*}$core -min 0 $decode_inputs

# Give dec_hint_ready half the period, because decode registers it at its
# own boundary before it uses it
set_output_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports dec_hint_ready]
set_output_delay {*}$core -min 0 [get_ports dec_hint_ready]

# clk_core: L2
set l2_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag* l2_rsp_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_kind l2_req_tag* l2_req_addr*}]
set_input_delay {*}$core -max 620 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 530 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# clk_core: BTB
set btb_inputs [get_ports {btb_ready btb_busy}]
set btb_outputs [get_ports {btb_valid* btb_entry0* btb_entry1*}]
set_input_delay {*}$core -max 590 $btb_inputs
set_input_delay {*}$core -min 0 $btb_inputs
set_output_delay {*}$core -max 470 $btb_outputs
set_output_delay {*}$core -min 0 $btb_outputs

# clk_core: performance events
# Give the event pulses half the period, because the core's performance
# monitor registers them at its boundary
set event_outputs [get_ports {evt_hint_new evt_hint_dup}]
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $event_outputs
set_output_delay {*}$core -min 0 $event_outputs

# clk_core: reset
# Give rst_core_n half the period, because the core's reset controller
# drives it from a register and the engine registers it at the pin
set_input_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# clk_core: scan
# Give every scan port half the clk_core period, leaving the other half to
# the chip's scan routing. Chain 15 is the clk_cfg chain.
set scan_budget [expr {$core_period / 2.0}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# clk_cfg: AXI4-Lite
set cfg [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg -max 820 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 820 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# clk_cfg: reset
# Give rst_cfg_n half the period, because the core's reset controller
# drives it from a register and the engine registers it at the pin
set_input_delay {*}$cfg -max [expr {$cfg_period / 2.0}] [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]

# clk_cfg: scan
set_input_delay {*}$cfg -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
