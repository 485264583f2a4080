// ==============================================================================
// unlinked_top.v : top netlist with a cell that no library holds
// ==============================================================================

module ulrx (clk);
  input clk;

  ulrx_part u_part0 (.clk(clk));
  ulrx_part u_part1 (.clk(clk));
  ulrx_part u_part2 (.clk(clk));
  ulrx_part u_part3 (.clk(clk));
  ulrx_part u_part4 (.clk(clk));
  ulrx_part u_part5 (.clk(clk));
  ulrx_part u_part6 (.clk(clk));
  ulrx_part u_part7 (.clk(clk));
  spine_stage_ASAP7_75t_L u_spine (.A(clk));
endmodule
