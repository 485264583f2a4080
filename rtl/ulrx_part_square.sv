// =============================================================================
// ulrx_part_square.sv : pipelined real squarer
// =============================================================================

// The square leaves three cycles after the operand is presented.

module ulrx_part_square (
  input  logic               clk,
  input  logic signed [15:0] value,
  output logic        [30:0] square
);

  logic signed [15:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // value = high 2^8 + low, with the low byte unsigned
  logic signed [7:0]  high;
  logic signed [8:0]  low;
  logic        [15:0] high_high;
  logic signed [16:0] high_low;
  logic        [15:0] low_low;

  assign high = value_q[15:8];
  assign low  = {1'b0, value_q[7:0]};

  always_ff @(posedge clk) begin
    high_high <= high * high;
    high_low  <= high * low;
    low_low   <= low * low;
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  logic signed [32:0] total;

  assign total = $signed({1'b0, high_high, 16'b0}) + ($signed(high_low) <<< 9) + $signed({17'b0, low_low});

  always_ff @(posedge clk) begin
    square <= total[30:0];
  end

endmodule
