// ==============================================================================
// linked_top.v : top netlist of eight three-flop partitions
// ==============================================================================

module ulrx (clk, scan_en, test_mode, bist_sel, clock_out);
  input clk;
  input scan_en;
  input test_mode;
  input bist_sel;
  output clock_out;

  ulrx_part u_part0 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part1 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part2 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part3 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part4 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part5 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part6 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  ulrx_part u_part7 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .bist_sel(bist_sel));
  BUFx2_ASAP7_75t_R u_clock_out (.A(clk), .Y(clock_out));
endmodule
