// =============================================================================
// ulrx_solver_mult.sv : two pipelined dot products of two terms
// =============================================================================

module ulrx_solver_mult (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [17:0] a_0,
  input  logic signed [17:0] b_0,
  input  logic signed [17:0] a_1,
  input  logic signed [17:0] b_1,
  input  logic               subtract_a,
  input  logic signed [17:0] a_2,
  input  logic signed [17:0] b_2,
  input  logic signed [17:0] a_3,
  input  logic signed [17:0] b_3,
  input  logic               subtract_b,
  output logic signed [36:0] sum_a,
  output logic signed [36:0] sum_b
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 18 x 18 product is split on its second operand, so the first stage
  // holds two 18 x 9 multiplies and the second one the additions.
  logic signed [17:0] left  [0:3];
  logic signed [17:0] right [0:3];

  assign left[0]  = a_0;
  assign right[0] = b_0;
  assign left[1]  = a_1;
  assign right[1] = b_1;
  assign left[2]  = a_2;
  assign right[2] = b_2;
  assign left[3]  = a_3;
  assign right[3] = b_3;

  logic signed [27:0] part_low  [0:3];
  logic signed [26:0] part_high [0:3];
  logic               minus_a;
  logic               minus_b;

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 4; k++) begin
        part_low[k]  <= left[k] * $signed({1'b0, right[k][8:0]});
        part_high[k] <= left[k] * $signed(right[k][17:9]);
      end
      minus_a <= subtract_a;
      minus_b <= subtract_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Products and sums
  // ---------------------------------------------------------------------------
  logic signed [35:0] product [0:3];

  for (genvar k = 0; k < 4; k++) begin : join_parts
    assign product[k] = {part_high[k], 9'd0} + 36'(part_low[k]);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_a <= minus_a ? 37'(product[0]) - 37'(product[1]) : 37'(product[0]) + 37'(product[1]);
      sum_b <= minus_b ? 37'(product[2]) - 37'(product[3]) : 37'(product[2]) + 37'(product[3]);
    end
  end

endmodule
