// ============================================================================
// output_monitor.sv: the top's defined outputs, one line a cycle
// ============================================================================

// Bound into the top-level bench by scripts/mutant_outputs.sh. At every
// falling clk edge it prints the top's outputs with the fields that the
// interface specification leaves undefined masked (section 2.4 and 2.5):
// slot fields where ret_valid is low, fl_preg where fl_valid is low, the
// redirect fields where redir_valid is low, and the AXI responses and read
// data where their valid is low. scan_out is left out, since scan_en is
// held at 0 in every run.
module output_monitor;
  import rob_pkg::*;
  string line;
  always @(negedge fumarole_rob_tb.clk) begin
    line = $sformatf("%0t r%b/%b", $time, fumarole_rob_tb.ret_valid, fumarole_rob_tb.ret_restore);
    for (int k = 0; k < WIDTH; k++)
      if (fumarole_rob_tb.ret_valid[k])
        line = {line, $sformatf(" %h.%h.%b.%h.%b.%h", fumarole_rob_tb.ret_index[k*INDEX_W +: INDEX_W],
                fumarole_rob_tb.ret_arch_dest[k*ARCH_W +: ARCH_W], fumarole_rob_tb.ret_dest_valid[k],
                fumarole_rob_tb.ret_new_preg[k*PREG_W +: PREG_W], fumarole_rob_tb.ret_store[k],
                fumarole_rob_tb.ret_class[k*CLASS_W +: CLASS_W])};
    line = {line, $sformatf(" f%b", fumarole_rob_tb.fl_valid)};
    for (int k = 0; k < WIDTH; k++)
      if (fumarole_rob_tb.fl_valid[k])
        line = {line, $sformatf(" %h", fumarole_rob_tb.fl_preg[k*PREG_W +: PREG_W])};
    if (fumarole_rob_tb.redir_valid)
      line = {line, $sformatf(" R%h.%h.%h", fumarole_rob_tb.redir_cause, fumarole_rob_tb.redir_index,
                               fumarole_rob_tb.redir_pc_offset)};
    line = {line, $sformatf(" d%b.%h a%b%b%b%b%b", fumarole_rob_tb.disp_ready, fumarole_rob_tb.disp_index,
                             fumarole_rob_tb.axi_awready, fumarole_rob_tb.axi_wready, fumarole_rob_tb.axi_bvalid,
                             fumarole_rob_tb.axi_arready, fumarole_rob_tb.axi_rvalid)};
    if (fumarole_rob_tb.axi_bvalid)
      line = {line, $sformatf(" b%h", fumarole_rob_tb.axi_bresp)};
    if (fumarole_rob_tb.axi_rvalid)
      line = {line, $sformatf(" d%h.%h", fumarole_rob_tb.axi_rdata, fumarole_rob_tb.axi_rresp)};
    $display("MON %s", line);
  end
endmodule
bind fumarole_rob_tb output_monitor u_output_monitor ();
