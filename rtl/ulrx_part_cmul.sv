// =============================================================================
// ulrx_part_cmul.sv : pipelined complex multiplier lane
// =============================================================================

// The product leaves three cycles after the operands are presented: operand
// register, half products of b's low and high halves, and the sum.

module ulrx_part_cmul #(
  parameter int B_WIDTH = 24,
  parameter int P_WIDTH = 16 + B_WIDTH + 1
) (
  input  logic                      clk,
  input  logic signed [15:0]        a_re,
  input  logic signed [15:0]        a_im,
  input  logic signed [B_WIDTH-1:0] b_re,
  input  logic signed [B_WIDTH-1:0] b_im,
  input  logic                      conj_a,
  output logic signed [P_WIDTH-1:0] p_re,
  output logic signed [P_WIDTH-1:0] p_im
);

  localparam int LO = B_WIDTH / 2;
  localparam int HI = B_WIDTH - LO;

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------
  // The conjugate is taken here by negating ai, with one extra bit for -(-2^15).
  logic signed [15:0]        a_re_q;
  logic signed [16:0]        a_im_q;
  logic signed [B_WIDTH-1:0] b_re_q;
  logic signed [B_WIDTH-1:0] b_im_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= conj_a ? -17'(a_im) : 17'(a_im);
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // ---------------------------------------------------------------------------
  // Half products
  // ---------------------------------------------------------------------------
  // The low half of b is unsigned, the high half carries the sign.
  logic signed [LO:0]   b_re_lo;
  logic signed [LO:0]   b_im_lo;
  logic signed [HI-1:0] b_re_hi;
  logic signed [HI-1:0] b_im_hi;

  assign b_re_lo = {1'b0, b_re_q[LO-1:0]};
  assign b_im_lo = {1'b0, b_im_q[LO-1:0]};
  assign b_re_hi = b_re_q[B_WIDTH-1:LO];
  assign b_im_hi = b_im_q[B_WIDTH-1:LO];

  logic signed [18+LO:0] re_lo;
  logic signed [18+LO:0] im_lo;
  logic signed [17+HI:0] re_hi;
  logic signed [17+HI:0] im_hi;

  always_ff @(posedge clk) begin
    re_lo <= a_re_q * b_re_lo - a_im_q * b_im_lo;
    im_lo <= a_re_q * b_im_lo + a_im_q * b_re_lo;
    re_hi <= a_re_q * b_re_hi - a_im_q * b_im_hi;
    im_hi <= a_re_q * b_im_hi + a_im_q * b_re_hi;
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    p_re <= P_WIDTH'(re_hi <<< LO) + P_WIDTH'(re_lo);
    p_im <= P_WIDTH'(im_hi <<< LO) + P_WIDTH'(im_lo);
  end

endmodule
