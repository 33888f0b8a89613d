# ============================================================================
# synth_revb.tcl: revision B's synthesis settings of the partitions
# ============================================================================

# Half-drive cells
# The platform bars every xp cell to ease routing, and with them the half-
# drive XOR (0.131 um2 against 0.160 for XOR2x2) and every AOI and OAI gate
# that has no x1 size. Revision B's bank then built its 1,040 parity XORs
# from XOR2x2 and its twelve-port select from 3,003 AO332x1 and 1,083
# AO222x2 (cell_usage.txt), and missed its utilization. With the half-drive
# logic cells below it synthesizes 223 um2 smaller and rob_commit 120 um2.
# Weaker cells stay barred: INVxp33, INVxp67, NAND2xp33, AOI21xp33 and the
# like have the area of a stronger cell of their function, and the xp33
# gates, which would have saved more, drove fanouts of nine and ten at up to
# 280 ps slew on rob_commit's map update. The router's repair frees the same cells in
# revision B's settings.
unset_dont_use {
  XOR2xp5_ASAP7_75t_*    XNOR2xp5_ASAP7_75t_*   NAND2xp5_ASAP7_75t_*
  AOI21xp5_ASAP7_75t_*   AOI211xp5_ASAP7_75t_*  AOI22xp5_ASAP7_75t_*
  AOI221xp5_ASAP7_75t_*  AOI322xp5_ASAP7_75t_*  OAI21xp5_ASAP7_75t_*
  OAI211xp5_ASAP7_75t_*  OAI22xp5_ASAP7_75t_*   OAI221xp5_ASAP7_75t_*
  O2A1O1Ixp5_ASAP7_75t_* MAJIxp5_ASAP7_75t_*    HAxp5_ASAP7_75t_*
}

# Effort
# With half-drive cells alone rob_commit comes to 1,357.7 um2, 54.2% at the
# floorplan. High effort gives 1,329.3 um2 (53.2%). Its estimate of the
# layout still ends on the register-to-port paths of read_row and head_row
# (-10.7 ps against -12.1 ps), and the counter's retired_count[31], at
# -29.1 ps without wires, has +32.1 ps in that estimate. The bank meets its
# target at medium effort, where it keeps 20 ps more slack without wires.
if {$level eq "rob_commit"} {
  set synthesize_options {-effort high}
}
