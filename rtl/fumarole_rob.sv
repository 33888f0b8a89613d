// ============================================================================
// fumarole_rob.sv: reorder buffer and retire slice, top level
// ============================================================================

module fumarole_rob
  import rob_pkg::*;
(
  // Clocks and resets
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          rst_n,
  input  logic                          aresetn,

  // Test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // Dispatch
  input  logic [WIDTH-1:0]              disp_valid,
  input  logic [WIDTH*PAYLOAD_W-1:0]    disp_payload,
  output logic                          disp_ready,
  output logic [WIDTH*INDEX_W-1:0]      disp_index,

  // Writeback
  input  logic [WB_PORTS-1:0]           wb_valid,
  input  logic [WB_PORTS*INDEX_W-1:0]   wb_index,
  input  logic [WB_PORTS*STATUS_W-1:0]  wb_status,

  // Retire
  output logic [WIDTH-1:0]              ret_valid,
  output logic                          ret_restore,
  output logic [WIDTH*INDEX_W-1:0]      ret_index,
  output logic [WIDTH*ARCH_W-1:0]       ret_arch_dest,
  output logic [WIDTH-1:0]              ret_dest_valid,
  output logic [WIDTH*PREG_W-1:0]       ret_new_preg,
  output logic [WIDTH-1:0]              ret_store,
  output logic [WIDTH*CLASS_W-1:0]      ret_class,

  // Free list
  output logic [WIDTH-1:0]              fl_valid,
  output logic [WIDTH*PREG_W-1:0]       fl_preg,

  // Flush and redirect
  output logic                          redir_valid,
  output logic [CAUSE_W-1:0]            redir_cause,
  output logic [INDEX_W-1:0]            redir_index,
  output logic [PC_W-1:0]               redir_pc_offset,

  // AXI4-Lite
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp
);

  logic                                 core_reset_n;
  logic                                 axi_reset_n;

  // Allocation to banks
  logic [NUM_BANKS-1:0]                 alloc_valid;
  logic [NUM_BANKS*ROW_W-1:0]           alloc_row;
  logic [NUM_BANKS*WORD_W-1:0]          alloc_word;

  // Writeback broadcast
  logic [NUM_PARTITIONS*WB_PORTS-1:0]   part_valid;
  logic [WB_PORTS-1:0]                  part_bank;
  logic [WB_PORTS*ROW_W-1:0]            part_row;
  logic [WB_PORTS*STATUS_W-1:0]         part_status;

  // Commit groups
  logic [NUM_BANKS*ROW_W-1:0]           head_row;
  logic [NUM_BANKS*TRIPLE_W-1:0]        head_triple;
  logic [NUM_BANKS-1:0]                 head_parity_err;
  logic [NUM_BANKS*ROW_W-1:0]           read_row;
  logic [NUM_BANKS*WORD_W-1:0]          read_word;
  logic [NUM_BANKS*CAUSE_W-1:0]         read_cause;
  logic [PTR_W-1:0]                     commit_tail;
  logic [PTR_W-1:0]                     head;
  logic [WIDTH-1:0]                     commit_ret_valid;
  logic                                 commit_ret_restore;
  logic [WIDTH-1:0]                     commit_fl_valid;
  logic [31:0]                          retired_count;

  // Flush group
  logic                                 flush_valid;
  logic                                 flush_fault;
  logic [CAUSE_W-1:0]                   flush_cause;
  logic [INDEX_W-1:0]                   flush_index;
  logic [PC_W-1:0]                      flush_pc_offset;
  logic                                 fault_event;
  logic                                 walk_active;
  logic                                 walk_next;
  logic                                 walk_last;

  // Register fields
  logic [PTR_W-1:0]                     status_occupancy;
  logic                                 status_empty;
  logic                                 status_full;
  logic                                 status_walk;
  logic                                 capture_enable;
  logic                                 clear_toggle;
  logic                                 fault_valid;
  logic                                 fault_overflow;
  logic [CAUSE_W-1:0]                   fault_cause;
  logic [INDEX_W-1:0]                   fault_index;
  logic [PC_W-1:0]                      fault_pc_offset;

  // Top chains are stitched after placement
  logic [TOP_CHAINS-1:0]                unused_top_scan_in;

  // Reset synchronizers
  rob_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_reset_n)
  );

  rob_reset_sync u_axi_reset (
    .clk          (aclk),
    .reset_n      (aresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (axi_reset_n)
  );

  // Allocation
  rob_alloc u_alloc (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_payload     (disp_payload),
    .disp_ready       (disp_ready),
    .disp_index       (disp_index),
    .walk_next        (walk_next),
    .walk_last        (walk_last),
    .walk_active      (walk_active),
    .alloc_valid      (alloc_valid),
    .alloc_row        (alloc_row),
    .alloc_word       (alloc_word),
    .head             (head),
    .commit_tail      (commit_tail),
    .status_occupancy (status_occupancy),
    .status_empty     (status_empty),
    .status_full      (status_full),
    .status_walk      (status_walk)
  );

  // Writeback stage
  rob_writeback_stage u_writeback (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .wb_valid    (wb_valid),
    .wb_index    (wb_index),
    .wb_status   (wb_status),
    .part_valid  (part_valid),
    .part_bank   (part_bank),
    .part_row    (part_row),
    .part_status (part_status)
  );

  // Bank partitions
  rob_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .alloc_valid     (alloc_valid[0*BANKS_PER_PART +: BANKS_PER_PART]),
    .alloc_row       (alloc_row[0*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .alloc_word      (alloc_word[0*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .wb_valid        (part_valid[0*WB_PORTS +: WB_PORTS]),
    .wb_bank         (part_bank),
    .wb_row          (part_row),
    .wb_status       (part_status),
    .head_row        (head_row[0*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .head_triple     (head_triple[0*BANKS_PER_PART*TRIPLE_W +: BANKS_PER_PART*TRIPLE_W]),
    .head_parity_err (head_parity_err[0*BANKS_PER_PART +: BANKS_PER_PART]),
    .read_row        (read_row[0*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .read_word       (read_word[0*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .read_cause      (read_cause[0*BANKS_PER_PART*CAUSE_W +: BANKS_PER_PART*CAUSE_W])
  );

  rob_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .alloc_valid     (alloc_valid[1*BANKS_PER_PART +: BANKS_PER_PART]),
    .alloc_row       (alloc_row[1*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .alloc_word      (alloc_word[1*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .wb_valid        (part_valid[1*WB_PORTS +: WB_PORTS]),
    .wb_bank         (part_bank),
    .wb_row          (part_row),
    .wb_status       (part_status),
    .head_row        (head_row[1*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .head_triple     (head_triple[1*BANKS_PER_PART*TRIPLE_W +: BANKS_PER_PART*TRIPLE_W]),
    .head_parity_err (head_parity_err[1*BANKS_PER_PART +: BANKS_PER_PART]),
    .read_row        (read_row[1*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .read_word       (read_word[1*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .read_cause      (read_cause[1*BANKS_PER_PART*CAUSE_W +: BANKS_PER_PART*CAUSE_W])
  );

  rob_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .alloc_valid     (alloc_valid[2*BANKS_PER_PART +: BANKS_PER_PART]),
    .alloc_row       (alloc_row[2*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .alloc_word      (alloc_word[2*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .wb_valid        (part_valid[2*WB_PORTS +: WB_PORTS]),
    .wb_bank         (part_bank),
    .wb_row          (part_row),
    .wb_status       (part_status),
    .head_row        (head_row[2*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .head_triple     (head_triple[2*BANKS_PER_PART*TRIPLE_W +: BANKS_PER_PART*TRIPLE_W]),
    .head_parity_err (head_parity_err[2*BANKS_PER_PART +: BANKS_PER_PART]),
    .read_row        (read_row[2*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .read_word       (read_word[2*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .read_cause      (read_cause[2*BANKS_PER_PART*CAUSE_W +: BANKS_PER_PART*CAUSE_W])
  );

  rob_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .alloc_valid     (alloc_valid[3*BANKS_PER_PART +: BANKS_PER_PART]),
    .alloc_row       (alloc_row[3*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .alloc_word      (alloc_word[3*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .wb_valid        (part_valid[3*WB_PORTS +: WB_PORTS]),
    .wb_bank         (part_bank),
    .wb_row          (part_row),
    .wb_status       (part_status),
    .head_row        (head_row[3*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .head_triple     (head_triple[3*BANKS_PER_PART*TRIPLE_W +: BANKS_PER_PART*TRIPLE_W]),
    .head_parity_err (head_parity_err[3*BANKS_PER_PART +: BANKS_PER_PART]),
    .read_row        (read_row[3*BANKS_PER_PART*ROW_W +: BANKS_PER_PART*ROW_W]),
    .read_word       (read_word[3*BANKS_PER_PART*WORD_W +: BANKS_PER_PART*WORD_W]),
    .read_cause      (read_cause[3*BANKS_PER_PART*CAUSE_W +: BANKS_PER_PART*CAUSE_W])
  );

  // Commit partition
  rob_commit u_commit (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[NUM_PARTITIONS*BANK_CHAINS +: COMMIT_CHAINS]),
    .scan_out        (scan_out[NUM_PARTITIONS*BANK_CHAINS +: COMMIT_CHAINS]),
    .head_row        (head_row),
    .head_triple     (head_triple),
    .head_parity_err (head_parity_err),
    .read_row        (read_row),
    .read_word       (read_word),
    .read_cause      (read_cause),
    .tail            (commit_tail),
    .head            (head),
    .ret_valid       (commit_ret_valid),
    .ret_restore     (commit_ret_restore),
    .ret_index       (ret_index),
    .ret_arch_dest   (ret_arch_dest),
    .ret_dest_valid  (ret_dest_valid),
    .ret_new_preg    (ret_new_preg),
    .ret_store       (ret_store),
    .ret_class       (ret_class),
    .fl_valid        (commit_fl_valid),
    .fl_preg         (fl_preg),
    .flush_valid     (flush_valid),
    .flush_fault     (flush_fault),
    .flush_cause     (flush_cause),
    .flush_index     (flush_index),
    .flush_pc_offset (flush_pc_offset),
    .retired_count   (retired_count)
  );

  // Retire valids off from the cycle the reset pin falls
  assign ret_valid   = commit_ret_valid & {WIDTH{core_reset_n}};
  assign ret_restore = commit_ret_restore & core_reset_n;
  assign fl_valid    = commit_fl_valid & {WIDTH{core_reset_n}};

  // Redirect
  rob_redirect u_redirect (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .flush_valid     (flush_valid),
    .flush_fault     (flush_fault),
    .flush_cause     (flush_cause),
    .flush_index     (flush_index),
    .flush_pc_offset (flush_pc_offset),
    .redir_valid     (redir_valid),
    .redir_cause     (redir_cause),
    .redir_index     (redir_index),
    .redir_pc_offset (redir_pc_offset),
    .fault_event     (fault_event),
    .walk_active     (walk_active),
    .walk_next       (walk_next),
    .walk_last       (walk_last)
  );

  // Fault capture
  rob_fault_capture u_fault_capture (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .capture_enable  (capture_enable),
    .clear_toggle    (clear_toggle),
    .fault_event     (fault_event),
    .event_cause     (redir_cause),
    .event_index     (redir_index),
    .event_pc_offset (redir_pc_offset),
    .fault_valid     (fault_valid),
    .fault_overflow  (fault_overflow),
    .fault_cause     (fault_cause),
    .fault_index     (fault_index),
    .fault_pc_offset (fault_pc_offset)
  );

  // AXI4-Lite slave
  rob_axi_slave u_axi_slave (
    .aclk             (aclk),
    .reset_n          (axi_reset_n),
    .core_reset_n     (core_reset_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .capture_enable   (capture_enable),
    .clear_toggle     (clear_toggle),
    .status_occupancy (status_occupancy),
    .status_empty     (status_empty),
    .status_full      (status_full),
    .status_walk      (status_walk),
    .fault_valid      (fault_valid),
    .fault_overflow   (fault_overflow),
    .fault_cause      (fault_cause),
    .fault_index      (fault_index),
    .fault_pc_offset  (fault_pc_offset),
    .retired_count    (retired_count)
  );

  // Top chains
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;
  assign unused_top_scan_in                   = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];

endmodule
