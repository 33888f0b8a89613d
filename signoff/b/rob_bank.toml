# ============================================================================
# rob_bank.toml: revision B of the bank partition
# ============================================================================

include = "signoff/rob_bank.limits.toml"
name    = "rob_bank-b"
design  = "build/b/designs/rob_bank.json"

[files]
synth = "build/b/synth/rob_bank/netlist.v"
def   = "build/b/pnr/rob_bank/5_final.def"
gds   = "build/b/pnr/rob_bank/5_final.gds"

# ----------------------------------------------------------------------------
# Frozen interface
# ----------------------------------------------------------------------------

# Revision B is placed again inside revision A's outline, pins, macro
# places and grid, which the floorplan takes from revision A's final layout.
[frozen]
start  = "build/pnr/rob_bank/5_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the integrators' abstract of revision A stays valid for revision B"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rob_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Test insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rst_n", "scan_mode"]
reason = "the status flops need no reset, since allocation clears each entry before it joins the window, and the partition has no test-mode logic; both pins keep the partitions' interface uniform"

# ----------------------------------------------------------------------------
# Port budgets of the partition (spec.rst section 7)
# ----------------------------------------------------------------------------

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "head_row"
modes = ["func"]
input_ns = [0.0, 0.160]

[[timing.port]]
name = "read_row"
modes = ["func"]
input_ns = [0.0, 0.160]

[[timing.port]]
name = "head_triple"
modes = ["func"]
output_ns = [0.0, 0.568]

[[timing.port]]
name = "head_parity_err"
modes = ["func"]
output_ns = [0.0, 0.568]

[[timing.port]]
name = "read_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Upset runs
# ----------------------------------------------------------------------------

# The mutants check flattens rob_bank, which leaves no rob_bank_status for
# the status injectors. Only runs that invert memory word bits are given
# here (+word_upsets), and the status parity check is tested at rob_commit.
[[extra_bench]]
top       = "fumarole_rob_tb"
files     = [
  "build/b/src/rtl/rob_retire_loop.sv",
  "build/b/src/rtl/rob_commit_output.sv",
  "build/b/src/rtl/rob_commit_map.sv",
  "build/b/src/rtl/rob_commit.sv",
  "build/b/src/rtl/rob_reset_sync.sv",
  "build/b/src/rtl/rob_writeback_stage.sv",
  "build/b/src/rtl/rob_alloc.sv",
  "build/b/src/rtl/rob_redirect.sv",
  "build/b/src/rtl/rob_fault_capture.sv",
  "build/b/src/rtl/rob_machine_check.sv",
  "build/b/src/rtl/rob_axi_slave.sv",
  "build/b/src/rtl/fumarole_rob.sv",
  "build/b/src/tb/rob_model.sv",
  "build/b/src/tb/fumarole_rob_tb.sv",
  "build/b/src/tb/rob_upset.sv",
]
plusargs  = [
  "+test=upset_word",
  "+test=upset_rate +word_upsets",
  "+test=upset_walk +word_upsets",
  "+test=upset_capture +word_upsets",
  "+test=upset_random +word_upsets",
]
timescale = "1ns/1ps"
