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
  // Partial products and carry-save reduction
  // ---------------------------------------------------------------------------
  // Each 18 x 18 product is reduced to a sum and a carry word in the first
  // stage, so no carry chain runs there. The words are taken modulo 2^37.
  // The second operand is recoded into nine radix-4 Booth digits of -2 to 2.
  // A negative row is the inverted multiple plus one at its lowest weight,
  // and each row's sign bit is kept inverted, with the constant
  // SIGN_CONSTANT carrying the difference of minus 2^18 per row.
  localparam logic [36:0] SIGN_CONSTANT = 37'h1A_AAAC_0000;

  typedef logic [36:0] word_t;

  function automatic void compress(input  word_t x,
                                   input  word_t y,
                                   input  word_t z,
                                   output word_t sum,
                                   output word_t carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic void reduce(input  logic signed [17:0] a,
                                 input  logic signed [17:0] b,
                                 output word_t              sum,
                                 output word_t              carry);
    logic [18:0] multiple;
    logic [19:0] shifted;
    logic [18:0] digit_bits;
    logic        one;
    logic        two;
    logic        negative;
    word_t       level_0 [0:9];
    word_t       level_1 [0:6];
    word_t       level_2 [0:4];
    word_t       level_3 [0:3];
    word_t       level_4 [0:2];

    // rows
    multiple   = {a[17], a};
    shifted    = {multiple, 1'b0};
    digit_bits = {b, 1'b0};
    level_0[9] = SIGN_CONSTANT;
    for (int k = 0; k < 9; k++) begin
      one      = digit_bits[2*k+1] ^ digit_bits[2*k];
      two      = (digit_bits[2*k+2] & !digit_bits[2*k+1] & !digit_bits[2*k])
               | (!digit_bits[2*k+2] & digit_bits[2*k+1] & digit_bits[2*k]);
      negative = digit_bits[2*k+2] & !(digit_bits[2*k+1] & digit_bits[2*k]);
      level_0[k] = '0;
      for (int i = 0; i < 18; i++) begin
        level_0[k][2*k+i] = ((one & multiple[i]) | (two & shifted[i])) ^ negative;
      end
      level_0[k][2*k+18] = !(((one & multiple[18]) | (two & shifted[18])) ^ negative);
      level_0[9][2*k]    = negative;
    end

    // 10, 7, 5, 4, 3, 2 words
    for (int k = 0; k < 3; k++) begin
      compress(level_0[3*k], level_0[3*k+1], level_0[3*k+2], level_1[2*k], level_1[2*k+1]);
    end
    level_1[6] = level_0[9];

    for (int k = 0; k < 2; k++) begin
      compress(level_1[3*k], level_1[3*k+1], level_1[3*k+2], level_2[2*k], level_2[2*k+1]);
    end
    level_2[4] = level_1[6];

    compress(level_2[0], level_2[1], level_2[2], level_3[0], level_3[1]);
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];

    compress(level_3[0], level_3[1], level_3[2], level_4[0], level_4[1]);
    level_4[2] = level_3[3];

    compress(level_4[0], level_4[1], level_4[2], sum, carry);
  endfunction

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

  word_t reduced_sum   [0:3];
  word_t reduced_carry [0:3];
  word_t saved_sum     [0:3];
  word_t saved_carry   [0:3];
  logic  minus_a;
  logic  minus_b;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reduce(left[k], right[k], reduced_sum[k], reduced_carry[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 4; k++) begin
        saved_sum[k]   <= reduced_sum[k];
        saved_carry[k] <= reduced_carry[k];
      end
      minus_a <= subtract_a;
      minus_b <= subtract_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // The second product is subtracted as its inverted words plus two. The two
  // ones enter at the free low bits of the two carry words.
  function automatic word_t combine(input word_t sum_0,
                                    input word_t carry_0,
                                    input word_t sum_1,
                                    input word_t carry_1,
                                    input logic  minus);
    word_t flip;
    word_t partial_sum;
    word_t partial_carry;
    word_t final_sum;
    word_t final_carry;
    flip = {37{minus}};
    compress(sum_0, carry_0, sum_1 ^ flip, partial_sum, partial_carry);
    partial_carry[0] = minus;
    compress(partial_sum, partial_carry, carry_1 ^ flip, final_sum, final_carry);
    final_carry[0] = minus;
    combine = final_sum + final_carry;
  endfunction

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_a <= combine(saved_sum[0], saved_carry[0], saved_sum[1], saved_carry[1], minus_a);
      sum_b <= combine(saved_sum[2], saved_carry[2], saved_sum[3], saved_carry[3], minus_b);
    end
  end

endmodule
