# ============================================================================
# rob_commit.toml: revision B of the commit partition
# ============================================================================

include = "signoff/rob_commit.limits.toml"
name    = "rob_commit-b"
design  = "build/b/designs/rob_commit.json"

[files]
synth = "build/b/synth/rob_commit/netlist.v"
def   = "build/b/pnr/rob_commit/5_final.def"
gds   = "build/b/pnr/rob_commit/5_final.gds"

# ----------------------------------------------------------------------------
# Frozen interface
# ----------------------------------------------------------------------------

# Revision B is placed again inside revision A's outline, pins, macro
# places and grid, which the floorplan takes from revision A's final layout.
[frozen]
start  = "build/pnr/rob_commit/5_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the integrators' abstract of revision A stays valid for revision B"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rob_commit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_commit.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The partition is tested through the top's bench, which builds the bank
# partitions' SRAMs too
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
names  = ["scan_mode"]
reason = "the partition has no test-mode logic"

# ----------------------------------------------------------------------------
# Port budgets of the partition (spec.rst section 7)
# ----------------------------------------------------------------------------

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "head_triple"
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = "head_parity_err"
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = "read_word"
modes = ["func"]
input_ns = [0.0, 0.488]

[[timing.port]]
name = "read_cause"
modes = ["func"]
input_ns = [0.0, 0.488]

[[timing.port]]
name = "tail"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "head_row"
modes = ["func"]
output_ns = [0.0, 0.978]

[[timing.port]]
name = "read_row"
modes = ["func"]
output_ns = [0.0, 0.978]

[[timing.port]]
name = "head"
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "fl_*"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "flush_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "retired_count"
modes = ["func"]
output_ns = [0.0, 0.600]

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

# The runs with status upsets, which need the injectors that rob_upset.sv
# binds into the status flops. The bank partitions keep their hierarchy at
# this level, so every run has its injectors. The word upset runs are runs
# of the level's own bench (the design's last run), since the memory model
# serves word upsets itself.
[[extra_bench]]
top       = "fumarole_rob_tb"
files     = [
  "build/b/src/rtl/rob_sram_64x64.sv",
  "build/b/src/rtl/rob_bank_status.sv",
  "build/b/src/rtl/rob_bank.sv",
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
  "+test=upset_status",
  "+test=upset_mixed",
  "+test=upset_rate",
  "+test=upset_walk",
  "+test=upset_capture",
  "+test=upset_random",
]
timescale = "1ns/1ps"
