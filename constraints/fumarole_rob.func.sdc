# ============================================================================
# fumarole_rob.func.sdc: top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# aclk is divided from clk outside the block and enters on its own port. Its
# rising edges fall on rising edges of clk, so the two are timed as related
# clocks and a crossing gets one clk period.
create_clock -name clk  -period 1111                   [get_ports clk]
create_clock -name aclk -period 2222 -waveform {0 1111} [get_ports aclk]
set_clock_uncertainty -setup 33 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and reach only the clear pins of their
# two-flop synchronizers, whose release is synchronous. The port delay of 0
# anchors the bound, the bound keeps the synchronizers at the south pins, and
# hold has no meaning on these paths.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axi  0 [get_ports aresetn]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# ----------------------------------------------------------------------------
# clk: dispatch, writeback, retire, free list and redirect
# ----------------------------------------------------------------------------

# Dispatch, north edge
set_input_delay  {*}$core -max 420 [get_ports {disp_valid disp_payload}]
set_input_delay  {*}$core -min 0   [get_ports {disp_valid disp_payload}]
set_output_delay {*}$core -max 500 [get_ports {disp_ready disp_index}]
set_output_delay {*}$core -min 0   [get_ports {disp_ready disp_index}]

# Writeback, west edge
set_input_delay  {*}$core -max 600 [get_ports wb_*]
set_input_delay  {*}$core -min 0   [get_ports wb_*]

# Retire and free list, north edge
set_output_delay {*}$core -max 500 [get_ports {ret_* fl_*}]
set_output_delay {*}$core -min 0   [get_ports {ret_* fl_*}]

# Flush and redirect, east edge
set_output_delay {*}$core -max 580 [get_ports redir_*]
set_output_delay {*}$core -min 0   [get_ports redir_*]

# ----------------------------------------------------------------------------
# aclk: AXI4-Lite, south edge
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay  {*}$axi -max 1000 $axi_inputs
set_input_delay  {*}$axi -min 0    $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Scan chains, south edge
# ----------------------------------------------------------------------------

# Chains 27 and 28 hold aclk registers and the rest clk registers. The ports
# are idle in functional mode and get half the core period.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set axi_scan_in  {scan_in[27] scan_in[28]}
set axi_scan_out {scan_out[27] scan_out[28]}

set_input_delay  {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$axi  -max 500 [get_ports $axi_scan_in]
set_input_delay  {*}$axi  -min 0   [get_ports $axi_scan_in]
set_output_delay {*}$axi  -max 500 [get_ports $axi_scan_out]
set_output_delay {*}$axi  -min 0   [get_ports $axi_scan_out]
