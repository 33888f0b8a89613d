// ============================================================================
// fakeregfile_64x64.sv: simulation model of the 64x64 register file
// ============================================================================

// Upset port of the model. The error model of specification section 11.5
// inverts one bit of one memory word at a chosen time. A bench names the
// bank (entry index bits 2:0), the row and the bit, and triggers request;
// the model instance that holds that bank inverts the bit and counts its
// answer, so that a bench can see that exactly one instance served it.
// Each instance finds its bank in its own instance name, which holds
// "u_bank<p>" and "g_bank[<b>]" in the nested hierarchy and in a flattened
// one alike; an instance outside that hierarchy serves no request. A bench
// that never triggers request leaves the model as it was.
package fakeregfile_64x64_upset;

  event request;
  int   bank;
  int   row;
  int   bit_index;
  int   answers;

  // Bank of the instance named by path, or -1
  function automatic int bank_of(string path);
    int partition;
    int local_bank;
    partition  = -1;
    local_bank = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "9")
        partition = path[i + 6] - "0";
      if (path.substr(i, i + 6) == "g_bank[" && path[i + 7] >= "0" && path[i + 7] <= "9")
        local_bank = path[i + 7] - "0";
    end
    if (partition < 0 || local_bank < 0)
      return -1;
    return partition * 2 + local_bank;
  endfunction

endpackage

// The Liberty view states no polarity for the enables and the mask, so all
// three are taken as active high.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];
  int          upset_bank;

  // Masked write. The process is a plain always block, since the upset
  // port writes the array too.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read of one row at the edge of a write to it returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Upset port
  initial
    upset_bank = fakeregfile_64x64_upset::bank_of($sformatf("%m"));

  always @(fakeregfile_64x64_upset::request)
    if (upset_bank >= 0 && fakeregfile_64x64_upset::bank == upset_bank) begin
      memory[fakeregfile_64x64_upset::row][fakeregfile_64x64_upset::bit_index] =
        ~memory[fakeregfile_64x64_upset::row][fakeregfile_64x64_upset::bit_index];
      fakeregfile_64x64_upset::answers++;
    end

endmodule
