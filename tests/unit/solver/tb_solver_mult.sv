// =============================================================================
// tb_solver_mult.sv : multiplier unit against direct products
// =============================================================================

module tb_solver_mult;

  logic               clk = 1'b0;
  logic               enable;
  logic signed [17:0] a [0:2];
  logic signed [17:0] b [0:2];
  logic               subtract_a;
  logic               round_b;
  logic signed [36:0] sum_a;
  logic signed [36:0] sum_b;

  ulrx_solver_mult dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .a_0         (a[0]),
    .b_0         (b[0]),
    .a_1         (a[1]),
    .b_1         (b[1]),
    .subtract_a  (subtract_a),
    .a_2         (a[2]),
    .b_2         (b[2]),
    .round_b     (round_b),
    .sum_a       (sum_a),
    .sum_b       (sum_b)
  );

  localparam int VECTORS = 200000;

  // extremes often, since the sign rows only matter there
  function automatic logic signed [17:0] operand();
    case ($urandom_range(0, 9))
      0:       operand = -18'sd131072;
      1:       operand = 18'sd131071;
      2:       operand = 18'sd0;
      3:       operand = -18'sd1;
      default: operand = 18'($urandom);
    endcase
  endfunction

  logic signed [36:0] expect_a [0:1];
  logic signed [36:0] expect_b [0:1];
  int                 errors = 0;

  initial begin
    enable = 1'b1;
    for (int n = 0; n < VECTORS; n++) begin
      for (int k = 0; k < 3; k++) begin
        a[k] = operand();
        b[k] = operand();
      end
      subtract_a  = 1'($urandom);
      round_b     = 1'($urandom);
      expect_a[0] = subtract_a ? 37'(a[0] * b[0]) - 37'(a[1] * b[1])
                               : 37'(a[0] * b[0]) + 37'(a[1] * b[1]);
      expect_b[0] = 37'(a[2] * b[2]) + (round_b ? 37'sd32768 : 37'sd0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (n >= 2 && (sum_a !== expect_a[1] || sum_b !== expect_b[1])) begin
        if (errors < 5) begin
          $display("FAIL vector %0d: rtl %0d %0d expected %0d %0d", n - 1, sum_a, sum_b,
                   expect_a[1], expect_b[1]);
        end
        errors++;
      end
      expect_a[1] = expect_a[0];
      expect_b[1] = expect_b[0];
    end
    if (errors == 0) begin
      $display("PASS solver multiplier, %0d vectors", VECTORS);
    end else begin
      $display("FAIL solver multiplier, %0d errors", errors);
    end
    $finish;
  end

endmodule
