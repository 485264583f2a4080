// =============================================================================
// ulrx_part_cmul.sv : pipelined complex multiplier lane
// =============================================================================

// The product leaves three cycles after the operands are presented: operand
// register, the eight products of a with the halves of b, and the sum.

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
  // Products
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

  // Every product has a register of its own, so that the stage ends in one
  // carry chain. Two Booth products and their sum in one stage missed the
  // 1.0 GHz period at SS.
  logic signed [16+LO:0] re_re_lo;
  logic signed [17+LO:0] im_im_lo;
  logic signed [16+LO:0] re_im_lo;
  logic signed [17+LO:0] im_re_lo;
  logic signed [15+HI:0] re_re_hi;
  logic signed [16+HI:0] im_im_hi;
  logic signed [15+HI:0] re_im_hi;
  logic signed [16+HI:0] im_re_hi;

  always_ff @(posedge clk) begin
    re_re_lo <= a_re_q * b_re_lo;
    im_im_lo <= a_im_q * b_im_lo;
    re_im_lo <= a_re_q * b_im_lo;
    im_re_lo <= a_im_q * b_re_lo;
    re_re_hi <= a_re_q * b_re_hi;
    im_im_hi <= a_im_q * b_im_hi;
    re_im_hi <= a_re_q * b_im_hi;
    im_re_hi <= a_im_q * b_re_hi;
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    p_re <= P_WIDTH'(re_re_hi <<< LO) - P_WIDTH'(im_im_hi <<< LO)
          + P_WIDTH'(re_re_lo) - P_WIDTH'(im_im_lo);
    p_im <= P_WIDTH'(re_im_hi <<< LO) + P_WIDTH'(im_re_hi <<< LO)
          + P_WIDTH'(re_im_lo) + P_WIDTH'(im_re_lo);
  end

endmodule
