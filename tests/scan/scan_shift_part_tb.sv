// =============================================================================
// scan_shift_part_tb.sv : scan shift bench of the partition netlist
// =============================================================================

module scan_shift_part_tb #(
  parameter int CYCLES = 2048
);

  localparam int CHAINS = 8;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_stimulus #(
    .CHAINS (CHAINS),
    .CYCLES (CYCLES)
  ) u_stimulus (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: functional inputs and the reset held at zero
  ulrx_part u_part (
    .clk        (clk),
    .rst_n      (1'b0),
    .tile_valid (1'b0),
    .tile_ready (),
    .tile_first (1'b0),
    .tile_pass  (1'b0),
    .tile_last  (1'b0),
    .tile_bank  (1'b0),
    .tile_data  (128'd0),
    .coef_valid (1'b0),
    .coef_ready (),
    .coef_bank  (1'b0),
    .coef_addr  (7'd0),
    .coef_data  (32'd0),
    .sym_valid  (),
    .sym_ready  (1'b0),
    .sym_kind   (),
    .sym_last   (),
    .sym_data   (),
    .bist_sel   (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
