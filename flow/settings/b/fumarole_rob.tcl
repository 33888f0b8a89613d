# ============================================================================
# fumarole_rob.tcl: revision B settings of the top
# ============================================================================

# Clock tree
# Revision B's own clk registers at the top arrive about 25 ps after the
# mean over the whole hierarchy at SS, where the partitions' 6,900 flops
# set the mean. aclk is aimed that much ahead of the top's own clk
# registers, so that it meets the hierarchy's mean as in revision A.
set clock_delay_lead    25
