# ============================================================================
# fumarole_rob.shift.sdc: top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the tester's scan clock, in phase
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 33 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# Shift mode holds the scan controls high, which also holds the
# synchronizers' clears off, so the reset ports reach no register
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every port at 4 ns. AXI4-Lite, aresetn and
# chains 27 and 28 belong to aclk, the rest to clk.
set axi_inputs  [get_ports {aresetn axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready scan_in[27] scan_in[28]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp scan_out[27] scan_out[28]}]
set core_inputs {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
}
set core_inputs  [get_ports [concat $core_inputs rst_n disp_valid disp_payload wb_*]]
set core_outputs {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_outputs "scan_out\[$chain\]"
}
set core_outputs [get_ports [concat $core_outputs disp_ready disp_index ret_* fl_* redir_*]]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$axi  -max 4000 $axi_inputs
set_input_delay  {*}$axi  -min 0    $axi_inputs
set_output_delay {*}$axi  -max 4000 $axi_outputs
set_output_delay {*}$axi  -min 0    $axi_outputs
