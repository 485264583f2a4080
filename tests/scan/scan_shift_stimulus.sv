// =============================================================================
// scan_shift_stimulus.sv : scan clock, pattern and capture
// =============================================================================

// Delays are in ns. Each cycle drives scan_in 1 ns after the falling edge and samples
// scan_out 1 ns before the rising edge, so a chain of N flops returns the
// word of cycle t in cycle t + N.

module scan_shift_stimulus #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 2048
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] capture [CYCLES];
  string             pattern_file;
  string             capture_file;

  initial begin
    clk     = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $fatal(1, "scan_shift_stimulus: +pattern and +capture are required");
    end
    $readmemh(pattern_file, pattern);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = pattern[cycle];
      #3;
      capture[cycle] = scan_out;
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $writememh(capture_file, capture);
    $display("scan_shift_stimulus: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
