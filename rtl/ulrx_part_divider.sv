// =============================================================================
// ulrx_part_divider.sv : soft-symbol divider, one bit a cycle
// =============================================================================

// Both parts of q are divided by the gain at once, in 16 restoring steps.
// The first step finds quotient bit 15, which means saturation, so the result
// leaves 17 cycles after start whatever the operands are.

module ulrx_part_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [25:0] q_re,
  input  logic signed [25:0] q_im,
  input  logic        [31:0] gain,
  input  logic               last_in,
  output logic               result_valid,
  output logic        [63:0] result,
  output logic               result_last
);

  logic        [4:0]  step;
  logic               busy;
  logic        [31:0] divisor;
  logic               negative_re;
  logic               negative_im;
  logic        [33:0] remainder_re;
  logic        [33:0] remainder_im;
  logic        [15:0] quotient_re;
  logic        [15:0] quotient_im;
  logic               last_q;

  // ---------------------------------------------------------------------------
  // Restoring step
  // ---------------------------------------------------------------------------
  logic [33:0] trial_re;
  logic [33:0] trial_im;
  logic        fits_re;
  logic        fits_im;

  assign trial_re = {remainder_re[32:0], 1'b0};
  assign trial_im = {remainder_im[32:0], 1'b0};
  assign fits_re  = trial_re >= {2'b0, divisor};
  assign fits_im  = trial_im >= {2'b0, divisor};

  logic [25:0] magnitude_re;
  logic [25:0] magnitude_im;

  assign magnitude_re = q_re[25] ? 26'(-q_re) : q_re;
  assign magnitude_im = q_im[25] ? 26'(-q_im) : q_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'd15) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor      <= gain;
      negative_re  <= q_re[25];
      negative_im  <= q_im[25];
      remainder_re <= {5'b0, magnitude_re, 3'b0};
      remainder_im <= {5'b0, magnitude_im, 3'b0};
      last_q       <= last_in;
    end else if (busy) begin
      remainder_re <= fits_re ? trial_re - {2'b0, divisor} : trial_re;
      remainder_im <= fits_im ? trial_im - {2'b0, divisor} : trial_im;
      quotient_re  <= {quotient_re[14:0], fits_re};
      quotient_im  <= {quotient_im[14:0], fits_im};
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic        finished;
  logic [14:0] symbol_magnitude_re;
  logic [14:0] symbol_magnitude_im;
  logic [15:0] symbol_re;
  logic [15:0] symbol_im;
  logic        zero_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= busy && step == 5'd15;
    end
  end

  assign zero_gain           = divisor == '0;
  assign symbol_magnitude_re = quotient_re[15] ? 15'h7FFF : quotient_re[14:0];
  assign symbol_magnitude_im = quotient_im[15] ? 15'h7FFF : quotient_im[14:0];
  assign symbol_re           = zero_gain ? '0 : negative_re ? -{1'b0, symbol_magnitude_re} : {1'b0, symbol_magnitude_re};
  assign symbol_im           = zero_gain ? '0 : negative_im ? -{1'b0, symbol_magnitude_im} : {1'b0, symbol_magnitude_im};

  assign result_valid = finished;
  assign result       = {divisor, symbol_im, symbol_re};
  assign result_last  = last_q;

endmodule
