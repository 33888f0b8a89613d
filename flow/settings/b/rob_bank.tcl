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
