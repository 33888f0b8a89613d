# ============================================================================
# fumarole_rob.toml: revision B of the top
# ============================================================================

include = "signoff/fumarole_rob.limits.toml"
name    = "fumarole_rob-b"
design  = "build/b/designs/fumarole_rob.json"

# aclk is divided from clk by the core's clock unit, so every aclk edge is a clk edge
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/b/synth/fumarole_rob/netlist.v"
def   = "build/b/pnr/fumarole_rob/5_final.def"
gds   = "build/b/pnr/fumarole_rob/5_final.gds"

# ----------------------------------------------------------------------------
# Frozen interface
# ----------------------------------------------------------------------------

# Revision B keeps revision A's outline, pins and the places of the five
# partition instances; the top's own cells are placed again.
[frozen]
start  = "build/pnr/fumarole_rob/5_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*", "aclk_*", "aresetn_*", "axi_*", "clkbuf_*", "disp_*", "fl_*", "hold*", "load_*", "max_*",
          "rebuffer*", "remap*", "ret_*", "scan_*", "wb_*", "u_alloc*", "u_axi*", "u_core*", "u_fault*",
          "u_redirect*", "u_writeback*", "u_bank0_*", "u_bank1_*", "u_bank2_*", "u_bank3_*"]
reason = "the integrators' abstract of revision A stays valid for revision B, and the partitions keep their places; the top's own cells (synthesized, port, clock, hold and repair buffers and fill), whose names all lie outside the five partition instances u_bank0 to u_bank3 and u_commit, are placed again around them"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fumarole_rob.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fumarole_rob.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------------

# Each partition enters as the abstract, GDS and per-corner timing views of
# its routed layout
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "rob_bank"
lef  = "build/b/pnr/rob_bank/rob_bank.lef"
gds  = "build/b/pnr/rob_bank/5_final.gds"
report = "build/signoff/rob_bank-b/report.json"
lib  = { slow = "build/b/pnr/rob_bank/rob_bank_slow.lib", typical = "build/b/pnr/rob_bank/rob_bank_typical.lib", fast = "build/b/pnr/rob_bank/rob_bank_fast.lib" }

[[macro]]
name = "rob_commit"
lef  = "build/b/pnr/rob_commit/rob_commit.lef"
gds  = "build/b/pnr/rob_commit/5_final.gds"
report = "build/signoff/rob_commit-b/report.json"
lib  = { slow = "build/b/pnr/rob_commit/rob_commit_slow.lib", typical = "build/b/pnr/rob_commit/rob_commit_typical.lib", fast = "build/b/pnr/rob_commit/rob_commit_fast.lib" }

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/b/fumarole_rob/fumarole_rob.lef"
built     = "build/b/handoff/fumarole_rob/fumarole_rob.lef"

[[rebuilt]]
committed = "views/b/fumarole_rob/fumarole_rob_*.lib"
built     = "build/b/handoff/fumarole_rob/fumarole_rob_*.lib"

[[rebuilt]]
committed = "views/b/*/pin_order.csv"
built     = "build/b/handoff/*/pin_order.csv"

# ----------------------------------------------------------------------------
# Test insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset clears its domain's two-flop synchronizer asynchronously and is released through it"

# ----------------------------------------------------------------------------
# Port budgets of test ports (the other ports' budgets are locked)
# ----------------------------------------------------------------------------

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Power (spec.rst section 9)
# ----------------------------------------------------------------------------

# Supply enters at assumed bumps, 50 um apart on each rail, with the VDD
# and VSS columns alternating every 25 um. Each 16 um pad is fed at the two
# crossings of its M9 strap with M8 straps of its rail under the pad. VDD
# pads are centred at x = 9.594 + 50k um (k = 0 to 5) and y = 24.81, 74.81
# and 124.81 um, VSS pads 25 um east of them and 5 um higher. The table
# below is generated by scripts/bump_points.py from the top's final DEF.
[power]
sources.VDD = [
  ["M9",   9.594,  19.810], ["M9",   9.594,  29.810], ["M9",   9.594,  69.810],
  ["M9",   9.594,  79.810], ["M9",   9.594, 119.810], ["M9",   9.594, 129.810],
  ["M9",  59.594,  19.810], ["M9",  59.594,  29.810], ["M9",  59.594,  69.810],
  ["M9",  59.594,  79.810], ["M9",  59.594, 119.810], ["M9",  59.594, 129.810],
  ["M9", 109.594,  19.810], ["M9", 109.594,  29.810], ["M9", 109.594,  69.810],
  ["M9", 109.594,  79.810], ["M9", 109.594, 119.810], ["M9", 109.594, 129.810],
  ["M9", 159.594,  19.810], ["M9", 159.594,  29.810], ["M9", 159.594,  69.810],
  ["M9", 159.594,  79.810], ["M9", 159.594, 119.810], ["M9", 159.594, 129.810],
  ["M9", 209.594,  19.810], ["M9", 209.594,  29.810], ["M9", 209.594,  69.810],
  ["M9", 209.594,  79.810], ["M9", 209.594, 119.810], ["M9", 209.594, 129.810],
  ["M9", 259.594,  19.810], ["M9", 259.594,  29.810], ["M9", 259.594,  69.810],
  ["M9", 259.594,  79.810], ["M9", 259.594, 119.810], ["M9", 259.594, 129.810],
]
sources.VSS = [
  ["M9",  34.594,  24.810], ["M9",  34.594,  34.810], ["M9",  34.594,  74.810],
  ["M9",  34.594,  84.810], ["M9",  34.594, 124.810], ["M9",  34.594, 134.810],
  ["M9",  84.594,  24.810], ["M9",  84.594,  34.810], ["M9",  84.594,  74.810],
  ["M9",  84.594,  84.810], ["M9",  84.594, 124.810], ["M9",  84.594, 134.810],
  ["M9", 134.594,  24.810], ["M9", 134.594,  34.810], ["M9", 134.594,  74.810],
  ["M9", 134.594,  84.810], ["M9", 134.594, 124.810], ["M9", 134.594, 134.810],
  ["M9", 184.594,  24.810], ["M9", 184.594,  34.810], ["M9", 184.594,  74.810],
  ["M9", 184.594,  84.810], ["M9", 184.594, 124.810], ["M9", 184.594, 134.810],
  ["M9", 234.594,  24.810], ["M9", 234.594,  34.810], ["M9", 234.594,  74.810],
  ["M9", 234.594,  84.810], ["M9", 234.594, 124.810], ["M9", 234.594, 134.810],
  ["M9", 284.594,  24.810], ["M9", 284.594,  34.810], ["M9", 284.594,  74.810],
  ["M9", 284.594,  84.810], ["M9", 284.594, 124.810], ["M9", 284.594, 134.810],
]

# ----------------------------------------------------------------------------
# Upset runs
# ----------------------------------------------------------------------------

# The word upset runs are runs of the level's own bench (the
# design's last run), since the memory model serves word upsets itself. The
# top has no status upset runs: the mutants check flattens the top, and if
# it takes the partitions' RTL with it, no rob_bank_status is left for the
# status injectors that the upset bench binds.
