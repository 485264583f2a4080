// =============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top netlist
// =============================================================================

module scan_shift_top_tb #(
  parameter int CYCLES = 2048
);

  localparam int CHAINS = 73;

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

  // Shift mode: clk and hclk share the 10 ns scan clock, and functional
  // inputs and both resets are held at zero
  ulrx u_top (
    .clk            (clk),
    .rst_n          (1'b0),
    .hclk           (clk),
    .hresetn        (1'b0),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_first       (1'b0),
    .in_last        (1'b0),
    .in_data        (128'd0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_last       (),
    .out_data       (),
    .out_carrier    (),
    .out_symbol     (),
    .out_subcarrier (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
