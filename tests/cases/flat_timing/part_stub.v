// ==============================================================================
// part_stub.v : three-flop partition netlist for the flat timing tests
// ==============================================================================

module ulrx_part (clk, scan_en, test_mode, bist_sel);
  input clk;
  input scan_en;
  input test_mode;
  input bist_sel;

  wire first_q;
  wire second_q;
  wire delayed;
  wire bist_sel_q;
  wire held;

  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk), .D(second_q), .QN(first_q));
  BUFx2_ASAP7_75t_R delay_buffer (.A(first_q), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk), .D(delayed), .QN(second_q));
  DFFHQNx1_ASAP7_75t_R bist_sel_q_reg (.CLK(clk), .D(bist_sel), .QN(bist_sel_q));
  AND3x1_ASAP7_75t_R test_hold (.A(scan_en), .B(test_mode), .C(bist_sel_q), .Y(held));
endmodule
