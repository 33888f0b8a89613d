// ============================================================================
// rob_pkg.sv: reorder buffer sizes, entry format and codes
// ============================================================================

package rob_pkg;

  // Window sizing
`ifdef ROB_ENTRIES_PER_BANK
  localparam int ENTRIES_PER_BANK = `ROB_ENTRIES_PER_BANK;
`else
  localparam int ENTRIES_PER_BANK = 64;
`endif
  localparam int NUM_BANKS        = 8;
  localparam int NUM_PARTITIONS   = 4;
  localparam int BANKS_PER_PART   = 2;
  localparam int WINDOW_DEPTH     = NUM_BANKS * ENTRIES_PER_BANK;

  // Widths
  localparam int INDEX_W          = 9;
  localparam int ROW_W            = 6;
  localparam int PTR_W            = INDEX_W + 1;
  localparam int WIDTH            = 8;
  localparam int WB_PORTS         = 12;
  localparam int WORD_W           = 64;
  localparam int PAYLOAD_W        = 62;
  localparam int STATUS_W         = 8;
  localparam int TRIPLE_W         = 3;
  localparam int PREG_W           = 10;
  localparam int ARCH_W           = 6;
  localparam int ARCH_REGS        = 64;
  localparam int CLASS_W          = 4;
  localparam int PC_W             = 29;
  localparam int CAUSE_W          = 6;

  // Scan chains per level
  localparam int BANK_CHAINS      = 4;
  localparam int COMMIT_CHAINS    = 5;
  localparam int TOP_CLK_CHAINS   = 6;
  localparam int TOP_ACLK_CHAINS  = 2;
  localparam int TOP_CHAINS       = TOP_CLK_CHAINS + TOP_ACLK_CHAINS;
  localparam int SCAN_CHAINS      = NUM_PARTITIONS * BANK_CHAINS + COMMIT_CHAINS + TOP_CHAINS;

  // Entry word fields
  localparam int F_ARCH_DEST_LSB  = 0;
  localparam int F_DEST_VALID     = 6;
  localparam int F_NEW_PREG_LSB   = 7;
  localparam int F_PREV_PREG_LSB  = 17;
  localparam int F_CLASS_LSB      = 27;
  localparam int F_SERIALIZING    = 31;
  localparam int F_STORE          = 32;
  localparam int F_PC_LSB         = 33;
  localparam int F_SPARE_LSB      = 62;

  // Status byte fields
  localparam int S_COMPLETE       = 0;
  localparam int S_FAULT          = 1;
  localparam int S_CAUSE_LSB      = 2;

  // Loop triple fields
  localparam int T_RETIRABLE      = 0;
  localparam int T_REDIRECT       = 1;
  localparam int T_SERIALIZING    = 2;

  // Cause codes
  localparam logic [CAUSE_W-1:0] CAUSE_NONE          = 6'h00;
  localparam logic [CAUSE_W-1:0] CAUSE_MISPREDICT    = 6'h01;
  localparam logic [CAUSE_W-1:0] CAUSE_REPLAY        = 6'h20;
  localparam logic [CAUSE_W-1:0] CAUSE_WORD_PARITY   = 6'h30;
  localparam logic [CAUSE_W-1:0] CAUSE_STATUS_PARITY = 6'h31;

  // Flush and map walk
  localparam int WALK_CYCLES      = ARCH_REGS / WIDTH;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_SCRATCH      = 12'h00C;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h010;
  localparam logic [11:0] REG_FAULT_INFO   = 12'h014;
  localparam logic [11:0] REG_FAULT_PC     = 12'h018;
  localparam logic [11:0] REG_RETIRED      = 12'h01C;
  localparam logic [11:0] REG_MC_STATUS    = 12'h020;
  localparam logic [11:0] REG_MC_INFO      = 12'h024;
  localparam logic [11:0] REG_MC_PC        = 12'h028;
  localparam logic [11:0] REG_MC_COUNT     = 12'h02C;
  localparam logic [15:0] ID_PREFIX        = 16'h524F;
  localparam logic [7:0]  REVISION         = 8'h0A;

endpackage
