// =============================================================================
// ulrx_solver_mult.sv : two-stage signed multiplier
// =============================================================================

module ulrx_solver_mult #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // The product is split on b so each stage holds one narrow multiply or one add
  localparam int LOW  = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [A_WIDTH+LOW:0]    part_low;
  logic signed [A_WIDTH+HIGH-1:0] part_high;

  always_ff @(posedge clk) begin
    part_low  <= a * $signed({1'b0, b[LOW-1:0]});
    part_high <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  logic signed [A_WIDTH+B_WIDTH-1:0] high_term;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_term;

  assign high_term = {part_high, {LOW{1'b0}}};
  assign low_term  = part_low;

  always_ff @(posedge clk) begin
    product <= high_term + low_term;
  end

endmodule
