# ============================================================================
# edits.tcl: revision B1's metal change of revision B's top
# ============================================================================

# The nets named here are those of revision B's final top (release 1.2).
# In it the D input of u_machine_check.check_valid is
# OA21(valid _05071_, event _05069_, reset net7926), and the read select
# terms for 0x020 are _04818_ (address bits 11:8 and 3:0 not zero) and
# _04815_ (bits 7:4 not 2). _04846_ is read_value[1] ahead of the
# axi_rdata[1] register's load mux.

# Sticky overflow, on a spare flop of clk beside the machine check
use_spare overflow_set      NAND2 {A _05069_ B _05071_ Y new:overflow_set_n}
use_spare overflow          SDFH  {D new:overflow_next QN new:overflow_n clock clk}
use_spare overflow_hold     NAND2 {A new:overflow_n B new:overflow_set_n Y new:overflow_hold}
use_spare overflow_reset    AND2  {A new:overflow_hold B net7926 Y new:overflow_next}

# MC_STATUS[1] in the AXI read select
use_spare status_select     OR2   {A _04818_ B _04815_ Y new:mc_status_select_n}
use_spare overflow_read     NOR2  {A new:mc_status_select_n B new:overflow_n Y new:overflow_read}
use_spare read_value        OR2   {A _04846_ B new:overflow_read Y new:read_value_1}
move_loads _04846_ new:read_value_1

# Metal revision 1
flip_revision 4
