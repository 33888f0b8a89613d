# ============================================================================
# rob_bank.tcl: revision B settings of the bank partition
# ============================================================================

# Port budgets behind the tree
# The feedthrough from head_row to head_triple counts from one reference
# register at both ends, and the router read it about 36 ps below sign-off
# (record 09), -25 ps at global route in revision B's first build. The
# stages behind the tree restate the budgets as sign-off reads them.
set budgets_as_signoff  1

# Half-drive cells
# Revision B's synthesis builds the parity XORs and the twelve-port select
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

# Group names and places in um, the status parity's columns between x = 20
# and 60 taking four of the nine
set spare_groups {
  b1  8.0  6.0    b2  8.0 38.0    b3 22.0 22.0
  b4 34.0 10.0    b5 42.0 34.0    b6 52.0 18.0
  b7 60.0  6.0    b8 68.0 38.0    b9 74.0 22.0
}
set spare_clocks {}
