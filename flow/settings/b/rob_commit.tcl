# ============================================================================
# rob_commit.tcl: revision B settings of the commit partition
# ============================================================================

# Port budgets behind the tree
# The router read the head-row and read-row outputs about 25 ps below
# sign-off (record 09). The stages behind the tree restate the budgets as
# sign-off reads them.
set budgets_as_signoff  1

# Half-drive cells
# Revision B's synthesis builds the word parity trees and the slot selects
# from these xp5 cells, which the platform bars to ease routing. Repair
# chooses among the same cells, so that it may keep a size that synthesis
# chose where it swaps threshold voltage or resizes.
set repair_free_cells {
  XOR2xp5_ASAP7_75t_*    XNOR2xp5_ASAP7_75t_*   NAND2xp5_ASAP7_75t_*
  AOI21xp5_ASAP7_75t_*   AOI211xp5_ASAP7_75t_*  AOI22xp5_ASAP7_75t_*
  AOI221xp5_ASAP7_75t_*  AOI322xp5_ASAP7_75t_*  OAI21xp5_ASAP7_75t_*
  OAI211xp5_ASAP7_75t_*  OAI22xp5_ASAP7_75t_*   OAI221xp5_ASAP7_75t_*
  O2A1O1Ixp5_ASAP7_75t_* MAJIxp5_ASAP7_75t_*    HAxp5_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Group names and places in um, four of the seven over the stop and spare
# stage above y = 60
set spare_groups {
  c1  7.0 10.0    c2 21.0 34.0    c3  7.0 52.0
  c4 21.0 64.0    c5  7.0 76.0    c6 21.0 88.0
  c7 10.0 96.0
}
set spare_clocks {}

# Two flops a group, so that a change adding a bit to each of the eight
# slots of the spare stage finds its flops
set spare_group_flops 2
