# ============================================================================
# rob_bank.tcl: revision B settings of the bank partition
# ============================================================================

# Routing stage
# The flow reads an output delay that counts from a reference register as a
# capture clock, early and with pessimism removal, where sign-off takes the
# register's late arrival. On the feedthrough from head_row to head_triple
# the flow is therefore about 36 ps below sign-off (62.8 ps against 26.4 ps
# on revision A's layout), and revision B's status parity gate on that path
# reads -25 ps at global route. Detailed routing starts within 40 ps here.
set route_setup_limit   40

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
