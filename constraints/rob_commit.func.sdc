# ============================================================================
# rob_commit.func.sdc: commit partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Synchronized reset
# It leaves the top's synchronizer in the south strip and is buffered over up
# to 150 um to the pin: 60 ps clock to output, 250 ps of wire and 90 ps margin.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# Retire loop, cycle C2
# 100 ps from the head-row registers here, 60 ps of channel wire each way
# and 350 ps of row select in the bank partition. 508 ps remain for
# rotation, stop prefix and head advance.
set_input_delay {*}$core -max 570 [get_ports head_triple]
set_input_delay {*}$core -min 0   [get_ports head_triple]
set_input_delay {*}$core -max 570 [get_ports head_parity_err]
set_input_delay {*}$core -min 0   [get_ports head_parity_err]

# Read path, cycle C3
# The bank partition's 428 ps for the SRAM read plus 60 ps of channel wire.
set_input_delay {*}$core -max 488 [get_ports read_word]
set_input_delay {*}$core -min 0   [get_ports read_word]
set_input_delay {*}$core -max 488 [get_ports read_cause]
set_input_delay {*}$core -min 0   [get_ports read_cause]

# Tail pointer
# Allocation's tail register in the north strip, 60 ps, and up to 100 um of
# wire to the north edge, 140 ps.
set_input_delay {*}$core -max 200 [get_ports tail]
set_input_delay {*}$core -min 0   [get_ports tail]

# Scan chains
# Idle in functional mode: the top's port budget of 500 ps plus 200 ps of
# top-level wire.
set_input_delay {*}$core -max 700 [get_ports scan_in]
set_input_delay {*}$core -min 0   [get_ports scan_in]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Retire loop and read rows, cycle C2
# 60 ps of channel wire, 350 ps in the bank partition, 60 ps back and the
# 508 ps after the triples arrive. The 100 ps left here hold a register's
# clock to output and the port buffer.
set_output_delay {*}$core -max 978 [get_ports head_row]
set_output_delay {*}$core -min 0   [get_ports head_row]
set_output_delay {*}$core -max 978 [get_ports read_row]
set_output_delay {*}$core -min 0   [get_ports read_row]

# Head pointer
# Up to 120 um of north-strip wire to allocation, 170 ps, and the free count
# and ready compare there in the same cycle, 630 ps with margin.
set_output_delay {*}$core -max 800 [get_ports head]
set_output_delay {*}$core -min 0   [get_ports head]

# Retire and free list
# The top's port budget of 500 ps plus 60 ps for the north-strip wire, the
# port buffer and, on ret_valid, ret_restore and fl_valid, the top's AND
# with the synchronized core reset.
set_output_delay {*}$core -max 560 [get_ports ret_*]
set_output_delay {*}$core -min 0   [get_ports ret_*]
set_output_delay {*}$core -max 560 [get_ports fl_*]
set_output_delay {*}$core -min 0   [get_ports fl_*]

# Flush group
# Through the channel between the east banks to the redirect registers at
# the east edge, about 160 um: 230 ps of wire, and 470 ps for the redirect
# register's input logic and the fault capture.
set_output_delay {*}$core -max 700 [get_ports flush_*]
set_output_delay {*}$core -min 0   [get_ports flush_*]

# Retire count
# Up to 60 um from the south edge to the AXI read multiplexer, 90 ps, and
# 510 ps for the multiplexer and the capture register.
set_output_delay {*}$core -max 600 [get_ports retired_count]
set_output_delay {*}$core -min 0   [get_ports retired_count]

# Scan chains
set_output_delay {*}$core -max 700 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]
