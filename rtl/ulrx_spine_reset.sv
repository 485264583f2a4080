// =============================================================================
// ulrx_spine_reset.sv : registered reset for one partition
// =============================================================================

module ulrx_spine_reset (
  input  logic clk,
  input  logic rst_n,
  output logic part_rst_n
);

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

endmodule
