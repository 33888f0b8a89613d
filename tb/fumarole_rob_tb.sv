// ============================================================================
// fumarole_rob_tb.sv: self-checking top-level testbench of fumarole_rob
// ============================================================================

module fumarole_rob_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rob_pkg::*;
  import rob_model_pkg::*;

  localparam int DEPTH_TB    = WINDOW_DEPTH;
  localparam int BUCKETS     = 256;
  localparam int HOLD        = 16'hFFFF;
  localparam int MAX_ERRORS  = 20;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                          clk;
  logic                          aclk;
  logic                          rst_n;
  logic                          aresetn;
  logic                          scan_en;
  logic                          scan_mode;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic [WIDTH-1:0]              disp_valid;
  logic [WIDTH*PAYLOAD_W-1:0]    disp_payload;
  logic                          disp_ready;
  logic [WIDTH*INDEX_W-1:0]      disp_index;
  logic [WB_PORTS-1:0]           wb_valid;
  logic [WB_PORTS*INDEX_W-1:0]   wb_index;
  logic [WB_PORTS*STATUS_W-1:0]  wb_status;
  logic [WIDTH-1:0]              ret_valid;
  logic                          ret_restore;
  logic [WIDTH*INDEX_W-1:0]      ret_index;
  logic [WIDTH*ARCH_W-1:0]       ret_arch_dest;
  logic [WIDTH-1:0]              ret_dest_valid;
  logic [WIDTH*PREG_W-1:0]       ret_new_preg;
  logic [WIDTH-1:0]              ret_store;
  logic [WIDTH*CLASS_W-1:0]      ret_class;
  logic [WIDTH-1:0]              fl_valid;
  logic [WIDTH*PREG_W-1:0]       fl_preg;
  logic                          redir_valid;
  logic [CAUSE_W-1:0]            redir_cause;
  logic [INDEX_W-1:0]            redir_index;
  logic [PC_W-1:0]               redir_pc_offset;
  logic                          axi_awvalid;
  logic                          axi_awready;
  logic [11:0]                   axi_awaddr;
  logic                          axi_wvalid;
  logic                          axi_wready;
  logic [31:0]                   axi_wdata;
  logic [3:0]                    axi_wstrb;
  logic                          axi_bvalid;
  logic                          axi_bready;
  logic [1:0]                    axi_bresp;
  logic                          axi_arvalid;
  logic                          axi_arready;
  logic [11:0]                   axi_araddr;
  logic                          axi_rvalid;
  logic                          axi_rready;
  logic [31:0]                   axi_rdata;
  logic [1:0]                    axi_rresp;

  fumarole_rob dut (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_payload    (disp_payload),
    .disp_ready      (disp_ready),
    .disp_index      (disp_index),
    .wb_valid        (wb_valid),
    .wb_index        (wb_index),
    .wb_status       (wb_status),
    .ret_valid       (ret_valid),
    .ret_restore     (ret_restore),
    .ret_index       (ret_index),
    .ret_arch_dest   (ret_arch_dest),
    .ret_dest_valid  (ret_dest_valid),
    .ret_new_preg    (ret_new_preg),
    .ret_store       (ret_store),
    .ret_class       (ret_class),
    .fl_valid        (fl_valid),
    .fl_preg         (fl_preg),
    .redir_valid     (redir_valid),
    .redir_cause     (redir_cause),
    .redir_index     (redir_index),
    .redir_pc_offset (redir_pc_offset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int                           count;
    logic [WIDTH-1:0][61:0]       payload;
    logic [WIDTH-1:0][7:0]        status;
    logic [WIDTH-1:0][15:0]       delay;
  } group_t;

  typedef struct {
    longint      position;
    int          index;
    logic [7:0]  status;
  } completion_t;

  typedef struct {
    longint      due;
    int          port;
    int          index;
    logic [7:0]  status;
  } directed_wb_t;

  typedef struct {
    bit          valid;
    longint      position;
    logic [7:0]  status;
    bit          scheduled;
    bit          sent;
    logic [7:0]  sent_status;
    longint      sent_cycle;
    bit          head_at_send;
  } uop_t;

  typedef struct {
    longint      low;
    longint      high;
    longint      deadline;
  } flush_range_t;

  typedef struct {
    int           id;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    int           split;
  } axi_op_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rob_model      model;
  string         test_name;
  string         test_list;
  longint        cycle_base;
  int            tests_run;
  real           period;
  longint        cycle;
  longint        cycle_limit;
  int            errors;
  bit            armed;
  int            seed;
  bit            trace;

  // Dispatch
  group_t        disp_queue [$];
  group_t        disp_current;
  bit            disp_presenting;
  bit            disp_auto;
  int            disp_full_pct;
  int            disp_idle_pct;
  int            delay_min;
  int            delay_max;
  int            mispredict_rate;
  int            fault_rate;
  int            serial_rate;
  int            reserved_rate;
  int            transfers;

  // Execution cluster
  uop_t          uop [DEPTH_TB];
  completion_t   bucket [BUCKETS][$];
  completion_t   carry [$];
  directed_wb_t  directed [$];
  flush_range_t  flush_ranges [$];
  int            flush_seen;
  int            noise_pct;
  bit            late_retime;
  int            late_sent;
  int            late_sent_reused;
  longint        drop_low;
  longint        drop_high;
  int            dropped;

  // Own record of transfers, retires and flushes
  logic [61:0]               uop_payload [DEPTH_TB];
  logic [61:0]               last_retired_payload;
  logic [PREG_W-1:0]         committed_map [ARCH_REGS];
  logic [PREG_W-1:0]         map_expected [ARCH_REGS];
  logic [WIDTH*INDEX_W-1:0]  disp_index_seen;
  longint                    bench_tail;
  longint                    retire_next;
  longint                    walk_start;
  longint                    flush_first;
  longint                    flush_tail;
  int                        flush_count;
  longint                    transfer_log [$];
  logic [CAUSE_W-1:0]        redirect_cause_seen;
  logic [INDEX_W-1:0]        redirect_index_seen;
  logic [PC_W-1:0]           redirect_pc_seen;

  // AXI master
  axi_op_t       axi_write_queue [$];
  axi_op_t       axi_read_queue [$];
  axi_op_t       write_op;
  axi_op_t       read_op;
  bit            write_active;
  bit            write_wait_b;
  int            write_w_delay;
  int            write_aw_delay;
  bit            read_active;
  bit            read_wait_r;
  bit            axi_random;
  int            bready_pct;
  int            rready_pct;
  int            axi_next_id;
  int            write_done_id;
  int            read_done_id;
  logic [31:0]   read_done_data;
  logic [1:0]    read_done_resp;
  bit            aw_fire;
  bit            ar_fire;
  bit            b_fire;
  bit            r_fire;
  bit            r_checked;
  logic [31:0]   r_seen_data;
  longint        last_aw_fire_cycle;
  longint        last_ar_fire_cycle;
  longint        last_disp_fire_cycle;

  // Resets
  bit            rst_n_next;
  bit            aresetn_next;

  // Figures
  longint        window_start;
  longint        window_end;
  longint        window_retired;
  longint        total_retired;
  int            latency_max;
  int            latency_samples;

  // ==========================================================================
  // Clocks: aclk rises with every second rising edge of clk
  // ==========================================================================

  // Both clocks start high at time 0 (edge 0), so the first falling
  // edge of clk is at half a period and edge n lies at n periods.
  initial begin
    clk  = 1;
    aclk = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    for (longint n = 1; ; n++) begin
      #(real'(n) * period - period / 2.0 - $realtime);
      clk = 0;
      #(real'(n) * period - $realtime);
      clk  = 1;
      aclk = (n % 2) == 0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Payload and status generation
  // ==========================================================================

  function automatic logic [61:0] random_payload(bit serializing);
    logic [61:0] payload;
    payload                 = {$urandom, $urandom};
    payload[F_DEST_VALID]   = $urandom_range(99) < 85;
    payload[F_SERIALIZING]  = serializing;
    return payload;
  endfunction

  function automatic logic [7:0] status_of(logic [5:0] cause, bit fault);
    return {cause, fault, 1'b1};
  endfunction

  // Reserved cause one bit away from the mispredict code: a lost cause
  // bit turns it into a mispredict
  function automatic logic [7:0] near_mispredict_status(int bit_index);
    return status_of(6'h01 | (6'h02 << bit_index), 0);
  endfunction

  function automatic logic [7:0] random_fault_status();
    logic [5:0] cause;
    case ($urandom_range(5))
      0:       cause = CAUSE_REPLAY;
      1:       cause = 6'($urandom_range(1));
      default: cause = 6'($urandom_range(6'h2F, 6'h02));
    endcase
    return status_of(cause, 1);
  endfunction

  function automatic logic [7:0] random_status();
    int roll;
    roll = $urandom_range(9999);
    if (roll < mispredict_rate)
      return status_of(CAUSE_MISPREDICT, 0);
    roll -= mispredict_rate;
    if (roll < fault_rate)
      return random_fault_status();
    roll -= fault_rate;
    if (roll < reserved_rate)
      return $urandom_range(1) ? status_of(6'($urandom_range(63, 2)), 0) : near_mispredict_status($urandom_range(4));
    return status_of(CAUSE_NONE, 0);
  endfunction

  function automatic group_t random_group(int count);
    group_t group;
    group.count = count;
    for (int k = 0; k < WIDTH; k++) begin
      group.payload[k] = random_payload($urandom_range(9999) < serial_rate);
      group.status[k]  = random_status();
      group.delay[k]   = 16'($urandom_range(delay_max, delay_min));
    end
    return group;
  endfunction

  function automatic group_t normal_group(int count, int delay_low, int delay_high);
    group_t group;
    group.count = count;
    for (int k = 0; k < WIDTH; k++) begin
      group.payload[k] = random_payload(0);
      group.status[k]  = status_of(CAUSE_NONE, 0);
      group.delay[k]   = 16'($urandom_range(delay_high, delay_low));
    end
    return group;
  endfunction

  // ==========================================================================
  // Execution cluster
  // ==========================================================================

  function automatic bit contains(int values [$], int value);
    foreach (values[i])
      if (values[i] == value)
        return 1;
    return 0;
  endfunction

  function automatic bit allocated(int index);
    longint offset;
    offset = (longint'(index) - model.head % DEPTH_TB + DEPTH_TB) % DEPTH_TB;
    return offset < (model.tail - model.head);
  endfunction

  function automatic bit in_flush_range(longint position, output longint deadline);
    foreach (flush_ranges[i])
      if (position >= flush_ranges[i].low && position < flush_ranges[i].high) begin
        deadline = flush_ranges[i].deadline;
        return 1;
      end
    return 0;
  endfunction

  function automatic void schedule(longint position, logic [7:0] status, longint due);
    int index;
    index = int'(position % DEPTH_TB);
    if (due < cycle + 1)
      due = cycle + 1;
    if (due >= cycle + BUCKETS)
      due = cycle + BUCKETS - 1;
    bucket[int'(due % BUCKETS)].push_back('{position: position, index: index, status: status});
    uop[index].scheduled = 1;
    uop[index].status    = status;
  endfunction

  // Schedule every held, unscheduled entry of the window
  function automatic void release_held(logic [7:0] status, int spread);
    for (longint p = model.head; p < model.tail; p++) begin
      int index;
      index = int'(p % DEPTH_TB);
      if (uop[index].valid && uop[index].position == p && !uop[index].scheduled && !uop[index].sent)
        schedule(p, status, cycle + 2 + $urandom_range(spread));
    end
  endfunction

  function automatic void direct_wb(longint due, int port, int index, logic [7:0] status);
    directed.push_back('{due: due, port: port, index: index, status: status});
  endfunction

  function automatic void record_send(int index, logic [7:0] status);
    if (!uop[index].valid || !allocated(index))
      return;
    uop[index].sent_status = status;
    if (status[S_COMPLETE]) begin
      uop[index].sent         = 1;
      uop[index].sent_cycle   = cycle;
      uop[index].head_at_send = model.head == uop[index].position && model.core_running();
    end
  endfunction

  function automatic void drive_writebacks();
    bit [WB_PORTS-1:0]  used;
    int                 touched [$];
    completion_t        ready_items [$];
    completion_t        item;
    longint             deadline;
    int                 port;
    int                 free_ports [$];
    int                 slot;

    used      = '0;
    wb_valid  = '0;
    wb_index  = {WB_PORTS{9'($urandom_range(DEPTH_TB - 1))}};
    wb_status = {WB_PORTS{8'($urandom)}};

    // Directed writebacks on their own ports
    for (int i = directed.size() - 1; i >= 0; i--)
      if (directed[i].due < cycle)
        directed.delete(i);
      else if (directed[i].due == cycle) begin
        port                                  = directed[i].port;
        used[port]                            = 1;
        wb_valid[port]                        = 1;
        wb_index[port*INDEX_W +: INDEX_W]     = INDEX_W'(directed[i].index);
        wb_status[port*STATUS_W +: STATUS_W]  = directed[i].status;
        touched.push_back(directed[i].index);
        record_send(directed[i].index, directed[i].status);
        directed.delete(i);
      end

    // Completions due now, oldest carried first
    ready_items = carry;
    carry.delete();
    slot = int'(cycle % BUCKETS);
    for (int i = 0; i < bucket[slot].size(); i++)
      ready_items.push_back(bucket[slot][i]);
    bucket[slot].delete();
    for (int p = 0; p < WB_PORTS; p++)
      if (!used[p])
        free_ports.push_back(p);
    free_ports.shuffle();

    foreach (ready_items[i]) begin
      item = ready_items[i];
      if (!model.core_running())
        continue;
      if (uop[item.index].position != item.position || !uop[item.index].valid)
        continue;
      if (in_flush_range(item.position, deadline) && cycle > deadline)
        continue;
      if (item.position >= drop_low && item.position < drop_high) begin
        dropped++;
        continue;
      end
      if (free_ports.size() == 0 || contains(touched, item.index)) begin
        carry.push_back(item);
        continue;
      end
      port                                  = free_ports.pop_front();
      used[port]                            = 1;
      wb_valid[port]                        = 1;
      wb_index[port*INDEX_W +: INDEX_W]     = INDEX_W'(item.index);
      wb_status[port*STATUS_W +: STATUS_W]  = item.status;
      touched.push_back(item.index);
      if (in_flush_range(item.position, deadline)) begin
        late_sent++;
        if (cycle == deadline && disp_presenting && model.ready_must_be_high()
            && (item.index - int'(model.tail % DEPTH_TB) + DEPTH_TB) % DEPTH_TB < disp_current.count)
          late_sent_reused++;
      end else
        record_send(item.index, item.status);
    end

    // Noise on the remaining ports: free entries, repeated and incomplete statuses
    foreach (free_ports[i]) begin
      int          index;
      logic [7:0]  status;
      bit          send;
      if ($urandom_range(99) >= noise_pct)
        continue;
      index  = $urandom_range(DEPTH_TB - 1);
      send   = 0;
      status = 8'($urandom);
      if (contains(touched, index))
        continue;
      if (!allocated(index))
        send = 1;
      else if (uop[index].valid && uop[index].sent) begin
        status = uop[index].sent_status;
        send   = 1;
      end else if (uop[index].valid && !uop[index].sent) begin
        status[S_COMPLETE] = 0;
        send               = 1;
      end
      if (send) begin
        port                                  = free_ports[i];
        wb_valid[port]                        = 1;
        wb_index[port*INDEX_W +: INDEX_W]     = INDEX_W'(index);
        wb_status[port*STATUS_W +: STATUS_W]  = status;
        touched.push_back(index);
      end
    end
  endfunction

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  function automatic void drive_dispatch();
    if (!disp_presenting) begin
      if (disp_queue.size() > 0) begin
        disp_current    = disp_queue.pop_front();
        disp_presenting = 1;
      end else if (disp_auto && $urandom_range(99) >= disp_idle_pct) begin
        disp_current    = random_group(($urandom_range(99) < disp_full_pct) ? WIDTH : $urandom_range(WIDTH, 1));
        disp_presenting = 1;
      end
    end
    disp_payload = {WIDTH{62'({$urandom, $urandom})}};
    disp_valid   = '0;
    if (disp_presenting)
      for (int k = 0; k < disp_current.count; k++) begin
        disp_valid[k]                          = 1;
        disp_payload[k*PAYLOAD_W +: PAYLOAD_W] = disp_current.payload[k];
      end
  endfunction

  // After an edge: book the transferred group and its completions
  function automatic void after_transfer();
    longint position;
    int     index;
    if (model.last_transfer_count == 0)
      return;
    if (!disp_presenting || model.last_transfer_count != disp_current.count)
      fail($sformatf("transfer of %0d slots without a matching group", model.last_transfer_count));
    transfers++;
    last_disp_fire_cycle = cycle;
    transfer_log.push_back(cycle);
    if (transfer_log.size() > 64)
      void'(transfer_log.pop_front());
    for (int k = 0; k < model.last_transfer_count; k++) begin
      position                    = model.last_transfer_pos + k;
      index                       = int'(position % DEPTH_TB);
      if (armed && disp_index_seen[k*INDEX_W +: INDEX_W] !== INDEX_W'((bench_tail + k) % DEPTH_TB))
        fail($sformatf("transfer with disp_index[%0d] %0d, expected tail %0d plus %0d, index %0d", k,
                       disp_index_seen[k*INDEX_W +: INDEX_W], bench_tail, k, (bench_tail + k) % DEPTH_TB));
      uop_payload[index]          = disp_current.payload[k];
      uop[index]                  = '{valid: 1, position: position, status: disp_current.status[k],
                                      scheduled: 0, sent: 0, sent_status: 8'h00, sent_cycle: 0,
                                      head_at_send: 0};
      if (disp_current.delay[k] != 16'(HOLD))
        schedule(position, disp_current.status[k], cycle + longint'(disp_current.delay[k]));
    end
    bench_tail      += model.last_transfer_count;
    disp_presenting  = 0;
  endfunction

  // A core reset empties the buffer: drop every outstanding completion
  function automatic void purge_execution();
    foreach (bucket[b])
      bucket[b].delete();
    carry.delete();
    directed.delete();
    flush_ranges.delete();
    flush_seen = model.flush_log.size();
    for (int i = 0; i < DEPTH_TB; i++)
      uop[i].valid = 0;
    reset_record();
  endfunction

  // A core reset empties the buffer and sets the map to a -> a
  function automatic void reset_record();
    bench_tail  = 0;
    retire_next = 0;
    walk_start  = -1;
    drop_low    = 0;
    drop_high   = 0;
    for (int a = 0; a < ARCH_REGS; a++)
      committed_map[a] = PREG_W'(a);
  endfunction

  // Flush bookkeeping at the redirect cycle
  function automatic void track_flushes();
    while (flush_seen < model.flush_log.size()) begin
      flush_record_t record;
      record = model.flush_log[flush_seen];
      if (cycle < record.redirect_cycle)
        break;
      flush_ranges.push_back('{low: record.first_flushed, high: model.tail,
                               deadline: record.redirect_cycle + 8});
      while (flush_ranges.size() > 4)
        void'(flush_ranges.pop_front());
      if (late_retime)
        retime_flushed(record.first_flushed, model.tail, record.redirect_cycle);
      flush_seen++;
    end
  endfunction

  // Late writebacks for flushed entries, up to R+8; the indices that
  // allocation reuses first get theirs exactly at R+8. The statuses take
  // turns at a plain completion, a mispredict and a fault, so that a late
  // one that survives retires early or starts a flush of its own.
  function automatic void retime_flushed(longint low, longint high, longint redirect_cycle);
    int          slots;
    logic [7:0]  status;
    foreach (bucket[b])
      for (int i = bucket[b].size() - 1; i >= 0; i--)
        if (bucket[b][i].position >= low && bucket[b][i].position < high)
          bucket[b].delete(i);
    for (int i = carry.size() - 1; i >= 0; i--)
      if (carry[i].position >= low && carry[i].position < high)
        carry.delete(i);
    slots = 0;
    for (longint p = high - DEPTH_TB; p < high - DEPTH_TB + 8 * 11; p++) begin
      longint due;
      if (p < low || p >= high)
        continue;
      if (p < high - DEPTH_TB + WIDTH)
        due = redirect_cycle + 8;
      else
        due = redirect_cycle + 1 + (slots % 7);
      case (slots % 3)
        0:       status = status_of(CAUSE_NONE, 0);
        1:       status = status_of(CAUSE_MISPREDICT, 0);
        default: status = status_of(6'h0D, 1);
      endcase
      slots++;
      bucket[int'(due % BUCKETS)].push_back('{position: p, index: int'(p % DEPTH_TB), status: status});
    end
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  function automatic int axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_next_id++;
    axi_write_queue.push_back('{id: axi_next_id, address: address, data: data, strobe: strobe,
                                split: $urandom_range(3) == 0 ? $urandom_range(4, 1) : 0});
    return axi_next_id;
  endfunction

  function automatic int axi_read(logic [11:0] address);
    axi_next_id++;
    axi_read_queue.push_back('{id: axi_next_id, address: address, data: '0, strobe: '0, split: 0});
    return axi_next_id;
  endfunction

  function automatic logic [11:0] random_address();
    case ($urandom_range(9))
      0:       return 12'($urandom_range(4095));
      1:       return 12'($urandom_range(11) * 4 + $urandom_range(3, 1));
      2:       return 12'($urandom_range(1023, 12) * 4);
      default: return 12'($urandom_range(11) * 4);
    endcase
  endfunction

  function automatic void random_axi_traffic();
    logic [11:0] address;
    if (!axi_random)
      return;
    if (axi_read_queue.size() == 0 && $urandom_range(3) == 0)
      void'(axi_read(random_address()));
    if (axi_write_queue.size() == 0 && $urandom_range(5) == 0) begin
      address = random_address();
      if (address == REG_FAULT_STATUS)
        address = REG_SCRATCH;
      if (address == REG_CTRL)
        void'(axi_write(address, {$urandom} | 32'h1, 4'($urandom)));
      else
        void'(axi_write(address, $urandom, 4'($urandom)));
    end
  endfunction

  // Driven in the first clk cycle of every aclk cycle
  function automatic void drive_axi();
    if (!aresetn_next) begin
      write_active = 0;
      write_wait_b = 0;
      read_active  = 0;
      read_wait_r  = 0;
      axi_awvalid  = 0;
      axi_wvalid   = 0;
      axi_arvalid  = 0;
      axi_bready   = 0;
      axi_rready   = 0;
      aw_fire      = 0;
      ar_fire      = 0;
      b_fire       = 0;
      r_fire       = 0;
      return;
    end

    random_axi_traffic();

    // Write channel
    if (aw_fire) begin
      write_active = 0;
      write_wait_b = 1;
    end
    if (b_fire) begin
      write_wait_b  = 0;
      write_done_id = write_op.id;
    end
    if (!write_active && !write_wait_b && axi_write_queue.size() > 0) begin
      write_op       = axi_write_queue.pop_front();
      write_active   = 1;
      write_w_delay  = 0;
      write_aw_delay = 0;
      if (write_op.split > 0) begin
        if ($urandom_range(1))
          write_w_delay = write_op.split;
        else
          write_aw_delay = write_op.split;
      end
    end else if (write_active) begin
      if (write_w_delay > 0)
        write_w_delay--;
      if (write_aw_delay > 0)
        write_aw_delay--;
    end
    axi_awvalid = write_active && write_aw_delay == 0;
    axi_wvalid  = write_active && write_w_delay == 0;
    axi_awaddr  = write_active ? write_op.address : 12'($urandom);
    axi_wdata   = write_active ? write_op.data : $urandom;
    axi_wstrb   = write_active ? write_op.strobe : 4'($urandom);
    axi_bready  = $urandom_range(99) < bready_pct;

    // Read channel
    if (ar_fire) begin
      read_active = 0;
      read_wait_r = 1;
    end
    if (r_fire) begin
      read_wait_r    = 0;
      read_done_id   = read_op.id;
      read_done_data = r_seen_data;
    end
    if (!read_active && !read_wait_r && axi_read_queue.size() > 0) begin
      read_op     = axi_read_queue.pop_front();
      read_active = 1;
    end
    axi_arvalid = read_active;
    axi_araddr  = read_active ? read_op.address : 12'($urandom);
    axi_rready  = $urandom_range(99) < rready_pct;

    aw_fire = 0;
    ar_fire = 0;
    b_fire  = 0;
    r_fire  = 0;
  endfunction

  // ==========================================================================
  // Output checks against the model
  // ==========================================================================

  function automatic void check_outputs();
    retire_out_t    expect_ret;
    redirect_out_t  expect_redir;
    logic [31:0]    values [$];
    bit             found;

    // Dispatch
    if (model.ready_must_be_high() && disp_ready !== 1'b1)
      fail("disp_ready low with eight or more entries free");
    if (model.ready_must_be_low() && disp_ready !== 1'b0)
      fail("disp_ready high while full, in reset or in a walk");
    if (model.core_reset_acted && disp_index !== model.disp_index())
      fail($sformatf("disp_index %h, expected %h", disp_index, model.disp_index()));

    // Retire and free list
    expect_ret = model.retire_out();
    if (ret_valid !== expect_ret.valid)
      fail($sformatf("ret_valid %b, expected %b", ret_valid, expect_ret.valid));
    if (ret_restore !== expect_ret.restore)
      fail($sformatf("ret_restore %b, expected %b", ret_restore, expect_ret.restore));
    if (fl_valid !== expect_ret.fl_valid)
      fail($sformatf("fl_valid %b, expected %b", fl_valid, expect_ret.fl_valid));
    for (int k = 0; k < WIDTH; k++) begin
      if (expect_ret.valid[k]) begin
        if (ret_index[k*INDEX_W +: INDEX_W] !== expect_ret.index[k*INDEX_W +: INDEX_W])
          fail($sformatf("ret_index[%0d] %0d, expected %0d", k, ret_index[k*INDEX_W +: INDEX_W],
                         expect_ret.index[k*INDEX_W +: INDEX_W]));
        if (ret_arch_dest[k*ARCH_W +: ARCH_W] !== expect_ret.arch_dest[k*ARCH_W +: ARCH_W])
          fail($sformatf("ret_arch_dest[%0d] %0d, expected %0d", k, ret_arch_dest[k*ARCH_W +: ARCH_W],
                         expect_ret.arch_dest[k*ARCH_W +: ARCH_W]));
        if (ret_dest_valid[k] !== expect_ret.dest_valid[k])
          fail($sformatf("ret_dest_valid[%0d] %b, expected %b", k, ret_dest_valid[k], expect_ret.dest_valid[k]));
        if (ret_new_preg[k*PREG_W +: PREG_W] !== expect_ret.new_preg[k*PREG_W +: PREG_W])
          fail($sformatf("ret_new_preg[%0d] %0d, expected %0d", k, ret_new_preg[k*PREG_W +: PREG_W],
                         expect_ret.new_preg[k*PREG_W +: PREG_W]));
        if (ret_store[k] !== expect_ret.store[k])
          fail($sformatf("ret_store[%0d] %b, expected %b", k, ret_store[k], expect_ret.store[k]));
        if (ret_class[k*CLASS_W +: CLASS_W] !== expect_ret.uop_class[k*CLASS_W +: CLASS_W])
          fail($sformatf("ret_class[%0d] %0d, expected %0d", k, ret_class[k*CLASS_W +: CLASS_W],
                         expect_ret.uop_class[k*CLASS_W +: CLASS_W]));
      end
      if (expect_ret.fl_valid[k] && fl_preg[k*PREG_W +: PREG_W] !== expect_ret.fl_preg[k*PREG_W +: PREG_W])
        fail($sformatf("fl_preg[%0d] %0d, expected %0d", k, fl_preg[k*PREG_W +: PREG_W],
                       expect_ret.fl_preg[k*PREG_W +: PREG_W]));
    end

    // Redirect
    expect_redir = model.redirect_out();
    if (redir_valid !== expect_redir.valid)
      fail($sformatf("redir_valid %b, expected %b", redir_valid, expect_redir.valid));
    if (expect_redir.valid) begin
      if (redir_cause !== expect_redir.cause)
        fail($sformatf("redir_cause %h, expected %h", redir_cause, expect_redir.cause));
      if (redir_index !== expect_redir.index)
        fail($sformatf("redir_index %0d, expected %0d", redir_index, expect_redir.index));
      if (redir_pc_offset !== expect_redir.pc_offset)
        fail($sformatf("redir_pc_offset %h, expected %h", redir_pc_offset, expect_redir.pc_offset));
    end

    // AXI handshakes
    if (axi_awready !== model.axi_write_ready(axi_awvalid, axi_wvalid))
      fail($sformatf("axi_awready %b, expected %b", axi_awready, model.axi_write_ready(axi_awvalid, axi_wvalid)));
    if (axi_wready !== model.axi_write_ready(axi_awvalid, axi_wvalid))
      fail($sformatf("axi_wready %b, expected %b", axi_wready, model.axi_write_ready(axi_awvalid, axi_wvalid)));
    if (axi_arready !== model.axi_read_ready())
      fail($sformatf("axi_arready %b, expected %b", axi_arready, model.axi_read_ready()));
    if (axi_bvalid !== model.axi_bvalid())
      fail($sformatf("axi_bvalid %b, expected %b", axi_bvalid, model.axi_bvalid()));
    if (model.axi_bvalid() && axi_bresp !== model.b_resp)
      fail($sformatf("axi_bresp %0d, expected %0d", axi_bresp, model.b_resp));
    if (axi_rvalid !== model.axi_rvalid())
      fail($sformatf("axi_rvalid %b, expected %b", axi_rvalid, model.axi_rvalid()));
    if (model.axi_rvalid()) begin
      if (axi_rresp !== model.r_resp)
        fail($sformatf("axi_rresp %0d, expected %0d", axi_rresp, model.r_resp));
      if (model.r_exact) begin
        if (axi_rdata !== model.r_data)
          fail($sformatf("axi_rdata %h, expected %h", axi_rdata, model.r_data));
        r_seen_data = axi_rdata;
      end else if (!r_checked) begin
        r_checked   = 1;
        r_seen_data = axi_rdata;
        found       = model.r_any;
        values      = model.r_accept;
        foreach (values[i])
          if (axi_rdata === values[i])
            found = 1;
        if (model.r_status_read && !model.status_walk_possible(axi_rdata[18], model.r_transfer_cycle))
          found = 0;
        if (!found)
          fail($sformatf("axi_rdata %h of core register %h read at %0d, expected one of %p",
                         axi_rdata, read_op.address, model.r_transfer_cycle, values));
        if (trace)
          foreach (model.fault_versions[i])
            $display("  fault version %0d: early %0d late %0d state %p", i, model.fault_versions[i].early,
                     model.fault_versions[i].late, model.fault_versions[i].state);
      end else if (axi_rdata !== r_seen_data)
        fail($sformatf("axi_rdata %h changed while rvalid, was %h", axi_rdata, r_seen_data));
    end

    // No transfer while a reset pin is low
    if (!rst_n && disp_ready !== 1'b0)
      fail("disp_ready high while rst_n is low");
    if (!aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("AXI ready or response valid high while aresetn is low");
  endfunction

  // ==========================================================================
  // Output checks against the bench's own record
  // ==========================================================================

  // Retire order, redirect, map walk and the ready at its end, from the
  // transfers and completions that the bench made. A retired entry must
  // be the next in program order and must have had a completion sent
  // after its allocation, so a flushed entry that retires fails here.
  function automatic void check_record();
    int          head_index;
    int          index;
    int          arch;
    longint      walk_cycle;
    bit          past_prefix;
    logic [61:0] payload;

    if (!armed || !rst_n)
      return;

    // Redirect names the faulting head entry or the last retired mispredict
    if (redir_valid === 1'b1) begin
      head_index = int'(retire_next % DEPTH_TB);
      if (walk_start >= 0 && cycle - walk_start <= WALK_CYCLES)
        fail($sformatf("redirect during the walk of the redirect at %0d", walk_start));
      if (redir_index === INDEX_W'(head_index)) begin
        if (retire_next >= bench_tail)
          fail($sformatf("redirect for head index %0d with the buffer empty", head_index));
        else if (redir_pc_offset !== uop_payload[head_index][F_PC_LSB +: PC_W])
          fail($sformatf("redir_pc_offset %h, faulting head entry %0d has %h", redir_pc_offset, head_index,
                         uop_payload[head_index][F_PC_LSB +: PC_W]));
      end else if (retire_next > 0 && redir_index === INDEX_W'((retire_next - 1) % DEPTH_TB)) begin
        if (redir_cause !== CAUSE_MISPREDICT)
          fail($sformatf("redir_cause %h for the last retired entry %0d, expected a mispredict",
                         redir_cause, redir_index));
        if (redir_pc_offset !== last_retired_payload[F_PC_LSB +: PC_W])
          fail($sformatf("redir_pc_offset %h, mispredicted entry %0d has %h", redir_pc_offset, redir_index,
                         last_retired_payload[F_PC_LSB +: PC_W]));
      end else
        fail($sformatf("redir_index %0d is neither the head %0d nor the last retired entry", redir_index,
                       head_index));

      // Every entry from the head to the tail at R is flushed
      flush_first = retire_next;
      flush_tail  = bench_tail;
      retire_next = bench_tail;
      walk_start  = cycle;
      flush_count++;
      redirect_cause_seen = redir_cause;
      redirect_index_seen = redir_index;
      redirect_pc_seen    = redir_pc_offset;
    end

    // Walk of the committed map in cycles R to R+7
    walk_cycle = (walk_start >= 0) ? cycle - walk_start : -1;
    if (walk_cycle >= 0 && walk_cycle < WALK_CYCLES) begin
      if (ret_restore !== 1'b1 || ret_valid !== '1 || fl_valid !== '0)
        fail($sformatf("walk cycle R+%0d: ret_restore %b ret_valid %b fl_valid %b", walk_cycle, ret_restore,
                       ret_valid, fl_valid));
      if (disp_ready !== 1'b0)
        fail($sformatf("disp_ready high in walk cycle R+%0d", walk_cycle));
      for (int k = 0; k < WIDTH; k++) begin
        arch = int'(walk_cycle) * WIDTH + k;
        if (ret_arch_dest[k*ARCH_W +: ARCH_W] !== ARCH_W'(arch) || ret_dest_valid[k] !== 1'b1)
          fail($sformatf("walk cycle R+%0d slot %0d: arch_dest %0d dest_valid %b, expected r%0d",
                         walk_cycle, k, ret_arch_dest[k*ARCH_W +: ARCH_W], ret_dest_valid[k], arch));
        if (ret_new_preg[k*PREG_W +: PREG_W] !== committed_map[arch])
          fail($sformatf("walk: r%0d -> %0d, retired writers give %0d", arch,
                         ret_new_preg[k*PREG_W +: PREG_W], committed_map[arch]));
        if (ret_index[k*INDEX_W +: INDEX_W] !== '0 || ret_store[k] !== 1'b0
            || ret_class[k*CLASS_W +: CLASS_W] !== '0)
          fail($sformatf("walk cycle R+%0d slot %0d: index, store or class not zero", walk_cycle, k));
      end
      return;
    end
    if (walk_cycle == WALK_CYCLES && disp_ready !== 1'b1)
      fail("disp_ready low at R+8 with the buffer empty");
    if (ret_restore !== 1'b0)
      fail("ret_restore high outside cycles R to R+7 of a redirect");

    // Retired slots in program order
    past_prefix = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (ret_valid[k] !== 1'b1) begin
        past_prefix = 1;
        continue;
      end
      if (past_prefix) begin
        fail($sformatf("ret_valid %b is not a prefix", ret_valid));
        break;
      end
      index = int'(retire_next % DEPTH_TB);
      if (retire_next >= bench_tail) begin
        fail($sformatf("slot %0d retires index %0d past the tail %0d", k, ret_index[k*INDEX_W +: INDEX_W],
                       bench_tail));
        break;
      end
      if (ret_index[k*INDEX_W +: INDEX_W] !== INDEX_W'(index)) begin
        fail($sformatf("slot %0d retires index %0d, expected %0d (position %0d, flushed %0d to %0d)", k,
                       ret_index[k*INDEX_W +: INDEX_W], index, retire_next, flush_first, flush_tail - 1));
        break;
      end
      if (!uop[index].valid || uop[index].position != retire_next || !uop[index].sent)
        fail($sformatf("index %0d (position %0d) retires without a completion after its allocation",
                       index, retire_next));
      payload = uop_payload[index];
      if (payload[F_DEST_VALID])
        committed_map[payload[F_ARCH_DEST_LSB +: ARCH_W]] = payload[F_NEW_PREG_LSB +: PREG_W];
      last_retired_payload = payload;
      retire_next++;
    end
  endfunction

  // Retire counting and the head-entry latency
  function automatic void observe_outputs();
    int index;
    int count;
    if (ret_restore || !model.core_running())
      return;
    count = 0;
    for (int k = 0; k < WIDTH; k++)
      if (ret_valid[k]) begin
        count++;
        index = ret_index[k*INDEX_W +: INDEX_W];
        if (index < DEPTH_TB && uop[index].valid && uop[index].sent && uop[index].head_at_send) begin
          if (int'(cycle - uop[index].sent_cycle) > latency_max)
            latency_max = int'(cycle - uop[index].sent_cycle);
          latency_samples++;
          uop[index].head_at_send = 0;
        end
      end
    total_retired += count;
    if (cycle >= window_start && cycle < window_end)
      window_retired += count;
  endfunction

  // ==========================================================================
  // One clk cycle
  // ==========================================================================

  // Every per-cycle step runs in this one process; the scenarios only
  // wait for its event, so that no copy of it is made at each call.
  event cycle_done;
  bit   driver_started;

  initial begin : driver
    wait (driver_started);
    forever
      driver_cycle();
  end

  task automatic run_cycle();
    @(cycle_done);
  endtask

  task automatic driver_cycle();
    @(negedge clk);
    cycle = model.cycle;
    if (cycle > cycle_base + cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // Drive
    rst_n     = rst_n_next;
    aresetn   = aresetn_next;
    if (!rst_n)
      purge_execution();
    track_flushes();
    drive_dispatch();
    drive_writebacks();
    if (cycle % 2 == 1)
      drive_axi();

    // Sample and compare
    #(period / 4.0);
    model.apply_reset_pins(rst_n, aresetn);
    if (trace)
      $display("trace %0d: rst_n %b aresetn %b aw %b%b w %b%b b %b%b ar %b%b r %b%b | disp %h/%b ret %h%b redir %b",
               cycle, rst_n, aresetn, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready,
               axi_arvalid, axi_arready, axi_rvalid, axi_rready, disp_valid, disp_ready, ret_valid, ret_restore,
               redir_valid);
    if (armed)
      check_outputs();
    disp_index_seen = disp_index;
    check_record();
    observe_outputs();
    if (cycle % 2 == 0 && aresetn) begin
      if (axi_awvalid && axi_awready) begin
        aw_fire            = 1;
        last_aw_fire_cycle = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        ar_fire            = 1;
        r_checked          = 0;
        last_ar_fire_cycle = cycle;
      end
      if (axi_bvalid && axi_bready)
        b_fire = 1;
      if (axi_rvalid && axi_rready) begin
        r_fire         = 1;
        read_done_resp = axi_rresp;
      end
    end

    // Model edge
    model.snapshot();
    if (cycle % 2 == 0)
      model.axi_edge(aresetn, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready,
                     axi_arvalid, axi_araddr, axi_rready);
    model.core_edge(rst_n, disp_ready, disp_valid, disp_payload, wb_valid, wb_index, wb_status);
    if (!armed && model.core_reset_acted && !model.core_sync2 && !rst_n)
      armed = 1;
    after_transfer();
    -> cycle_done;
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      run_cycle();
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "fill":        test_fill();
      "wrap":        test_wrap();
      "resets":      test_resets();
      "flush_late":  test_flush_late();
      "flush_busy":  test_flush_busy();
      "status_walk": test_status_walk();
      "map_reset":   test_map_reset();
      "events":      test_events();
      "collide":     test_collide();
      "axi":         test_axi();
      "entries":     test_entries();
      "cause_paths": test_cause_paths();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Between two tests of one run: traffic stops, and the cycle limit of the
  // next test and the count of retired micro-ops start from here, as the
  // next test's core reset clears RETIRED
  task automatic next_test();
    quiet_knobs();
    run(40);
    total_retired = 0;
    cycle_base    = cycle;
  endtask

  task automatic reset_both(int cycles);
    rst_n_next   = 0;
    aresetn_next = 0;
    run(cycles);
    rst_n_next   = 1;
    aresetn_next = 1;
    run(4);
  endtask

  task automatic wait_empty(int limit);
    int waited;
    waited = 0;
    while ((model.tail != model.head || model.flush_active || disp_presenting || disp_queue.size() > 0)
           && waited < limit) begin
      run_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("buffer did not drain in %0d cycles (head %0d, tail %0d)", limit, model.head, model.tail));
    run(4);
  endtask

  task automatic wait_write(int id);
    int waited;
    waited = 0;
    while (write_done_id < id && waited < 400) begin
      run_cycle();
      waited++;
    end
    if (waited >= 400)
      fail("AXI write did not complete");
  endtask

  task automatic wait_read(int id, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    while (read_done_id < id && waited < 400) begin
      run_cycle();
      waited++;
    end
    if (waited >= 400)
      fail("AXI read did not complete");
    data     = read_done_data;
    response = read_done_resp;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    wait_read(axi_read(address), data, response);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    wait_write(axi_write(address, data, strobe));
  endtask

  function automatic void quiet_knobs();
    disp_auto       = 0;
    axi_random      = 0;
    mispredict_rate = 0;
    fault_rate      = 0;
    serial_rate     = 0;
    reserved_rate   = 0;
  endfunction

  // Dispatch one group and run until it has transferred
  task automatic dispatch_now(group_t group, int limit);
    int waited;
    disp_queue.push_back(group);
    waited = 0;
    while ((disp_queue.size() > 0 || disp_presenting) && waited < limit) begin
      run_cycle();
      waited++;
    end
    if (waited >= limit)
      fail("group was not accepted");
  endtask

  // Position of the tail modulo the depth, by dispatching partial groups
  task automatic align_tail(int target);
    int needed;
    needed = (target - int'(model.tail % DEPTH_TB) + DEPTH_TB) % DEPTH_TB;
    while (needed > 0) begin
      dispatch_now(normal_group(needed >= WIDTH ? WIDTH : needed, 2, 6), 200);
      needed -= needed >= WIDTH ? WIDTH : needed;
    end
  endtask

  // Read the fault registers once the core is quiet and compare exactly
  task automatic check_fault_registers(bit valid, bit overflow, logic [5:0] cause, int index, logic [28:0] pc);
    logic [31:0] data;
    read_register(REG_FAULT_STATUS, data);
    if (data !== {30'b0, overflow, valid})
      fail($sformatf("FAULT_STATUS %h, expected valid %b overflow %b", data, valid, overflow));
    if (valid) begin
      read_register(REG_FAULT_INFO, data);
      if (data !== {7'b0, 9'(index), 10'b0, cause})
        fail($sformatf("FAULT_INFO %h, expected cause %h index %0d", data, cause, index));
      read_register(REG_FAULT_PC, data);
      if (data !== {3'b0, pc})
        fail($sformatf("FAULT_PC %h, expected %h", data, pc));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] data;
    int          permille;

    cycle_limit     = 15000;
    disp_auto       = 1;
    disp_full_pct   = 100;
    disp_idle_pct   = 0;
    delay_min       = 2;
    delay_max       = 24;
    noise_pct       = 100;
    axi_random      = 1;
    mispredict_rate = 4;
    fault_rate      = 2;
    serial_rate     = 5;
    reserved_rate   = 50;
    reset_both(6);

    // Warm-up with flushes and serializing entries
    run(2500);

    // Steady state without flushes
    mispredict_rate = 0;
    fault_rate      = 0;
    serial_rate     = 0;
    run(300);
    window_start = cycle + 1;
    window_end   = window_start + 4000;
    run(4000);

    // Mixed traffic again, then drain
    mispredict_rate = 6;
    fault_rate      = 3;
    serial_rate     = 10;
    run(1500);
    disp_auto = 0;
    wait_empty(600);
    read_register(REG_RETIRED, data);
    if (data !== 32'(total_retired))
      fail($sformatf("RETIRED %0d, retire ports showed %0d", data, total_retired));

    permille = int'((window_retired * 1000) / (window_end - window_start));
    $display("FIGURE retire_per_kcycle %0d", permille);
    $display("FIGURE retire_latency_cycles %0d", latency_max);
    $display("workload: depth %0d, %0d transfers, %0d retired, %0d flushes, %0d latency samples",
             DEPTH_TB, transfers, total_retired, flush_seen, latency_samples);
    if (latency_samples == 0)
      fail("no head-entry latency sample");
  endtask

  // Every port writes every row group of every bank in a full buffer: an
  // incomplete status first, then a complete one with a reserved cause on
  // another port. A status that reaches any other entry leaves it
  // incomplete or turns it into a mispredict, which shows when the buffer
  // drains.
  task automatic writeback_sweep();
    longint base;
    int     index;
    int     row;
    base = cycle + 2;
    for (int step = 0; step < 64; step++)
      for (int port = 0; port < WB_PORTS; port++) begin
        row   = ((step / 8 + port) % 8) * 8 + (port + step + (port / 8) * 4) % 8;
        index = row * 8 + step % 8;
        if (index >= DEPTH_TB || index == int'(model.head % DEPTH_TB))
          continue;
        direct_wb(base + 2 * step, port, index, {6'($urandom), 1'($urandom), 1'b0});
        direct_wb(base + 2 * step + 1, (port + 5) % WB_PORTS, index,
                  near_mispredict_status((port + step) % 5));
      end
    run(2 * 64 + 4);
    spread_sweep();
  endtask

  // Once every entry is complete, every port writes an incomplete status
  // into one row of a group in every bank, and a higher port completes that
  // row in the same cycle. A port whose row decode also selects another row
  // of the group leaves that row incomplete for good, provided that the
  // port writes nothing to the group afterwards, so a port never completes
  // a row after its own incomplete write. Port 11 has no higher port and
  // takes two groups of its own, completed by port 10 a cycle later. Each
  // port meets two groups with different rows, so every row of a group is
  // covered.
  task automatic spread_sweep();
    localparam int FULL_GROUPS = ENTRIES_PER_BANK / 8;
    int     head_group;
    int     group;
    int     row;
    int     index;
    longint due;

    head_group = int'(model.head % DEPTH_TB) / NUM_BANKS / 8;
    due        = cycle + 2;
    for (int pass = 0; pass < 4; pass++) begin
      group = (head_group + 1 + pass) % FULL_GROUPS;
      row   = group * 8 + ((pass % 2 == 0) ? 2 : 5);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        index = row * NUM_BANKS + bank;
        if (pass < 2) begin
          for (int port = 0; port < WB_PORTS - 1; port++) begin
            direct_wb(due, port, index, {6'($urandom), 1'($urandom), 1'b0});
            direct_wb(due, port + 1, index, status_of(CAUSE_NONE, 0));
            due++;
          end
        end else begin
          direct_wb(due, WB_PORTS - 1, index, {6'($urandom), 1'($urandom), 1'b0});
          direct_wb(due + 1, WB_PORTS - 2, index, status_of(CAUSE_NONE, 0));
          due += 2;
        end
      end
    end
    run(int'(due - cycle) + 4);
  endtask

  // ==========================================================================
  // Run: fill to exactly full behind a stalled head entry
  // ==========================================================================

  task automatic test_fill();
    group_t  group;
    logic [31:0] data;
    int      groups;
    bit      reached_full;

    cycle_limit = 6000;
    quiet_knobs();
    noise_pct   = 60;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        align_tail(int'(model.tail % DEPTH_TB) + 3);
        wait_empty(100);
      end

      // Head entry held incomplete, every other entry completes
      groups = DEPTH_TB / WIDTH;
      for (int g = 0; g < groups; g++) begin
        group = normal_group(WIDTH, 2, 12);
        if (g == 0)
          group.delay[0] = 16'(HOLD);
        disp_queue.push_back(group);
      end
      reached_full = 0;
      for (int c = 0; c < groups + 60; c++) begin
        run_cycle();
        if (model.tail - model.head == DEPTH_TB)
          reached_full = 1;
      end
      if (!reached_full)
        fail($sformatf("buffer never reached %0d entries (occupancy %0d)", DEPTH_TB, model.tail - model.head));

      // No noise from the sweep to the drain: a repeated status would
      // repair what a wrong row decode spoilt
      if (round == 0) begin
        noise_pct = 0;
        writeback_sweep();
      end

      // Quiet full buffer: STATUS is exact
      read_register(REG_STATUS, data);
      if (data[9:0] !== 10'(DEPTH_TB) || data[17] !== 1'b1 || data[16] !== 1'b0)
        fail($sformatf("STATUS %h with the buffer full", data));

      // Extra groups wait until the head completes
      disp_queue.push_back(normal_group(WIDTH, 2, 5));
      run(20);
      if (disp_presenting == 0 && disp_queue.size() == 0)
        fail("a group transferred into a full buffer");

      // Complete the head and drain
      release_held(status_of(CAUSE_NONE, 0), 0);
      wait_empty(DEPTH_TB / WIDTH + 200);
      noise_pct = 60;
    end

    // Fewer than eight free: 504 + 4 entries, then exactly 8 free
    group = normal_group(WIDTH, 2, 6);
    group.delay[0] = 16'(HOLD);
    disp_queue.push_back(group);
    for (int g = 1; g < DEPTH_TB / WIDTH - 1; g++)
      disp_queue.push_back(normal_group(WIDTH, 2, 6));
    disp_queue.push_back(normal_group(4, 2, 6));
    disp_queue.push_back(normal_group(4, 2, 6));
    run(DEPTH_TB / WIDTH + 40);
    if (model.tail - model.head != DEPTH_TB - 4)
      fail($sformatf("occupancy %0d, expected %0d", model.tail - model.head, DEPTH_TB - 4));
    if (disp_ready !== 1'b0)
      fail("disp_ready high with four entries free");
    release_held(status_of(CAUSE_NONE, 0), 0);
    wait_empty(DEPTH_TB / WIDTH + 200);
    read_register(REG_STATUS, data);
    if (data !== 32'h0001_0000)
      fail($sformatf("STATUS %h when empty", data));
  endtask

  // ==========================================================================
  // Run: groups that straddle the window wrap
  // ==========================================================================

  task automatic test_wrap();
    group_t group;
    int     straddles;

    cycle_limit = 9000;
    quiet_knobs();
    noise_pct   = 80;
    delay_min   = 2;
    delay_max   = 10;
    bready_pct  = 70;
    rready_pct  = 70;
    axi_random  = 1;
    reset_both(5);

    // Every group size, started 1 to size entries before the wrap, so that
    // each slot of each size takes the last index once
    straddles = 0;
    for (int size = 1; size <= WIDTH; size++)
      for (int split = 1; split <= size; split++) begin
        align_tail(DEPTH_TB - split);
        group = normal_group(size, 2, 9);
        for (int k = 0; k < WIDTH; k++)
          group.payload[k][F_DEST_VALID] = 1;
        dispatch_now(group, 100);
        if (model.last_transfer_pos % DEPTH_TB == DEPTH_TB - split)
          straddles++;
        wait_empty(200);
      end
    if (straddles != WIDTH * (WIDTH + 1) / 2)
      fail($sformatf("%0d of %0d groups at the wrap", straddles, WIDTH * (WIDTH + 1) / 2));

    // Random partial groups over several laps, with flushes
    disp_auto       = 1;
    disp_full_pct   = 30;
    disp_idle_pct   = 10;
    mispredict_rate = 20;
    fault_rate      = 10;
    serial_rate     = 40;
    reserved_rate   = 100;
    run(DEPTH_TB * 4 / 5 + 2000);
    disp_auto = 0;
    wait_empty(800);
  endtask

  // ==========================================================================
  // Run: each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_resets();
    group_t      group;
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      first_edge;
    int          id_write;
    int          id_read;
    longint      fault_position;

    cycle_limit     = 7000;
    disp_auto       = 1;
    disp_full_pct   = 70;
    disp_idle_pct   = 5;
    delay_min       = 2;
    delay_max       = 16;
    noise_pct       = 70;
    axi_random      = 1;
    bready_pct      = 60;
    rready_pct      = 60;
    mispredict_rate = 10;
    fault_rate      = 0;
    serial_rate     = 10;
    reserved_rate   = 20;
    reset_both(4);
    run(400);

    for (int round = 0; round < 3; round++) begin
      // Core reset alone, AXI traffic continues
      rst_n_next = 0;
      run(3 + round * 2);
      if (round == 1)
        void'(axi_read(REG_RETIRED));
      run(4);

      // A group waits at the pins so that it transfers at e3
      disp_auto = 0;
      run(2);
      if (disp_presenting == 0)
        dispatch_prepare();
      rst_n_next    = 1;
      release_cycle = cycle + 1;
      run(3);
      if (last_disp_fire_cycle != release_cycle + 2)
        fail($sformatf("first dispatch after rst_n at cycle %0d, expected e3 = %0d",
                       last_disp_fire_cycle, release_cycle + 2));
      disp_auto = 1;
      run(300);
    end

    // Mispredict walk cut by a core reset
    quiet_knobs();
    axi_random = 1;
    wait_empty(400);
    group = normal_group(WIDTH, 3, 6);
    group.status[2] = status_of(CAUSE_MISPREDICT, 0);
    dispatch_now(group, 50);
    dispatch_now(normal_group(WIDTH, 3, 6), 50);
    while (!(model.flush_active && cycle >= model.flush_cycle + 5))
      run_cycle();
    rst_n_next = 0;
    run(4);
    rst_n_next = 1;
    run(6);
    disp_auto       = 1;
    mispredict_rate = 10;
    run(200);

    // Fault capture that must survive an AXI reset after an odd number of clears
    quiet_knobs();
    wait_empty(400);
    bready_pct = 100;
    rready_pct = 100;
    group = normal_group(WIDTH, 3, 6);
    group.status[0] = status_of(6'h0B, 1);
    dispatch_now(group, 50);
    wait_empty(100);
    write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
    run(12);
    group = normal_group(WIDTH, 3, 6);
    group.status[0] = status_of(6'h0C, 1);
    fault_position  = model.tail;
    dispatch_now(group, 50);
    wait_empty(100);
    write_register(REG_SCRATCH, 32'hA5A5_5A5A, 4'hF);
    check_fault_registers(1, 0, 6'h0C, int'(fault_position % DEPTH_TB), group.payload[0][F_PC_LSB +: PC_W]);

    // AXI reset alone with traffic in flight and the buffer running
    disp_auto       = 1;
    disp_full_pct   = 70;
    mispredict_rate = 10;
    serial_rate     = 10;
    delay_min       = 2;
    delay_max       = 16;
    axi_random      = 1;
    bready_pct      = 40;
    rready_pct      = 40;
    for (int round = 0; round < 3; round++) begin
      run(60 + round * 7);
      aresetn_next = 0;
      run(4 + 2 * round);

      // Accesses presented from e1 so that they transfer at e3
      axi_random = 0;
      axi_write_queue.delete();
      axi_read_queue.delete();
      aresetn_next       = 1;
      release_cycle      = cycle + 1;
      first_edge         = (release_cycle % 2 == 0) ? release_cycle : release_cycle + 1;
      last_aw_fire_cycle = 0;
      last_ar_fire_cycle = 0;
      id_write           = axi_write(REG_SCRATCH, 32'h1234_0000 + round, 4'hF);
      id_read            = axi_read(REG_ID);
      axi_write_queue[axi_write_queue.size() - 1].split = 0;
      while (cycle < first_edge + 4)
        run_cycle();
      if (last_aw_fire_cycle != first_edge + 4)
        fail($sformatf("first AXI write after aresetn at cycle %0d, expected e3 = %0d",
                       last_aw_fire_cycle, first_edge + 4));
      if (last_ar_fire_cycle != first_edge + 4)
        fail($sformatf("first AXI read after aresetn at cycle %0d, expected e3 = %0d",
                       last_ar_fire_cycle, first_edge + 4));
      wait_read(id_read, data, response);
      wait_write(id_write);
      axi_random = 1;
    end

    // FAULT_* kept through the AXI resets, CTRL back to its reset value
    quiet_knobs();
    wait_empty(600);
    bready_pct = 100;
    rready_pct = 100;
    aresetn_next = 0;
    run(6);
    aresetn_next = 1;
    run(6);
    check_fault_registers(1, 0, 6'h0C, int'(fault_position % DEPTH_TB), group.payload[0][F_PC_LSB +: PC_W]);
    read_register(REG_SCRATCH, data);
    read_register(REG_CTRL, data);
    write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
    run(12);
    check_fault_registers(0, 0, 0, 0, 0);
  endtask

  // Present a group at the dispatch pins without waiting for it
  function automatic void dispatch_prepare();
    disp_current    = normal_group(WIDTH, 2, 6);
    disp_presenting = 1;
  endfunction

  // ==========================================================================
  // Run: late writebacks for flushed entries up to R+8
  // ==========================================================================

  task automatic test_flush_late();
    group_t      group;
    int          groups;
    int          special;
    longint      special_position;
    logic [7:0]  special_status;
    int          flushes;
    int          reused;
    int          flushed;
    longint      redirect;
    int          full_fault_rounds;

    cycle_limit = 8000;
    quiet_knobs();
    noise_pct   = 50;
    bready_pct  = 100;
    rready_pct  = 100;
    late_retime = 1;
    reset_both(5);
    full_fault_rounds = 0;

    for (int round = 0; round < 6; round++) begin
      // Head-aligned or misaligned start
      align_tail(int'(model.tail % DEPTH_TB) + round * 3);
      wait_empty(200);

      // Full buffer: the flush entry first, every entry from it on held
      groups           = (round < 4) ? DEPTH_TB / WIDTH : DEPTH_TB / WIDTH / 2;
      special          = (round % 2 == 0) ? 0 : 3;
      special_position = model.tail + special;
      special_status   = (round % 3 == 2) ? status_of(6'h21, 1) : status_of(CAUSE_MISPREDICT, 0);
      for (int g = 0; g < groups; g++) begin
        group = normal_group(WIDTH, 2, 4);
        for (int k = 0; k < WIDTH; k++)
          if (g > 0 || k >= special)
            group.delay[k] = 16'(HOLD);
        disp_queue.push_back(group);
      end

      // Younger groups queued behind: they transfer at R+8 onto reused indices
      for (int g = 0; g < 3; g++) begin
        group = normal_group(WIDTH, 30, 40);
        disp_queue.push_back(group);
      end
      run(groups + 20);

      // Complete the flush entry once the buffer is as full as it gets
      flushes = flush_count;
      reused  = late_sent_reused;
      direct_wb(cycle + 1, $urandom_range(WB_PORTS - 1), int'(special_position % DEPTH_TB), special_status);
      while (model.flush_log.size() <= flush_seen)
        run_cycle();
      while (flush_count == flushes)
        run_cycle();
      redirect = walk_start;
      flushed  = int'(flush_tail - flush_first);

      // With the window full, the first younger group takes the old tail at R+8
      while (cycle < redirect + 8)
        run_cycle();
      if (groups == DEPTH_TB / WIDTH && last_disp_fire_cycle != redirect + 8)
        fail($sformatf("first group after the walk transferred at %0d, expected R+8 = %0d", last_disp_fire_cycle,
                       redirect + 8));
      run(52);
      release_held(status_of(CAUSE_NONE, 0), 6);
      wait_empty(DEPTH_TB / WIDTH + 300);
      $display("flush_late: round %0d, %0s at slot %0d, %0d entries flushed, %0d late writebacks at R+8 reused",
               round, special_status[S_FAULT] ? "fault" : "mispredict", special, flushed, late_sent_reused - reused);

      // Window full with the fault at the head: every entry is flushed and
      // the first reused group meets eight late writebacks at R+8
      if (groups == DEPTH_TB / WIDTH && special == 0 && special_status[S_FAULT]) begin
        full_fault_rounds++;
        if (flushed != DEPTH_TB)
          fail($sformatf("fault at the head of a full window flushed %0d entries, expected %0d", flushed, DEPTH_TB));
        if (late_sent_reused - reused != WIDTH)
          fail($sformatf("%0d late writebacks at R+8 on the reused group, expected %0d", late_sent_reused - reused,
                         WIDTH));
      end
    end
    if (late_sent_reused == 0)
      fail("no late writeback met the allocation of its index at R+8");
    if (full_fault_rounds == 0)
      fail("no round with the fault at the head of a full window");
    $display("flush_late: %0d late writebacks for flushed entries, %0d at R+8 on an index allocated then",
             late_sent, late_sent_reused);
  endtask

  // ==========================================================================
  // Run: flushes while dispatch offers a full group in every cycle
  // ==========================================================================

  // Even rounds place the flush entry in a free-running stream, odd rounds
  // behind a held head entry in a full buffer, where each retired group
  // lets one group in. The writeback of the flush entry moves against the
  // stream from round to round, so that the last group before R is taken
  // at different cycles around the decision F. Half the rounds drop every
  // completion of a flushed entry not yet sent; the others let them
  // arrive up to R+8. Half the rounds stop dispatch at R and read STATUS
  // after the walk, the others offer the next group from R on.
  localparam int BUSY_ROUNDS = 32;
  localparam longint NEVER   = 64'h7FFF_FFFF_FFFF_FFFF;

  // Position that slot k of a group queued now will take
  function automatic longint queued_position(int slot);
    return bench_tail + (disp_presenting ? longint'(disp_current.count) : 0) + longint'(slot);
  endfunction

  task automatic test_flush_busy();
    group_t      group;
    logic [7:0]  status;
    logic [31:0] data;
    bit          full;
    bit          fault;
    bit          drop;
    bit          pause;
    bit          after_writeback;
    int          variant;
    int          slot;
    int          distance;
    int          offset;
    int          flushes;
    int          waited;
    longint      held_position;
    longint      flush_position;
    longint      transfer_cycle;
    longint      wb_cycle;
    longint      redirect;
    longint      last_group;
    int          after_writeback_rounds;
    int          status_reads;
    int          accepted_at [6];
    int          last_at [7];

    cycle_limit   = 9000;
    quiet_knobs();
    noise_pct     = 40;
    bready_pct    = 100;
    rready_pct    = 100;
    disp_full_pct = 100;
    disp_idle_pct = 0;
    delay_min     = 2;
    reset_both(5);
    after_writeback_rounds = 0;
    status_reads           = 0;
    accepted_at            = '{default: 0};
    last_at                = '{default: 0};

    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      full        = round % 2 == 1;
      fault       = (round / 2) % 2 == 0;
      drop        = (round / 4) % 2 == 0;
      pause       = (round / 8) % 2 == 0;
      variant     = round / 2;
      status      = fault ? random_fault_status() : status_of(CAUSE_MISPREDICT, 0);
      delay_max   = drop ? 6 : 10;
      late_retime = full && !drop;
      disp_auto   = 1;

      if (!full) begin
        // Flush entry in the stream, completed 1 to 4 cycles after its
        // transfer or 0 to 3 cycles after every older entry has retired
        slot              = (round * 3) % WIDTH;
        group             = normal_group(WIDTH, delay_min, delay_max);
        group.delay[slot] = 16'(HOLD);
        flush_position    = queued_position(slot);
        disp_queue.push_back(group);
        while (bench_tail <= flush_position)
          run_cycle();
        transfer_cycle = cycle;
        if (variant % 2 == 0) begin
          while (cycle < transfer_cycle + (variant / 2) % 4)
            run_cycle();
        end else begin
          waited = 0;
          while (retire_next < flush_position && waited < 200) begin
            run_cycle();
            waited++;
          end
          run((variant / 2) % 4);
        end
      end else begin
        // Full buffer behind a held head entry; the flush entry completes
        // from one cycle before to six cycles after the head entry
        disp_auto = 0;
        wait_empty(300);
        distance       = WIDTH + (variant * 5) % 27;
        held_position  = bench_tail;
        flush_position = held_position + distance;
        for (int g = 0; g <= distance / WIDTH; g++) begin
          group = normal_group(WIDTH, delay_min, delay_max);
          if (g == 0)
            group.delay[0] = 16'(HOLD);
          if (g == distance / WIDTH)
            group.delay[distance % WIDTH] = 16'(HOLD);
          disp_queue.push_back(group);
        end
        disp_auto = 1;
        waited    = 0;
        while (bench_tail - retire_next < DEPTH_TB && waited < DEPTH_TB / WIDTH + 100) begin
          run_cycle();
          waited++;
        end
        if (bench_tail - retire_next < DEPTH_TB)
          fail($sformatf("buffer never full: %0d entries", bench_tail - retire_next));
        run(3);
        offset = variant % 8 - 1;
        direct_wb(cycle + 2, $urandom_range(5), int'(held_position % DEPTH_TB), status_of(CAUSE_NONE, 0));
        run(1 + offset);
      end

      // Completion of the flush entry; in drop rounds no younger entry
      // completes after this point
      if (drop) begin
        drop_low  = flush_position + (fault ? 0 : 1);
        drop_high = NEVER;
      end
      wb_cycle = cycle + 1;
      direct_wb(wb_cycle, $urandom_range(WB_PORTS - 1, 6), int'(flush_position % DEPTH_TB), status);

      // Redirect at R = F+3
      flushes = flush_count;
      waited  = 0;
      while (flush_count == flushes && waited < 300) begin
        run_cycle();
        waited++;
      end
      if (flush_count == flushes) begin
        fail($sformatf("round %0d: no redirect for the flush entry at position %0d", round, flush_position));
        break;
      end
      redirect = walk_start;
      if (drop)
        drop_high = flush_tail;
      if (pause) begin
        disp_auto       = 0;
        disp_presenting = 0;
      end
      if (flush_first != flush_position + (fault ? 0 : 1))
        fail($sformatf("round %0d: flush from position %0d, expected %0d", round, flush_first,
                       flush_position + (fault ? 0 : 1)));

      // Groups taken around the decision F = R-3
      after_writeback = 0;
      last_group      = -1;
      foreach (transfer_log[i])
        if (transfer_log[i] < redirect) begin
          offset = int'(transfer_log[i] - (redirect - 3));
          if (offset >= -3)
            accepted_at[offset + 3]++;
          if (transfer_log[i] > wb_cycle)
            after_writeback = 1;
          last_group = transfer_log[i];
        end
      after_writeback_rounds += after_writeback;
      offset = int'(last_group - (redirect - 3));
      last_at[offset < -3 ? 0 : offset + 4]++;

      // After the walk: empty buffer, or the next group at R+8 on the old tail
      if (pause) begin
        while (cycle < redirect + 12)
          run_cycle();
        read_register(REG_STATUS, data);
        status_reads++;
        if (data !== 32'h0001_0000)
          fail($sformatf("round %0d: STATUS %h after the walk, expected empty (32'h00010000)", round, data));
        disp_auto = 1;
      end else begin
        while (cycle < redirect + 8)
          run_cycle();
        if (last_disp_fire_cycle != redirect + 8)
          fail($sformatf("round %0d: first group after the walk at %0d, expected R+8 = %0d", round,
                         last_disp_fire_cycle, redirect + 8));
      end

      // Younger groups retire: the head is not left on a flushed entry
      waited = 0;
      while (retire_next < flush_tail + 4 * WIDTH && waited < 200) begin
        run_cycle();
        waited++;
      end
      if (retire_next < flush_tail + 4 * WIDTH)
        fail($sformatf("round %0d: retire stopped at position %0d after a flush up to %0d", round, retire_next,
                       flush_tail - 1));
      drop_low  = 0;
      drop_high = 0;
    end

    disp_auto   = 0;
    late_retime = 0;
    wait_empty(400);
    $display("flush_busy: %0d rounds, %0d with a group taken after the flush entry's writeback, %0d STATUS reads",
             BUSY_ROUNDS, after_writeback_rounds, status_reads);
    $display("flush_busy: groups taken at F-3 %0d, F-2 %0d, F-1 %0d, F %0d, F+1 %0d, F+2 %0d",
             accepted_at[0], accepted_at[1], accepted_at[2], accepted_at[3], accepted_at[4], accepted_at[5]);
    $display("flush_busy: last group before R at <F-3 %0d, F-3 %0d, F-2 %0d, F-1 %0d, F %0d, F+1 %0d, F+2 %0d",
             last_at[0], last_at[1], last_at[2], last_at[3], last_at[4], last_at[5], last_at[6]);
    $display("flush_busy: %0d completions of flushed entries dropped, %0d late ones sent, %0d at R+8 reused",
             dropped, late_sent, late_sent_reused);
    if (after_writeback_rounds == 0)
      fail("no round took a group after the flush entry's writeback");
    for (int o = -1; o <= 2; o++)
      if (last_at[o + 4] == 0)
        fail($sformatf("no round whose last group before R was taken at F%s%0d", o < 0 ? "-" : "+", o < 0 ? -o : o));
    if (dropped == 0)
      fail("no completion of a flushed entry was dropped");
  endtask

  // ==========================================================================
  // Run: STATUS reads around a flush walk
  // ==========================================================================

  // Three groups wait incomplete until a fault at the head flushes them.
  // Each round reads STATUS once, with the read address transferred at one
  // aclk edge from R-4 to R+10. The edge moves by one cycle a round, so R
  // falls on both parities of the aclk edges. Every field of a read must
  // come from one and the same cycle from T-3 to T, where T is the cycle
  // of the read address transfer.
  localparam int STATUS_HELD  = 3 * WIDTH;
  localparam int STATUS_FIRST = -4;
  localparam int STATUS_LAST  = 10;
  localparam int STATUS_AGE   = 3;

  function automatic logic [31:0] status_word(int occupancy, bit walk);
    logic [31:0] value;
    value      = '0;
    value[9:0] = 10'(occupancy);
    value[16]  = occupancy == 0;
    value[17]  = DEPTH_TB - occupancy < WIDTH;
    value[18]  = walk;
    return value;
  endfunction

  // STATUS in cycle c: the held entries until the walk ends, empty from R+8
  function automatic logic [31:0] status_in_cycle(longint c, longint redirect);
    if (c < redirect)
      return status_word(STATUS_HELD, 0);
    if (c < redirect + WALK_CYCLES)
      return status_word(STATUS_HELD, 1);
    return status_word(0, 0);
  endfunction

  function automatic string from_redirect(longint offset);
    return $sformatf("R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic test_status_walk();
    group_t       group;
    logic [31:0]  data;
    logic [1:0]   response;
    logic [31:0]  value;
    logic [31:0]  legal [$];
    bit           found;
    longint       head;
    longint       writeback;
    longint       planned;
    longint       redirect;
    longint       transfer;
    longint       offset;
    int           latency;
    int           flushes;
    int           waited;
    int           reads [STATUS_LAST - STATUS_FIRST + 1];

    cycle_limit = 3000;
    quiet_knobs();
    noise_pct   = 40;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);
    reads   = '{default: 0};
    latency = 0;

    // Round 0 reads nothing and measures the cycles from writeback to R
    for (int round = 0; round <= STATUS_LAST - STATUS_FIRST + 1; round++) begin
      wait_empty(200);

      // Three groups, none completed
      head = bench_tail;
      for (int g = 0; g < STATUS_HELD / WIDTH; g++) begin
        group       = normal_group(WIDTH, 2, 4);
        group.delay = {WIDTH{16'(HOLD)}};
        disp_queue.push_back(group);
      end
      waited = 0;
      while ((disp_queue.size() > 0 || disp_presenting) && waited < 100) begin
        run_cycle();
        waited++;
      end
      run(6);
      if (model.tail - model.head != STATUS_HELD)
        fail($sformatf("round %0d: %0d entries in flight, expected %0d", round, model.tail - model.head,
                       STATUS_HELD));

      // Fault at the head, with the read address planned for an aclk edge at R+offset
      offset    = STATUS_FIRST + round - 1;
      writeback = cycle + 8;
      if (round > 0 && (writeback + latency + offset) % 2 != 0)
        writeback++;
      planned = writeback + latency + offset;
      flushes = flush_count;
      direct_wb(writeback, 0, int'(head % DEPTH_TB), status_of(6'h05, 1));
      if (round > 0) begin
        while (cycle < planned - 2)
          run_cycle();
        wait_read(axi_read(REG_STATUS), data, response);
      end
      waited = 0;
      while (flush_count == flushes && waited < 100) begin
        run_cycle();
        waited++;
      end
      if (flush_count == flushes) begin
        fail($sformatf("round %0d: no redirect after the fault at the head", round));
        break;
      end
      redirect = walk_start;
      if (flush_first != head || flush_tail - flush_first != STATUS_HELD)
        fail($sformatf("round %0d: flush of positions %0d to %0d, expected %0d to %0d", round, flush_first,
                       flush_tail - 1, head, head + STATUS_HELD - 1));
      if (round == 0) begin
        latency = int'(redirect - writeback);
        continue;
      end
      if (redirect != writeback + latency)
        fail($sformatf("round %0d: R %0d cycles after the writeback, %0d in round 0", round,
                       redirect - writeback, latency));

      // Read address transfer T against R
      transfer = last_ar_fire_cycle;
      offset   = transfer - redirect;
      if (transfer != planned)
        fail($sformatf("round %0d: STATUS read address transferred at cycle %0d, planned %0d", round, transfer,
                       planned));
      if (offset >= STATUS_FIRST && offset <= STATUS_LAST)
        reads[offset - STATUS_FIRST]++;

      // STATUS of each cycle from T-3 to T
      legal.delete();
      for (longint c = transfer - STATUS_AGE; c <= transfer; c++) begin
        value = status_in_cycle(c, redirect);
        if (legal.size() == 0 || legal[legal.size() - 1] !== value)
          legal.push_back(value);
      end
      found = 0;
      foreach (legal[i])
        if (data === legal[i])
          found = 1;
      if (response !== 2'b00 || !found)
        fail($sformatf("STATUS %h (response %0d) read at %s, cycle %0d with R at %0d, expected one of %p", data,
                       response, from_redirect(offset), transfer, redirect, legal));
      $display("status_walk: read at %s returned %h", from_redirect(offset), data);
    end

    wait_empty(200);
    for (int o = STATUS_FIRST; o <= STATUS_LAST; o++)
      if (reads[o - STATUS_FIRST] == 0)
        fail($sformatf("no STATUS read transferred at %s", from_redirect(o)));
    $display("status_walk: R %0d cycles after the fault's writeback, %0d reads from %s to %s", latency,
             STATUS_LAST - STATUS_FIRST + 1, from_redirect(STATUS_FIRST), from_redirect(STATUS_LAST));
  endtask

  // ==========================================================================
  // Run: committed map after a core reset
  // ==========================================================================

  // Architectural registers written by the first group of the handful round
  localparam int HANDFUL [WIDTH] = '{0, 7, 8, 8, 31, 63, 2, 40};

  function automatic void check_model_map();
    for (int a = 0; a < ARCH_REGS; a++)
      if (model.map[a] !== PREG_W'(a))
        fail($sformatf("model map r%0d -> %0d after a core reset, expected %0d", a, model.map[a], a));
  endfunction

  function automatic logic [61:0] writer_payload(int arch, bit dest_valid, logic [PREG_W-1:0] preg);
    logic [61:0] payload;
    payload                            = random_payload(0);
    payload[F_ARCH_DEST_LSB +: ARCH_W] = ARCH_W'(arch);
    payload[F_DEST_VALID]              = dest_valid;
    payload[F_NEW_PREG_LSB +: PREG_W]  = preg;
    return payload;
  endfunction

  // A physical register that no architectural register holds after reset
  function automatic logic [PREG_W-1:0] fresh_preg();
    return PREG_W'($urandom_range(1023, ARCH_REGS));
  endfunction

  task automatic wait_retired(longint position, int limit);
    int waited;
    waited = 0;
    while (retire_next < position && waited < limit) begin
      run_cycle();
      waited++;
    end
    if (retire_next < position)
      fail($sformatf("position %0d did not retire in %0d cycles", position - 1, limit));
  endtask

  // Next walk against map_expected, cycle by cycle
  task automatic expect_walk(int limit);
    int waited;
    int arch;
    waited = 0;
    do begin
      run_cycle();
      waited++;
    end while (ret_restore !== 1'b1 && waited < limit);
    if (ret_restore !== 1'b1) begin
      fail($sformatf("no map walk within %0d cycles", limit));
      return;
    end
    for (int c = 0; c < WALK_CYCLES; c++) begin
      if (c > 0)
        run_cycle();
      for (int k = 0; k < WIDTH; k++) begin
        arch = c * WIDTH + k;
        if (ret_restore !== 1'b1 || ret_arch_dest[k*ARCH_W +: ARCH_W] !== ARCH_W'(arch)
            || ret_new_preg[k*PREG_W +: PREG_W] !== map_expected[arch])
          fail($sformatf("walk cycle %0d slot %0d: restore %b r%0d -> %0d, expected r%0d -> %0d", c, k,
                         ret_restore, ret_arch_dest[k*ARCH_W +: ARCH_W], ret_new_preg[k*PREG_W +: PREG_W],
                         arch, map_expected[arch]));
      end
    end
  endtask

  // Rounds 0 to 2 reset an empty buffer, then retire one writer of r1, a
  // handful of writers, or nothing before a flush. Rounds 3, 4 and 6 reset
  // in mid-traffic after most registers were written, round 5 in a walk;
  // the first group after each of them writes r3 and r60 and then flushes.
  task automatic test_map_reset();
    group_t             group;
    logic [PREG_W-1:0]  preg;
    longint             position;
    int                 written;
    int                 flushes;

    cycle_limit = 6000;
    quiet_knobs();
    noise_pct   = 30;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);
    check_model_map();

    for (int round = 0; round < 7; round++) begin
      // Core reset alone
      if (round < 3)
        wait_empty(300);
      else begin
        disp_auto       = 1;
        disp_full_pct   = 80;
        disp_idle_pct   = 5;
        delay_min       = 2;
        delay_max       = 10;
        mispredict_rate = 15;
        fault_rate      = 5;
        serial_rate     = 20;
        reserved_rate   = 50;
        axi_random      = 1;
        if (round == 5) begin
          group           = normal_group(WIDTH, 2, 4);
          group.status[4] = status_of(CAUSE_MISPREDICT, 0);
          disp_queue.push_back(group);
          flushes = flush_count;
          while (flush_count == flushes)
            run_cycle();
          run(3);
        end else
          run(150 + 41 * round);
        written = 0;
        for (int a = 0; a < ARCH_REGS; a++)
          written += committed_map[a] != PREG_W'(a);
        $display("map_reset: round %0d, core reset with %0d of %0d registers written", round, written, ARCH_REGS);
        if (round != 5 && written < ARCH_REGS * 3 / 4)
          fail($sformatf("only %0d registers written before the reset", written));
        quiet_knobs();
      end
      rst_n_next = 0;
      disp_queue.delete();
      disp_presenting = 0;
      run(3 + round % 3);
      rst_n_next = 1;
      run(3);
      check_model_map();
      for (int a = 0; a < ARCH_REGS; a++)
        map_expected[a] = PREG_W'(a);

      case (round)
        0: begin
          // One writer of r1 retires alone, then a mispredict that writes nothing
          group            = normal_group(1, 2, 4);
          preg             = fresh_preg();
          group.payload[0] = writer_payload(1, 1, preg);
          position         = bench_tail;
          dispatch_now(group, 50);
          wait_retired(position + 1, 60);
          map_expected[1]  = preg;
          group            = normal_group(2, 2, 4);
          group.payload[0] = writer_payload(5, 0, fresh_preg());
          group.payload[1] = writer_payload(9, 0, fresh_preg());
          group.status[1]  = status_of(CAUSE_MISPREDICT, 0);
          dispatch_now(group, 50);
        end
        1: begin
          // A handful of writers, r8 twice in one group and r7 in two groups;
          // the mispredict writes r50, the flushed entries r1 and r9
          group = normal_group(WIDTH, 2, 4);
          for (int k = 0; k < WIDTH; k++) begin
            preg             = fresh_preg();
            group.payload[k] = writer_payload(HANDFUL[k], k != 6, preg);
            if (k != 6)
              map_expected[HANDFUL[k]] = preg;
          end
          dispatch_now(group, 50);
          group            = normal_group(4, 2, 4);
          preg             = fresh_preg();
          group.payload[0] = writer_payload(7, 1, preg);
          map_expected[7]  = preg;
          preg             = fresh_preg();
          group.payload[1] = writer_payload(50, 1, preg);
          map_expected[50] = preg;
          group.status[1]  = status_of(CAUSE_MISPREDICT, 0);
          group.payload[2] = writer_payload(1, 1, fresh_preg());
          group.payload[3] = writer_payload(9, 1, fresh_preg());
          dispatch_now(group, 50);
        end
        2: begin
          // Fault at the head before anything retires
          group = normal_group(WIDTH, 2, 4);
          for (int k = 0; k < WIDTH; k++)
            group.payload[k] = writer_payload(10 + k, 1, fresh_preg());
          group.status[0] = status_of(6'h0E, 1);
          dispatch_now(group, 50);
        end
        default: begin
          // First group after the reset: r3 and r60, then a flush at slot 2
          group = normal_group(WIDTH, 2, 4);
          for (int k = 0; k < WIDTH; k++)
            group.payload[k] = writer_payload(k + 1, 1, fresh_preg());
          preg             = fresh_preg();
          group.payload[0] = writer_payload(3, 1, preg);
          map_expected[3]  = preg;
          preg             = fresh_preg();
          group.payload[1] = writer_payload(60, 1, preg);
          map_expected[60] = preg;
          group.payload[2] = writer_payload(2, 0, fresh_preg());
          group.status[2]  = (round == 6) ? status_of(6'h2B, 1) : status_of(CAUSE_MISPREDICT, 0);
          dispatch_now(group, 50);
        end
      endcase
      expect_walk(100);
    end
    wait_empty(300);
  endtask

  // ==========================================================================
  // Run: fault, replay, mispredict and serializing at every slot
  // ==========================================================================

  task automatic test_events();
    group_t       group;
    logic [7:0]   status;
    longint       special_position;
    bit           fault_valid;
    bit           fault_overflow;
    logic [5:0]   fault_cause;
    int           fault_index;
    logic [28:0]  fault_pc;

    cycle_limit = 14000;
    quiet_knobs();
    noise_pct   = 60;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);
    fault_valid    = 0;
    fault_overflow = 0;

    for (int kind = 0; kind < 7; kind++)
      for (int slot = 0; slot < WIDTH; slot++) begin
        // Vary the head bank under the group
        align_tail(int'(model.tail % DEPTH_TB) + $urandom_range(7));
        wait_empty(200);
        group = normal_group(WIDTH, 2, 12);
        for (int k = 0; k < WIDTH; k++)
          group.payload[k][F_DEST_VALID] = $urandom_range(3) != 0;
        case (kind)
          0: status = status_of(6'($urandom_range(6'h1F, 6'h02)), 1);
          1: status = status_of(CAUSE_REPLAY, 1);
          2: status = status_of(CAUSE_MISPREDICT, 0);
          3: status = status_of(CAUSE_NONE, 0);
          4: status = status_of(6'($urandom_range(1)), 1);
          5: status = status_of(CAUSE_MISPREDICT, 0);
          default: status = status_of(6'($urandom_range(6'h3F, 6'h02)), 0);
        endcase
        group.status[slot] = status;
        if (kind == 3 || kind == 5)
          group.payload[slot][F_SERIALIZING] = 1;
        if (kind == 6)
          group.payload[(slot + 3) % WIDTH][F_SERIALIZING] = 1;
        special_position = model.tail + slot;
        disp_queue.push_back(group);
        disp_queue.push_back(normal_group(WIDTH, 2, 12));
        disp_queue.push_back(normal_group($urandom_range(WIDTH, 1), 2, 12));
        wait_empty(300);

        // Fault capture: first event kept, later ones set overflow
        if (status[S_FAULT]) begin
          if (!fault_valid) begin
            fault_valid = 1;
            fault_cause = status[S_CAUSE_LSB +: CAUSE_W];
            fault_index = int'(special_position % DEPTH_TB);
            fault_pc    = group.payload[slot][F_PC_LSB +: PC_W];
          end else
            fault_overflow = 1;
        end
        if (status[S_FAULT] && $urandom_range(2) == 0) begin
          check_fault_registers(fault_valid, fault_overflow, fault_cause, fault_index, fault_pc);
          if (fault_valid && $urandom_range(1)) begin
            write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
            run(12);
            fault_valid    = 0;
            fault_overflow = 0;
          end
        end
      end
    check_fault_registers(fault_valid, fault_overflow, fault_cause, fault_index, fault_pc);

    // Events at random under traffic
    disp_auto       = 1;
    disp_full_pct   = 60;
    disp_idle_pct   = 10;
    delay_min       = 2;
    delay_max       = 14;
    mispredict_rate = 40;
    fault_rate      = 20;
    serial_rate     = 60;
    reserved_rate   = 100;
    axi_random      = 1;
    bready_pct      = 70;
    rready_pct      = 70;
    run(2500);
    disp_auto = 0;
    wait_empty(600);
  endtask

  // ==========================================================================
  // Run: collisions on one entry
  // ==========================================================================

  task automatic test_collide();
    group_t       group;
    longint       base;
    int           low_port;
    int           high_port;
    int           index;
    logic [7:0]   low_status;
    logic [7:0]   high_status;
    longint       transfer_cycle;

    cycle_limit = 6000;
    quiet_knobs();
    noise_pct   = 0;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);

    // Two or three ports name one entry in one cycle: the highest port wins
    for (int round = 0; round < 48; round++) begin
      align_tail(int'(model.tail % DEPTH_TB) + $urandom_range(7));
      wait_empty(200);
      group = normal_group(WIDTH, 3, 8);
      group.delay[round % WIDTH] = 16'(HOLD);
      base = model.tail;
      dispatch_now(group, 50);
      index     = int'((base + round % WIDTH) % DEPTH_TB);
      low_port  = $urandom_range(WB_PORTS - 2);
      high_port = $urandom_range(WB_PORTS - 1, low_port + 1);
      if (round % 4 == 0) begin
        low_port  = 0;
        high_port = WB_PORTS - 1;
      end
      case (round % 3)
        0: begin low_status = status_of(CAUSE_NONE, 0);   high_status = 8'h00; end
        1: begin low_status = 8'hFC;                      high_status = status_of(CAUSE_NONE, 0); end
        default: begin low_status = status_of(6'h07, 1);  high_status = status_of(CAUSE_MISPREDICT, 0); end
      endcase
      direct_wb(cycle + 4, low_port, index, low_status);
      direct_wb(cycle + 4, high_port, index, high_status);
      if (round % 5 == 0 && high_port - low_port > 1)
        direct_wb(cycle + 4, low_port + 1, index, status_of(6'h09, 1));
      run(20);
      if (!high_status[S_COMPLETE])
        direct_wb(cycle + 1, $urandom_range(WB_PORTS - 1), index, status_of(CAUSE_NONE, 0));
      wait_empty(200);
    end

    // Writebacks that meet the allocation of their entry. A writeback in
    // the transfer cycle A0 is cleared by the allocation; one in A0+1 is
    // written after the clear (pipeline of the specification, 4.2).
    for (int round = 0; round < 24; round++) begin
      align_tail(int'(model.tail % DEPTH_TB) + $urandom_range(7));
      wait_empty(200);
      group = normal_group(WIDTH, 12, 16);
      base  = model.tail;

      // Before the transfer the entries are free
      for (int k = 0; k < 4; k++)
        direct_wb(cycle + 1, WIDTH + k, int'((base + k * 2) % DEPTH_TB), status_of(6'h05, 1));
      run(1);
      transfer_cycle = cycle + 1;
      disp_queue.push_back(group);
      for (int k = 0; k < WIDTH; k++)
        if (k % 2 == round % 2 || round % 3 == 0)
          direct_wb(transfer_cycle, k, int'((base + k) % DEPTH_TB), status_of(CAUSE_NONE, 0));
      run(1);
      if (last_disp_fire_cycle != transfer_cycle)
        fail($sformatf("collision group transferred at %0d, expected %0d", last_disp_fire_cycle, transfer_cycle));
      if (round % 4 == 1)
        for (int k = 0; k < 4; k++)
          direct_wb(transfer_cycle + 1, WIDTH + k, int'((base + 4 + k) % DEPTH_TB), status_of(CAUSE_NONE, 0));
      run(30);
      wait_empty(200);
    end

    // Writebacks to entries that are not allocated
    disp_auto     = 1;
    disp_full_pct = 50;
    disp_idle_pct = 20;
    delay_min     = 2;
    delay_max     = 10;
    noise_pct     = 100;
    axi_random    = 1;
    run(800);
    disp_auto = 0;
    wait_empty(300);
  endtask

  // ==========================================================================
  // Run: every status from every port into every entry, a mispredict and a
  // fault at every index, then sparse traffic
  // ==========================================================================

  // Full groups whose entries complete a fixed three cycles after their
  // transfer, each on its own port. Over 72 laps of the window every entry
  // takes each of six statuses from each port: a plain completion, in which
  // a fault or mispredict bit stuck at 1 shows, and the five reserved
  // causes one bit away from a mispredict, in which that bit stuck at 0
  // makes one. In lap b of the first eight, every entry of bank b is
  // serializing, so each entry's serializing copy is loaded with 1 and
  // then with 0. Groups start at index 0 after the reset, so slot k is
  // bank k. Noise stays off, as a repeated status would hide a lost bit.
  localparam int STATUS_KINDS = 6;
  localparam int PORT_LAPS    = WB_PORTS * STATUS_KINDS;
  localparam int PORT_DELAY   = 3;

  task automatic port_status_sweep();
    group_t      group;
    longint      position;
    int          index;
    int          lap;
    int          kind;
    logic [7:0]  status;

    for (int g = 0; g < PORT_LAPS * DEPTH_TB / WIDTH; g++) begin
      group = normal_group(WIDTH, 2, 2);
      lap   = g * WIDTH / DEPTH_TB;
      for (int k = 0; k < WIDTH; k++) begin
        group.delay[k]                  = 16'(HOLD);
        group.payload[k][F_SERIALIZING] = lap < NUM_BANKS && k == lap;
      end
      disp_queue.push_back(group);
    end
    while (disp_queue.size() > 0 || disp_presenting) begin
      run_cycle();
      for (int k = 0; k < model.last_transfer_count; k++) begin
        position = model.last_transfer_pos + k;
        index    = int'(position % DEPTH_TB);
        lap      = int'(position / DEPTH_TB);
        kind     = (index + lap / WB_PORTS) % STATUS_KINDS;
        status   = (kind == 0) ? status_of(CAUSE_NONE, 0) : near_mispredict_status(kind - 1);
        direct_wb(cycle + PORT_DELAY, (index + lap) % WB_PORTS, index, status);
      end
    end
    wait_empty(200);
  endtask

  // One-entry groups, each completed on a port that rotates with the row,
  // so that every entry decides a flush of each kind once
  task automatic test_entries();
    group_t       group;
    int           index;
    int           flushes;
    logic [7:0]   status;

    cycle_limit = 2 * DEPTH_TB * 18 + PORT_LAPS * DEPTH_TB / WIDTH + 5000;
    quiet_knobs();
    noise_pct   = 0;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);
    port_status_sweep();

    noise_pct = 30;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < DEPTH_TB; step++) begin
        group = normal_group(1, 2, 2);
        group.delay[0] = 16'(HOLD);
        index = int'(model.tail % DEPTH_TB);
        if (kind == 0)
          status = status_of(CAUSE_MISPREDICT, 0);
        else
          status = status_of(((index / 8) % 2) ? 6'h15 : 6'h2A, 1);
        flushes = model.flush_log.size();
        dispatch_now(group, 40);
        direct_wb(cycle + 2, (index / 8 + kind * 5) % WB_PORTS, index, status);
        while (model.flush_log.size() == flushes || model.flush_active)
          run_cycle();
      end

    // Sparse traffic: the head often waits for its completion
    disp_auto       = 1;
    disp_full_pct   = 30;
    disp_idle_pct   = 65;
    delay_min       = 2;
    delay_max       = 48;
    mispredict_rate = 30;
    fault_rate      = 20;
    serial_rate     = 150;
    reserved_rate   = 2000;
    noise_pct       = 60;
    axi_random      = 1;
    run(2500);
    disp_auto = 0;
    wait_empty(600);
  endtask

  // ==========================================================================
  // Run: every cause bit through every port pair into every entry
  // ==========================================================================

  // Each pass takes eight laps of the window in rounds that end in a
  // mispredict, so every entry is the mispredict once a pass and, in its
  // other laps, takes a plain completion and the five reserved causes one
  // bit from a mispredict. All eight writes of a pass reach the entry
  // through one port pair. A cause bit of that pair's select stuck at 1, or
  // bit 0 stuck at 0, retires the mispredict as a plain completion; the
  // other stuck values turn a completion into a mispredict. A round takes
  // 14 cycles from its transfer to the next one at R+8, so the number of
  // passes follows the window depth within a cycle budget that keeps the
  // netlist runs short. Faults with complementary causes on every port
  // close the run.
  localparam int PAIRS        = WB_PORTS / 2;
  localparam int CAUSE_KINDS  = 6;
  localparam int ROUND_CYCLES = 14;
  localparam int ROUND_LIMIT  = 40;
  localparam int FAULT_ROUNDS = 8 * WB_PORTS;
  localparam int CAUSE_CYCLES = 28500;
  localparam int PASS_BUDGET  = (CAUSE_CYCLES - FAULT_ROUNDS * (ROUND_CYCLES + 1)) / (ROUND_CYCLES * DEPTH_TB);
  localparam int CAUSE_PASSES = (PASS_BUDGET < PAIRS) ? PASS_BUDGET : PAIRS;

  bit [CAUSE_KINDS-1:0]  kinds_seen      [DEPTH_TB][PAIRS];
  bit                    mispredict_seen [DEPTH_TB][PAIRS];
  bit [1:0]              fault_seen      [WB_PORTS];

  // The pair moves by one a pass, one a bank and three a row. Eight
  // consecutive entries then never need more than the two ports of a pair,
  // across the wrap too, and the four partitions take one status entry on
  // pairs two apart, so its four copies meet every pair from two passes on.
  function automatic int cause_pair(int index, int pass);
    return (index % NUM_BANKS + 3 * (index / NUM_BANKS) + pass) % PAIRS;
  endfunction

  // Port of the pair for all writes of a pass. Banks 6 and 7 share their
  // row's pairs with banks 0 and 1, so they start on the other port.
  function automatic int cause_side(int index, int pass);
    return ((index % NUM_BANKS) / PAIRS + index / NUM_BANKS + pass) % 2;
  endfunction

  function automatic logic [7:0] kind_status(int kind);
    return (kind == 0) ? status_of(CAUSE_NONE, 0) : near_mispredict_status(kind - 1);
  endfunction

  // Mispredict in the lap whose rounds end on the entry's bank
  function automatic logic [7:0] pass_status(int index, int pass, int lap);
    int turn;
    turn = (index % NUM_BANKS - lap + NUM_BANKS) % NUM_BANKS;
    if (turn == 0)
      return status_of(CAUSE_MISPREDICT, 0);
    return kind_status((turn - 1 + index / NUM_BANKS + pass) % CAUSE_KINDS);
  endfunction

  function automatic void record_cause(int index, int port, logic [7:0] status);
    if (status[S_FAULT])
      fault_seen[port][status[S_CAUSE_LSB +: CAUSE_W] == 6'h2A] = 1;
    else if (status == status_of(CAUSE_MISPREDICT, 0))
      mispredict_seen[index][port / 2] = 1;
    else
      for (int kind = 0; kind < CAUSE_KINDS; kind++)
        if (status == kind_status(kind))
          kinds_seen[index][port / 2][kind] = 1;
  endfunction

  // One round: groups from the tail up to the flush entry, which comes
  // last, every entry completed in the cycle after its transfer. The
  // redirect must name the flush entry at R.
  task automatic cause_round(logic [7:0] statuses [$], int ports [$], output bit ok);
    group_t             group;
    bit [WB_PORTS-1:0]  taken;
    logic [7:0]         flush_status;
    logic [PC_W-1:0]    flush_pc;
    longint             first;
    longint             target;
    longint             position;
    longint             expected;
    bit                 fault;
    int                 count;
    int                 size;
    int                 last_size;
    int                 offset;
    int                 index;
    int                 slot;
    int                 flushes;
    int                 waited;

    ok           = 1;
    count        = statuses.size();
    first        = bench_tail;
    target       = first + count - 1;
    flush_status = statuses[count - 1];
    fault        = flush_status[S_FAULT];

    // Groups of up to eight, the first one short; two entries of one group
    // on one pair take its two ports
    offset = 0;
    size   = count - WIDTH * ((count - 1) / WIDTH);
    while (offset < count) begin
      group = normal_group(size, 2, 2);
      taken = '0;
      for (int k = 0; k < size; k++) begin
        group.delay[k] = 16'(HOLD);
        if (taken[ports[offset + k]])
          ports[offset + k] = ports[offset + k] ^ 1;
        if (taken[ports[offset + k]]) begin
          fail($sformatf("cause_paths: three entries of one group on pair %0d", ports[offset + k] / 2));
          ok = 0;
        end
        taken[ports[offset + k]] = 1;
      end
      flush_pc  = group.payload[size - 1][F_PC_LSB +: PC_W];
      last_size = size;
      disp_queue.push_back(group);
      offset += size;
      size    = WIDTH;
    end

    // Completions
    flushes  = flush_count;
    expected = -1;
    waited   = 0;
    while (flush_count == flushes && waited < ROUND_LIMIT) begin
      run_cycle();
      waited++;
      for (int k = 0; k < model.last_transfer_count; k++) begin
        position = model.last_transfer_pos + k;
        index    = int'(position % DEPTH_TB);
        slot     = int'(position - first);
        direct_wb(cycle + 1, ports[slot], index, statuses[slot]);
        record_cause(index, ports[slot], statuses[slot]);
        if (position == target)
          expected = cycle + 6 + longint'(fault && last_size > 1);
      end
    end

    // Redirect
    index = int'(target % DEPTH_TB);
    if (flush_count == flushes) begin
      fail($sformatf("cause_paths: no redirect for cause %h fault %b at index %0d through port %0d",
                     flush_status[S_CAUSE_LSB +: CAUSE_W], fault, index, ports[count - 1]));
      ok = 0;
      return;
    end
    if (walk_start != expected || redirect_index_seen !== INDEX_W'(index)
        || redirect_cause_seen !== flush_status[S_CAUSE_LSB +: CAUSE_W] || redirect_pc_seen !== flush_pc) begin
      fail($sformatf("cause_paths: redirect at %0d, index %0d, cause %h; expected %0d, %0d, %h, port %0d",
                     walk_start, redirect_index_seen, redirect_cause_seen, expected, index,
                     flush_status[S_CAUSE_LSB +: CAUSE_W], ports[count - 1]));
      ok = 0;
    end
  endtask

  task automatic test_cause_paths();
    logic [7:0]   statuses [$];
    int           ports [$];
    longint       start;
    longint       target;
    longint       offset;
    logic [5:0]   cause;
    logic [5:0]   first_cause;
    int           first_index;
    logic [28:0]  first_pc;
    int           index;
    int           pass;
    int           lap;
    int           port;
    int           size;
    int           covered;
    int           copies_covered;
    int           fault_ports;
    bit           any_copy;
    bit           ok;

    cycle_limit = CAUSE_PASSES * (ROUND_CYCLES * DEPTH_TB + NUM_BANKS) + FAULT_ROUNDS * (ROUND_CYCLES + 2) + 600;
    quiet_knobs();
    noise_pct  = 0;
    bready_pct = 100;
    rready_pct = 100;
    for (int i = 0; i < DEPTH_TB; i++)
      for (int q = 0; q < PAIRS; q++) begin
        kinds_seen[i][q]      = '0;
        mispredict_seen[i][q] = 0;
      end
    for (int p = 0; p < WB_PORTS; p++)
      fault_seen[p] = '0;
    first_cause = '0;
    first_index = 0;
    first_pc    = '0;
    reset_both(5);

    // Mispredict rounds, positions counted from the tail at the start
    start = bench_tail;
    ok    = 1;
    for (int p = 0; p < CAUSE_PASSES && ok; p++) begin
      for (int l = 0; l < NUM_BANKS && ok; l++)
        for (int row = 0; row < ENTRIES_PER_BANK && ok; row++) begin
          target = start + longint'(p * NUM_BANKS + l) * DEPTH_TB + longint'(row * NUM_BANKS + l);
          statuses.delete();
          ports.delete();
          for (longint position = bench_tail; position <= target; position++) begin
            offset = position - start;
            pass   = int'(offset / (NUM_BANKS * DEPTH_TB));
            lap    = int'(offset / DEPTH_TB) % NUM_BANKS;
            index  = int'(position % DEPTH_TB);
            statuses.push_back(pass_status(index, pass, lap));
            ports.push_back(2 * cause_pair(index, pass) + cause_side(index, pass));
            if ((pass_status(index, pass, lap) == status_of(CAUSE_MISPREDICT, 0)) != (position == target)) begin
              fail($sformatf("cause_paths: round to %0d has a mispredict at position %0d", target, position));
              ok = 0;
            end
          end
          if (statuses.size() == 0 || statuses.size() > 2 * WIDTH) begin
            fail($sformatf("cause_paths: round of %0d entries", statuses.size()));
            ok = 0;
          end
          if (ok)
            cause_round(statuses, ports, ok);
        end
      $display("cause_paths: pass %0d ends at cycle %0d", p, cycle);
    end

    // Fault rounds, each port with both causes
    for (int round = 0; round < FAULT_ROUNDS && ok; round++) begin
      size  = 1 + (3 * round) % WIDTH;
      port  = round % WB_PORTS;
      cause = ((round / WB_PORTS) % 2 == 0) ? 6'h15 : 6'h2A;
      statuses.delete();
      ports.delete();
      for (int k = 0; k < size - 1; k++) begin
        statuses.push_back(kind_status((round + k) % CAUSE_KINDS));
        ports.push_back((port + 1 + k) % WB_PORTS);
      end
      statuses.push_back(status_of(cause, 1));
      ports.push_back(port);
      index = int'((bench_tail + size - 1) % DEPTH_TB);
      cause_round(statuses, ports, ok);
      if (round == 0) begin
        first_cause = cause;
        first_index = index;
        first_pc    = redirect_pc_seen;
      end
    end
    wait_empty(100);
    if (ok)
      check_fault_registers(1, 1, first_cause, first_index, first_pc);

    // Coverage of the stimulus
    covered        = 0;
    copies_covered = 0;
    fault_ports    = 0;
    for (int i = 0; i < DEPTH_TB; i++)
      for (int q = 0; q < PAIRS; q++)
        covered += mispredict_seen[i][q] && kinds_seen[i][q] == '1;
    for (int bank = 0; bank < BANKS_PER_PART; bank++)
      for (int row = 0; row < ENTRIES_PER_BANK; row++)
        for (int q = 0; q < PAIRS; q++) begin
          any_copy = 0;
          for (int part = 0; part < NUM_PARTITIONS; part++) begin
            index     = row * NUM_BANKS + part * BANKS_PER_PART + bank;
            any_copy |= mispredict_seen[index][q] && kinds_seen[index][q] == '1;
          end
          copies_covered += any_copy;
        end
    for (int p = 0; p < WB_PORTS; p++)
      fault_ports += fault_seen[p] == 2'b11;
    $display("cause_paths: %0d passes, %0d of %0d entry and pair combinations, %0d of %0d in the partition",
             CAUSE_PASSES, covered, DEPTH_TB * PAIRS, copies_covered, BANKS_PER_PART * ENTRIES_PER_BANK * PAIRS);
    $display("cause_paths: %0d of %0d ports with faults of both causes", fault_ports, WB_PORTS);
    if (ok && covered != DEPTH_TB * CAUSE_PASSES)
      fail($sformatf("cause_paths: %0d entry and pair combinations covered, expected %0d", covered,
                     DEPTH_TB * CAUSE_PASSES));
    if (ok && CAUSE_PASSES >= 2 && copies_covered != BANKS_PER_PART * ENTRIES_PER_BANK * PAIRS)
      fail($sformatf("cause_paths: %0d partition entry and pair combinations covered, expected %0d", copies_covered,
                     BANKS_PER_PART * ENTRIES_PER_BANK * PAIRS));
    if (ok && fault_ports != WB_PORTS)
      fail($sformatf("cause_paths: %0d ports with both fault causes, expected %0d", fault_ports, WB_PORTS));
  endtask

  // ==========================================================================
  // Run: AXI4-Lite registers
  // ==========================================================================

  task automatic test_axi();
    logic [31:0]  data;
    logic [1:0]   response;
    logic [31:0]  scratch;
    logic [11:0]  address;
    group_t       group;
    longint       fault_position;
    int           id_read;
    int           id_write;
    bit           captured [$];
    int           offset;
    logic [28:0]  first_pc;
    longint       wb_cycle;
    longint       write_edge;

    cycle_limit = 9000;
    quiet_knobs();
    noise_pct   = 30;
    bready_pct  = 100;
    rready_pct  = 100;
    reset_both(5);

    // Every register after reset
    for (int a = 0; a <= REG_MC_COUNT; a += 4)
      read_register(12'(a), data);
    read_register(REG_ID, data);
    if (data !== {16'h524F, 8'h0A, 8'(ENTRIES_PER_BANK)})
      fail($sformatf("ID %h", data));

    // SCRATCH with every strobe pattern
    scratch = 32'h0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] value;
      value = $urandom;
      write_register(REG_SCRATCH, value, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          scratch[b*8 +: 8] = value[b*8 +: 8];
      read_register(REG_SCRATCH, data);
      if (data !== scratch)
        fail($sformatf("SCRATCH %h, expected %h", data, scratch));
    end

    // CTRL strobes and read-only registers
    write_register(REG_CTRL, 32'hFFFF_FFFE, 4'hE);
    write_register(REG_CTRL, 32'h0000_0000, 4'h1);
    read_register(REG_CTRL, data);
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
    read_register(REG_CTRL, data);
    for (int a = 0; a <= REG_MC_COUNT; a += 4)
      if (a != REG_CTRL && a != REG_SCRATCH && a != REG_FAULT_STATUS)
        write_register(12'(a), $urandom, 4'hF);
    for (int a = 0; a <= REG_MC_COUNT; a += 4)
      read_register(12'(a), data);

    // Unaligned and unmapped addresses
    for (int i = 0; i < 24; i++) begin
      case (i % 3)
        0:       address = 12'($urandom_range(11) * 4 + $urandom_range(3, 1));
        1:       address = 12'($urandom_range(1023, 12) * 4);
        default: address = 12'($urandom_range(4095, 12'h030));
      endcase
      wait_write(axi_write(address, $urandom, 4'($urandom)));
      wait_read(axi_read(address), data, response);
      if (response !== 2'b10 && !(address[1:0] == 0 && address <= REG_MC_COUNT))
        fail($sformatf("read of %h answered %0d", address, response));
    end
    read_register(REG_SCRATCH, data);

    // Read and write of one register accepted at one edge
    for (int i = 0; i < 6; i++) begin
      address  = (i % 2) ? REG_CTRL : REG_SCRATCH;
      id_write = axi_write(address, (i % 2) ? 32'(i % 4 == 1) : $urandom, 4'hF);
      axi_write_queue[axi_write_queue.size() - 1].split = 0;
      id_read  = axi_read(address);
      wait_read(id_read, data, response);
      wait_write(id_write);
      if (last_ar_fire_cycle != last_aw_fire_cycle)
        fail("read and write were not accepted at one edge");
    end
    write_register(REG_CTRL, 32'h1, 4'h1);

    // Slow response acceptance holds the next transfer
    bready_pct = 20;
    rready_pct = 20;
    for (int i = 0; i < 12; i++) begin
      void'(axi_write(REG_SCRATCH, $urandom, 4'($urandom)));
      void'(axi_read(12'($urandom_range(11) * 4)));
    end
    run(200);
    bready_pct = 100;
    rready_pct = 100;
    run(20);

    // Occupancy and RETIRED with a quiet, stalled buffer
    group = normal_group(WIDTH, 2, 4);
    group.delay[0] = 16'(HOLD);
    dispatch_now(group, 50);
    dispatch_now(normal_group(5, 2, 4), 50);
    run(10);
    read_register(REG_STATUS, data);
    if (data !== 32'd13)
      fail($sformatf("STATUS %h with 13 entries", data));
    release_held(status_of(CAUSE_NONE, 0), 0);
    wait_empty(100);
    read_register(REG_RETIRED, data);
    if (data !== 32'(total_retired))
      fail($sformatf("RETIRED %0d, expected %0d", data, total_retired));

    // Capture, W1C with and without the strobe, overflow
    group = normal_group(WIDTH, 2, 6);
    group.status[0] = status_of(6'h2A, 1);
    fault_position  = model.tail;
    dispatch_now(group, 50);
    wait_empty(100);
    first_pc = group.payload[0][F_PC_LSB +: PC_W];
    check_fault_registers(1, 0, 6'h2A, int'(fault_position % DEPTH_TB), first_pc);
    write_register(REG_FAULT_STATUS, 32'h0, 4'hF);
    write_register(REG_FAULT_STATUS, 32'h1, 4'hE);
    run(12);
    check_fault_registers(1, 0, 6'h2A, int'(fault_position % DEPTH_TB), first_pc);
    dispatch_now(normal_group(3, 2, 4), 50);
    group.status[0] = status_of(6'h11, 1);
    group.payload[0][F_PC_LSB +: PC_W] = 29'($urandom);
    dispatch_now(group, 50);
    wait_empty(100);
    check_fault_registers(1, 1, 6'h2A, int'(fault_position % DEPTH_TB), first_pc);
    write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
    run(12);
    check_fault_registers(0, 0, 0, 0, 0);

    // Capture disabled
    write_register(REG_CTRL, 32'h0, 4'h1);
    run(12);
    group.status[0] = status_of(6'h12, 1);
    dispatch_now(group, 50);
    wait_empty(100);
    check_fault_registers(0, 0, 0, 0, 0);
    write_register(REG_CTRL, 32'h1, 4'h1);
    run(12);

    // Overflow is set whatever capture_enable is
    group.status[0] = status_of(6'h14, 1);
    fault_position  = model.tail;
    first_pc        = group.payload[0][F_PC_LSB +: PC_W];
    dispatch_now(group, 50);
    wait_empty(100);
    write_register(REG_CTRL, 32'h0, 4'h1);
    run(12);
    group.status[0] = status_of(6'h15, 1);
    group.payload[0][F_PC_LSB +: PC_W] = 29'($urandom);
    dispatch_now(group, 50);
    wait_empty(100);
    check_fault_registers(1, 1, 6'h14, int'(fault_position % DEPTH_TB), first_pc);
    write_register(REG_CTRL, 32'h1, 4'h1);
    write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
    run(12);
    check_fault_registers(0, 0, 0, 0, 0);

    // Clear against capture, the clear's AXI edge swept from 12 cycles
    // before the redirect cycle R to 12 after. A clear that takes effect
    // at or before the capture keeps the new fault, a later one removes
    // it. The core cycle in which a clear takes effect is not specified,
    // so the model accepts either outcome here and the sweep must change
    // its outcome exactly once.
    for (offset = -12; offset <= 12; offset++) begin
      logic [31:0] status_value;
      wait_empty(100);
      group = normal_group(WIDTH, 2, 3);
      group.delay[0]  = 16'(HOLD);
      group.status[0] = status_of(6'h13, 1);
      fault_position  = model.tail;
      dispatch_now(group, 50);
      run(4);
      model.fault_loose = 1;

      // Writeback at X, flush decided at X+2, redirect R = X+5
      wb_cycle   = cycle + 20;
      wb_cycle  += (wb_cycle + 5 + offset) % 2;
      write_edge = wb_cycle + 5 + offset;
      direct_wb(wb_cycle, 0, int'(fault_position % DEPTH_TB), status_of(6'h13, 1));
      while (cycle < write_edge - 2)
        run_cycle();
      id_write = axi_write(REG_FAULT_STATUS, 32'h1, 4'h1);
      axi_write_queue[axi_write_queue.size() - 1].split = 0;
      wait_write(id_write);
      if (last_aw_fire_cycle != write_edge)
        fail($sformatf("clear accepted at %0d, expected %0d", last_aw_fire_cycle, write_edge));
      wait_empty(100);
      run(12);
      read_register(REG_FAULT_STATUS, status_value);
      captured.push_back(status_value[0]);
      if (status_value[1])
        fail("overflow set after a clear and a single fault");
      write_register(REG_FAULT_STATUS, 32'h1, 4'h1);
      run(12);
      model.fault_loose = 0;
      check_fault_registers(0, 0, 0, 0, 0);
    end
    $display("axi: FAULT_STATUS.valid after a clear swept from R-12 to R+12: %p", captured);
    for (int i = 1; i < captured.size(); i++)
      if (captured[i] > captured[i - 1])
        fail($sformatf("capture against clear is not monotonic in the offset: %p", captured));
    if (captured[0] != 1 || captured[captured.size() - 1] != 0)
      fail($sformatf("capture against clear never changes outcome: %p", captured));

    // Registers under traffic
    disp_auto     = 1;
    disp_full_pct = 60;
    delay_min     = 2;
    delay_max     = 12;
    axi_random    = 1;
    bready_pct    = 60;
    rready_pct    = 60;
    run(1200);
    disp_auto = 0;
    wait_empty(400);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Every bench variable is set here: gate-level runs start from random state
    rst_n          = 1;
    aresetn        = 1;
    scan_en        = 0;
    scan_mode      = 0;
    scan_in        = '0;
    disp_valid     = '0;
    disp_payload   = '0;
    wb_valid       = '0;
    wb_index       = '0;
    wb_status      = '0;
    axi_awvalid    = 0;
    axi_awaddr     = '0;
    axi_wvalid     = 0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_bready     = 0;
    axi_arvalid    = 0;
    axi_araddr     = '0;
    axi_rready     = 0;
    rst_n_next     = 0;
    aresetn_next   = 0;
    errors         = 0;
    armed          = 0;
    cycle          = 0;
    cycle_limit    = 20000;
    driver_started = 0;
    disp_presenting = 0;
    disp_auto      = 0;
    disp_full_pct  = 100;
    disp_idle_pct  = 0;
    delay_min      = 2;
    delay_max      = 12;
    mispredict_rate = 0;
    fault_rate     = 0;
    serial_rate    = 0;
    reserved_rate  = 0;
    transfers      = 0;
    flush_seen     = 0;
    noise_pct      = 0;
    late_retime    = 0;
    late_sent      = 0;
    late_sent_reused = 0;
    dropped        = 0;
    flush_count    = 0;
    redirect_cause_seen = '0;
    redirect_index_seen = '0;
    redirect_pc_seen    = '0;
    flush_first    = 0;
    flush_tail     = 0;
    disp_index_seen      = '0;
    last_retired_payload = '0;
    write_active   = 0;
    write_wait_b   = 0;
    write_w_delay  = 0;
    write_aw_delay = 0;
    read_active    = 0;
    read_wait_r    = 0;
    axi_random     = 0;
    bready_pct     = 100;
    rready_pct     = 100;
    axi_next_id    = 0;
    write_done_id  = 0;
    read_done_id   = 0;
    read_done_data = '0;
    read_done_resp = '0;
    aw_fire        = 0;
    ar_fire        = 0;
    b_fire         = 0;
    r_fire         = 0;
    r_checked      = 0;
    r_seen_data    = '0;
    last_aw_fire_cycle   = 0;
    last_ar_fire_cycle   = 0;
    last_disp_fire_cycle = 0;
    window_start   = 0;
    window_end     = 0;
    window_retired = 0;
    total_retired  = 0;
    latency_max    = 0;
    latency_samples = 0;
    for (int i = 0; i < DEPTH_TB; i++) begin
      uop[i] = '{valid: 0, position: 0, status: 0, scheduled: 0, sent: 0, sent_status: 0,
                 sent_cycle: 0, head_at_send: 0};
      uop_payload[i] = '0;
    end
    for (int a = 0; a < ARCH_REGS; a++)
      map_expected[a] = PREG_W'(a);
    reset_record();
    model       = new();
    model.cycle = 1;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";

    // Reset pins fall after time 0 so that every synchronizer sees an edge
    #(period / 8.0);
    rst_n          = 0;
    aresetn        = 0;
    driver_started = 1;

    // A run may chain tests, as +test=fill,flush_late. Each starts from its
    // own reset, as every test does, once the traffic of the one before has
    // stopped, and its cycle limit counts from its start.
    cycle_base = 0;
    test_name  = "";
    tests_run  = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",") begin
        test_name = {test_name, test_list.substr(i, i)};
      end else begin
        if (tests_run > 0)
          next_test();
        run_test(test_name);
        tests_run++;
        test_name = "";
      end
    end
    if (!armed)
      fail("checks never armed");
    finish_run();
  end

  // Wall-clock watchdog, independent of the cycle limit
  initial begin : watchdog
    real watchdog_period;
    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.111;
    #(watchdog_period * 40000.0);
    $display("BENCH FAIL: watchdog: simulated time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
