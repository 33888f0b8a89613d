// ============================================================================
// fakeregfile_64x64_tb.sv: unit test of the register file model
// ============================================================================

// Two instances in the hierarchy that the upset port reads, as partition
// u_bank<p>, local banks g_bank[0] and g_bank[1]
module fakeregfile_64x64_host (
  input  logic        clk,
  input  logic [5:0]  row,
  input  logic [63:0] word,
  input  logic        write,
  output logic [63:0] read_word [2]
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    fakeregfile_64x64 u_memory (
      .rdata_out (read_word[bank]),
      .raddr_in  (row),
      .waddr_in  (row),
      .wdata_in  (word),
      .wmask_in  ('1),
      .wen_in    (write),
      .ren_in    (1'b1),
      .wclk      (clk),
      .rclk      (clk)
    );
  end

endmodule

module fakeregfile_64x64_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0]  rdata_out;
  logic [5:0]   raddr_in;
  logic [5:0]   waddr_in;
  logic [63:0]  wdata_in;
  logic [63:0]  wmask_in;
  logic         wen_in;
  logic         ren_in;
  logic         clk;

  logic [63:0]  reference [64];
  bit           known [64];
  logic [63:0]  expected;
  bit           expect_valid;
  int           errors;

  logic [5:0]   host_row;
  logic [63:0]  host_word;
  logic         host_write;
  logic [63:0]  host_read [2];

  fakeregfile_64x64_host u_bank2 (
    .clk       (clk),
    .row       (host_row),
    .word      (host_word),
    .write     (host_write),
    .read_word (host_read)
  );

  fakeregfile_64x64 dut (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .wclk      (clk),
    .rclk      (clk)
  );

  always #1 clk = ~clk;

  // One edge: inputs driven at the falling edge, read data checked after the rising one
  task automatic access(bit write, logic [5:0] waddr, logic [63:0] wdata, logic [63:0] wmask,
                        bit read, logic [5:0] raddr);
    @(negedge clk);
    wen_in   = write;
    waddr_in = waddr;
    wdata_in = wdata;
    wmask_in = wmask;
    ren_in   = read;
    raddr_in = raddr;

    // A read of the row written at the same edge returns the old word
    expect_valid = read && known[raddr];
    expected     = reference[raddr];
    if (write) begin
      reference[waddr] = (reference[waddr] & ~wmask) | (wdata & wmask);
      if (wmask == '1)
        known[waddr] = 1;
    end
    @(posedge clk);
    #0.5;
    if (expect_valid && rdata_out !== expected) begin
      errors++;
      $display("BENCH FAIL: row %0d read %h, expected %h", raddr, rdata_out, expected);
    end
  endtask

  initial begin
    clk          = 0;
    errors       = 0;
    expect_valid = 0;
    wen_in       = 0;
    ren_in       = 0;
    raddr_in     = '0;
    waddr_in     = '0;
    wdata_in     = '0;
    wmask_in     = '0;
    for (int r = 0; r < 64; r++) begin
      reference[r] = '0;
      known[r]     = 0;
    end

    // Every row written with one word, then rewritten with another
    for (int r = 0; r < 64; r++)
      access(1, 6'(r), {32'h0000_0005, 26'h0, 6'(r)}, '1, 0, '0);
    for (int r = 0; r < 64; r++)
      access(0, '0, '0, '0, 1, 6'(r));
    for (int r = 0; r < 64; r++)
      access(1, 6'(r), {32'h0000_000A, 26'h0, 6'(63 - r)}, '1, 1, 6'((r + 1) % 64));
    for (int r = 0; r < 64; r++)
      access(0, '0, '0, '0, 1, 6'(r));

    // Read during write of one row, write enable low, masked writes
    for (int r = 0; r < 64; r++)
      access(1, 6'(r), {$urandom, $urandom}, '1, 1, 6'(r));
    for (int r = 0; r < 64; r++)
      access(0, 6'(r), {$urandom, $urandom}, '1, 1, 6'(r));
    for (int i = 0; i < 4000; i++) begin
      logic [5:0] row;
      row = 6'($urandom);
      access($urandom_range(1), row, {$urandom, $urandom},
             ($urandom_range(3) == 0) ? {$urandom, $urandom} : '1,
             1, ($urandom_range(3) == 0) ? row : 6'($urandom));
    end

    // Upset port: a request for bank 5 inverts one bit of u_bank2's
    // g_bank[1] alone, and is answered once; one for bank 7, which no
    // instance holds, and one for bank 4 at another row change nothing
    // else. The unnamed instance dut answers none.
    host_row   = 6'd17;
    host_write = 1;
    host_word  = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    #0.5;
    host_write = 0;
    for (int k = 0; k < 3; k++) begin
      int answers;
      int bank;
      answers = fakeregfile_64x64_upset::answers;
      bank    = k == 0 ? 5 : (k == 1 ? 7 : 4);
      fakeregfile_64x64_upset::bank      = bank;
      fakeregfile_64x64_upset::row       = k == 2 ? 18 : 17;
      fakeregfile_64x64_upset::bit_index = 40;
      -> fakeregfile_64x64_upset::request;
      @(posedge clk);
      @(posedge clk);
      #0.5;
      if (fakeregfile_64x64_upset::answers != answers + (bank == 7 ? 0 : 1)) begin
        errors++;
        $display("BENCH FAIL: upset of bank %0d answered %0d times", bank, fakeregfile_64x64_upset::answers - answers);
      end
      if (host_read[1] !== (host_word ^ (64'(1) << 40)) || host_read[0] !== host_word) begin
        errors++;
        $display("BENCH FAIL: after the upset of bank %0d, row 17 reads %h and %h", bank, host_read[0], host_read[1]);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
