// =============================================================================
// gold_tb.sv : prints the pilot bits of ulrx_gold for one symbol set
// =============================================================================

module gold_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic [4:0]  slot;
  logic [15:0] dmrs_id;
  logic        advance = 1'b0;
  logic        advance_subcarrier = 1'b0;
  logic        ready;
  logic        negate_i;
  logic        negate_q;
  int          subcarriers;
  int          value;

  ulrx_gold u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (load),
    .slot               (slot),
    .dmrs_id            (dmrs_id),
    .advance            (advance),
    .advance_subcarrier (advance_subcarrier),
    .ready              (ready),
    .negate_i           (negate_i),
    .negate_q           (negate_q)
  );

  always #1 clk = !clk;

  initial begin
    if (!$value$plusargs("slot=%d", value)) $fatal(1, "slot missing");
    slot = 5'(value);
    if (!$value$plusargs("id=%d", value)) $fatal(1, "id missing");
    dmrs_id = 16'(value);
    if (!$value$plusargs("subcarriers=%d", subcarriers)) $fatal(1, "subcarriers missing");

    // inputs change on the falling edge
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    while (!ready) @(negedge clk);

    // DMRS words in pass-one order, with an idle cycle between some of them
    for (int k = 0; k < subcarriers; k++) begin
      for (int m = 0; m < 4; m++) begin
        $display("%0d %0d %0d %0d", k, m, negate_i, negate_q);
        advance            = 1'b1;
        advance_subcarrier = m == 3;
        @(negedge clk);
        advance = 1'b0;
        if ((k + m) % 5 == 0) @(negedge clk);
      end
    end
    $finish;
  end

endmodule
