// =============================================================================
// ulrx_solver_mult.sv : pipelined sum of two products and one product
// =============================================================================

module ulrx_solver_mult (
  input  logic               clk,
  input  logic               enable,
  input  logic               test_enable,
  input  logic signed [17:0] a_0,
  input  logic signed [17:0] b_0,
  input  logic signed [17:0] a_1,
  input  logic signed [17:0] b_1,
  input  logic               subtract_a,
  input  logic signed [17:0] a_2,
  input  logic signed [17:0] b_2,
  input  logic               round_b,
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
  // SIGN_CONSTANT carrying the difference of minus 2^18 per row. A product to
  // be subtracted takes every digit with the opposite sign, so the
  // subtraction costs no logic in the second stage. A zero digit made
  // negative gives a row of ones, its one and a cleared sign bit, which add
  // to the same value as a zero row.
  //
  // The one of row k - 1 sits in the free bits below row k, so the first
  // stage reduces nine rows to three words in three carry-save levels. The
  // one of row 8 and the sign constants join in the second stage. Lane a
  // reduces seven words to two before its carry chain, lane b four.
  // Both stages load through one clock gate, so holding the unit costs no
  // multiplexer in front of the pipeline flops.
  logic gated_clk;

  ulrx_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  localparam logic [36:0] SIGN_CONSTANT = 37'h1A_AAAC_0000;
  localparam logic [36:0] PAIR_CONSTANT = 37'(SIGN_CONSTANT << 1);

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
                                 input  logic               minus,
                                 output word_t              sum,
                                 output word_t              carry,
                                 output word_t              rest,
                                 output logic               last_negative);
    logic [18:0] multiple;
    logic [19:0] shifted;
    logic [18:0] digit_bits;
    logic        one;
    logic        two;
    logic        negative;
    logic        previous;
    word_t       level_0 [0:8];
    word_t       level_1 [0:5];
    word_t       level_2 [0:3];

    // rows
    multiple   = {a[17], a};
    shifted    = {multiple, 1'b0};
    digit_bits = {b, 1'b0};
    previous   = 1'b0;
    for (int k = 0; k < 9; k++) begin
      one      = digit_bits[2*k+1] ^ digit_bits[2*k];
      two      = (digit_bits[2*k+2] & !digit_bits[2*k+1] & !digit_bits[2*k])
               | (!digit_bits[2*k+2] & digit_bits[2*k+1] & digit_bits[2*k]);
      negative = (digit_bits[2*k+2] & !(digit_bits[2*k+1] & digit_bits[2*k])) ^ minus;
      level_0[k] = '0;
      for (int i = 0; i < 18; i++) begin
        level_0[k][2*k+i] = ((one & multiple[i]) | (two & shifted[i])) ^ negative;
      end
      level_0[k][2*k+18] = !(((one & multiple[18]) | (two & shifted[18])) ^ negative);
      if (k > 0) begin
        level_0[k][2*k-2] = previous;
      end
      previous = negative;
    end
    last_negative = previous;

    // 9, 6, 4, 3 words
    for (int k = 0; k < 3; k++) begin
      compress(level_0[3*k], level_0[3*k+1], level_0[3*k+2], level_1[2*k], level_1[2*k+1]);
    end

    for (int k = 0; k < 2; k++) begin
      compress(level_1[3*k], level_1[3*k+1], level_1[3*k+2], level_2[2*k], level_2[2*k+1]);
    end

    compress(level_2[0], level_2[1], level_2[2], sum, carry);
    rest = level_2[3];
  endfunction

  logic signed [17:0] left  [0:2];
  logic signed [17:0] right [0:2];

  assign left[0]  = a_0;
  assign right[0] = b_0;
  assign left[1]  = a_1;
  assign right[1] = b_1;
  assign left[2]  = a_2;
  assign right[2] = b_2;

  word_t reduced_sum      [0:2];
  word_t reduced_carry    [0:2];
  word_t reduced_rest     [0:2];
  logic  reduced_negative [0:2];
  word_t saved_sum        [0:2];
  word_t saved_carry      [0:2];
  word_t saved_rest       [0:2];
  logic  saved_negative   [0:2];
  logic  saved_round;

  always_comb begin
    reduce(left[0], right[0], 1'b0, reduced_sum[0], reduced_carry[0], reduced_rest[0],
           reduced_negative[0]);
    reduce(left[1], right[1], subtract_a, reduced_sum[1], reduced_carry[1], reduced_rest[1],
           reduced_negative[1]);
    reduce(left[2], right[2], 1'b0, reduced_sum[2], reduced_carry[2], reduced_rest[2],
           reduced_negative[2]);
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      saved_sum[k]      <= reduced_sum[k];
      saved_carry[k]    <= reduced_carry[k];
      saved_rest[k]     <= reduced_rest[k];
      saved_negative[k] <= reduced_negative[k];
    end
    saved_round <= round_b;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // The two last-row ones add to a two-bit value at bit 16, where the pair's
  // constant has no bits. Lane b adds its rounding bit 2^15 in the free bit
  // below its one.
  function automatic word_t combine(input word_t sum_0,
                                    input word_t carry_0,
                                    input word_t rest_0,
                                    input word_t sum_1,
                                    input word_t carry_1,
                                    input word_t rest_1,
                                    input logic  negative_0,
                                    input logic  negative_1);
    word_t extra;
    word_t first_sum;
    word_t first_carry;
    word_t second_sum;
    word_t second_carry;
    word_t third_sum;
    word_t third_carry;
    word_t fourth_sum;
    word_t fourth_carry;
    word_t fifth_sum;
    word_t fifth_carry;
    extra     = PAIR_CONSTANT;
    extra[16] = negative_0 ^ negative_1;
    extra[17] = negative_0 & negative_1;

    // 7, 5, 4, 3, 2 words
    compress(sum_0, carry_0, rest_0, first_sum, first_carry);
    compress(sum_1, carry_1, rest_1, second_sum, second_carry);
    compress(first_sum, first_carry, second_sum, third_sum, third_carry);
    compress(third_sum, third_carry, second_carry, fourth_sum, fourth_carry);
    compress(fourth_sum, fourth_carry, extra, fifth_sum, fifth_carry);
    combine = fifth_sum + fifth_carry;
  endfunction

  function automatic word_t single(input word_t sum_0,
                                   input word_t carry_0,
                                   input word_t rest_0,
                                   input logic  negative_0,
                                   input logic  round);
    word_t extra;
    word_t first_sum;
    word_t first_carry;
    word_t second_sum;
    word_t second_carry;
    extra     = SIGN_CONSTANT;
    extra[15] = round;
    extra[16] = negative_0;

    // 4, 3, 2 words
    compress(sum_0, carry_0, rest_0, first_sum, first_carry);
    compress(first_sum, first_carry, extra, second_sum, second_carry);
    single = second_sum + second_carry;
  endfunction

  always_ff @(posedge gated_clk) begin
    sum_a <= combine(saved_sum[0], saved_carry[0], saved_rest[0], saved_sum[1], saved_carry[1],
                     saved_rest[1], saved_negative[0], saved_negative[1]);
    sum_b <= single(saved_sum[2], saved_carry[2], saved_rest[2], saved_negative[2], saved_round);
  end

endmodule
