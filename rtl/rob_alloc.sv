// ============================================================================
// rob_alloc.sv: dispatch registers, allocation tail and bank rotation
// ============================================================================

module rob_alloc
  import rob_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // Dispatch pins
  input  logic [WIDTH-1:0]              disp_valid,
  input  logic [WIDTH*PAYLOAD_W-1:0]    disp_payload,
  output logic                          disp_ready,
  output logic [WIDTH*INDEX_W-1:0]      disp_index,

  // Flush walk
  input  logic                          walk_next,
  input  logic                          walk_last,
  input  logic                          walk_active,

  // Banks, in bank order
  output logic [NUM_BANKS-1:0]          alloc_valid,
  output logic [NUM_BANKS*ROW_W-1:0]    alloc_row,
  output logic [NUM_BANKS*WORD_W-1:0]   alloc_word,

  // Pointers
  input  logic [PTR_W-1:0]              head,
  output logic [PTR_W-1:0]              commit_tail,

  // Status register fields
  output logic [PTR_W-1:0]              status_occupancy,
  output logic                          status_empty,
  output logic                          status_full,
  output logic                          status_walk
);

  localparam int                 BANK_W     = 3;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(WINDOW_DEPTH - 1);
  localparam logic [ROW_W-1:0]   LAST_ROW   = ROW_W'(ENTRIES_PER_BANK - 1);

  logic                                 ready_q;
  logic                                 transfer;
  logic [WIDTH-1:0][INDEX_W-1:0]        slot_index;
  logic [WIDTH-1:0][INDEX_W-1:0]        slot_index_next;
  logic [2*WIDTH-1:0][INDEX_W-1:0]      candidate;
  logic [WIDTH:0]                       size_select;
  logic [WIDTH:0]                       wraps;
  logic [WIDTH-1:0]                     at_last;
  logic                                 tail_lap;
  logic                                 lap_flip;
  logic [PTR_W-1:0]                     index_gap;
  logic [PTR_W-1:0]                     occupancy;
  logic [WIDTH:0]                       fits;
  logic                                 room;
  logic                                 ready_next;
  logic                                 group_clk;
  logic [WIDTH-1:0]                     group_valid;
  logic [WIDTH-1:0][PAYLOAD_W-1:0]      group_payload;
  logic [INDEX_W-1:0]                   group_base;
  logic [BANK_W-1:0]                    base_bank;
  logic [ROW_W-1:0]                     base_row;
  logic [ROW_W-1:0]                     wrapped_row;
  logic [WIDTH-1:0][PAYLOAD_W:0]        rotate_in;
  logic [WIDTH-1:0][PAYLOAD_W:0]        rotate_one;
  logic [WIDTH-1:0][PAYLOAD_W:0]        rotate_two;
  logic [WIDTH-1:0][PAYLOAD_W:0]        rotate_out;

  // Ready and index pins
  assign transfer   = disp_ready & disp_valid[0];
  assign disp_ready = ready_q & reset_n;
  assign disp_index = slot_index;

  // Group size, one-hot over 0 to 8
  always_comb begin
    size_select[0] = ~transfer;
    for (int m = 1; m < WIDTH; m++) begin
      size_select[m] = transfer & disp_valid[m-1] & ~disp_valid[m];
    end
    size_select[WIDTH] = transfer & disp_valid[WIDTH-1];
  end

  // Indices one row on, same bank
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      candidate[k]         = slot_index[k];
      candidate[k + WIDTH] = slot_index[k];
      if (slot_index[k][INDEX_W-1:BANK_W] == LAST_ROW) begin
        candidate[k + WIDTH][INDEX_W-1:BANK_W] = '0;
      end else begin
        candidate[k + WIDTH][INDEX_W-1:BANK_W] = slot_index[k][INDEX_W-1:BANK_W] + 1'b1;
      end
    end
  end

  // Slot indices after the transfer
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      slot_index_next[k] = '0;
      for (int m = 0; m <= WIDTH; m++) begin
        slot_index_next[k] = slot_index_next[k] | ({INDEX_W{size_select[m]}} & candidate[k + m]);
      end
    end
  end

  // Lap bit flips when the group covers the last index
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      at_last[k] = slot_index[k] == LAST_INDEX;
    end
    for (int m = 0; m <= WIDTH; m++) begin
      wraps[m] = |(at_last & WIDTH'((1 << m) - 1));
    end
    lap_flip = |(size_select & wraps);
  end

  // Occupancy from the allocation tail and the head
  assign index_gap = {1'b0, slot_index[0]} - {1'b0, head[INDEX_W-1:0]};
  assign occupancy = (tail_lap == head[INDEX_W]) ? index_gap : index_gap + PTR_W'(WINDOW_DEPTH);

  // Room for eight after a group of each size
  always_comb begin
    for (int m = 0; m <= WIDTH; m++) begin
      fits[m] = occupancy <= PTR_W'(WINDOW_DEPTH - WIDTH - m);
    end
    room = |(size_select & fits);
  end

  // The head moves to the tail at the end of the last walk cycle, so the
  // buffer is empty in the next cycle although the head input is still old.
  assign ready_next = ~walk_next & (walk_last | room);

  // Tail and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q  <= 1'b1;
      tail_lap <= 1'b0;
      for (int k = 0; k < WIDTH; k++) begin
        slot_index[k] <= INDEX_W'(k);
      end
    end else begin
      ready_q    <= ready_next;
      tail_lap   <= tail_lap ^ lap_flip;
      slot_index <= slot_index_next;
    end
  end

  // Tail to the commit partition, one cycle behind allocation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_tail <= '0;
    end else begin
      commit_tail <= {tail_lap, slot_index[0]};
    end
  end

  // Status register fields
  // The walk bit is registered with the occupancy, so that every field of
  // one STATUS read comes from the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_occupancy <= '0;
      status_empty     <= 1'b1;
      status_full      <= 1'b0;
      status_walk      <= 1'b0;
    end else begin
      status_occupancy <= occupancy;
      status_empty     <= occupancy == '0;
      status_full      <= ~fits[0];
      status_walk      <= walk_active;
    end
  end

  // Dispatch registers
  rob_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_payload <= disp_payload;
    group_base    <= slot_index[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= disp_valid & {WIDTH{transfer}};
    end
  end

  // Rows in bank order
  assign base_bank   = group_base[BANK_W-1:0];
  assign base_row    = group_base[INDEX_W-1:BANK_W];
  assign wrapped_row = (base_row == LAST_ROW) ? '0 : base_row + 1'b1;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_row[b*ROW_W +: ROW_W] = (BANK_W'(b) >= base_bank) ? base_row : wrapped_row;
    end
  end

  // Rotation into bank order by tail mod 8
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      rotate_in[k] = {group_valid[k], group_payload[k]};
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      rotate_one[b] = base_bank[0] ? rotate_in[(b + NUM_BANKS - 1) % NUM_BANKS]  : rotate_in[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      rotate_two[b] = base_bank[1] ? rotate_one[(b + NUM_BANKS - 2) % NUM_BANKS] : rotate_one[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      rotate_out[b] = base_bank[2] ? rotate_two[(b + NUM_BANKS - 4) % NUM_BANKS] : rotate_two[b];
    end
  end

  // Bank words, spare bits zero
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_valid[b]                 = rotate_out[b][PAYLOAD_W];
      alloc_word[b*WORD_W +: WORD_W] = {{(WORD_W - F_SPARE_LSB){1'b0}}, rotate_out[b][F_SPARE_LSB-1:0]};
    end
  end

endmodule
