// =============================================================================
// ulrx_reset.sv : core reset synchronizer and port gates
// =============================================================================

module ulrx_reset (
  input  logic clk,
  input  logic rst_n,
  output logic in_port_enable,
  output logic out_port_enable,
  output logic core_rst_n,
  output logic core_in_reset
);

  logic reset_sync_n;

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------
  // Both edges of rst_n pass the synchronizer, so every port and the core see
  // the reset only on clk edges. Its own reset is tied inactive.
  ulrx_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (reset_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Port gates, then the core one cycle later
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    in_port_enable  <= reset_sync_n;
    out_port_enable <= reset_sync_n;
    core_rst_n      <= in_port_enable;
    core_in_reset   <= !in_port_enable;
  end

endmodule
