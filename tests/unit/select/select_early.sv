// =============================================================================
// select_early.sv : u_part3 March enable one cycle early
// =============================================================================

// Bad input for the select check. After the first rise of u_part3's
// bist_sel_q the engine's enable is forced high for the cycle before the
// first March write, so the macros sample it at the second edge after the
// change.
module select_early (
  input logic clk
);

  initial begin
    @(posedge ulrx_tb.dut.u_part3.bist_sel_q);
    @(posedge clk);
    @(negedge clk);
    force ulrx_tb.dut.u_part3.u_mbist.bist_ce = 1'b1;
    @(negedge clk);
    release ulrx_tb.dut.u_part3.u_mbist.bist_ce;
  end

endmodule

bind ulrx_tb select_early u_select_early (
  .clk (clk)
);
