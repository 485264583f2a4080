// =============================================================================
// bank_tb.sv : bank states and takeover rule of ulrx_bank_manager
// =============================================================================

module bank_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic        pass_one_open;
  logic        pass_one_failed;
  logic        pass_one_closed;
  logic [2:0]  match_carrier;
  logic [4:0]  match_slot;
  logic        match_hit;
  logic        match_bank;
  logic        match_wait;
  logic        pass_two_open;
  logic        pass_two_done;
  logic        dealer_bank;
  logic        record_push;
  logic        record_bank;
  logic        tile_done;
  logic        tile_done_bank;
  logic [1:0]  last_tile;
  logic        corr_complete;
  logic        solver_start;
  logic        solver_done;
  logic        coef_start;
  logic        coef_busy;
  logic        coef_done;
  logic        coef_drained;
  logic        write_bank;
  logic        solve_idle;
  logic        solver_busy;
  logic        tiles_outstanding;
  logic        coefficients_pending;

  ulrx_bank_manager u_dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .pass_one_open           (pass_one_open),
    .pass_one_failed         (pass_one_failed),
    .pass_one_closed         (pass_one_closed),
    .match_carrier           (match_carrier),
    .match_slot              (match_slot),
    .match_hit               (match_hit),
    .match_bank              (match_bank),
    .match_wait              (match_wait),
    .pass_two_open           (pass_two_open),
    .pass_two_done           (pass_two_done),
    .dealer_bank             (dealer_bank),
    .record_push             (record_push),
    .record_bank             (record_bank),
    .tile_done               (tile_done),
    .tile_done_bank          (tile_done_bank),
    .last_tile               (last_tile),
    .bist_clear              (1'b0),
    .corr_complete           (corr_complete),
    .corr_clear              (),
    .det_floor               (16'h1000),
    .leak_enable             (1'b1),
    .solver_start            (solver_start),
    .solver_det_floor        (),
    .solver_done             (solver_done),
    .solver_omega_1          (16'sd0),
    .solver_omega_2          (16'sd0),
    .solver_fallback         (1'b0),
    .solver_iteration_cycles (8'd30),
    .solver_loop_cycles      (16'd240),
    .coef_start              (coef_start),
    .coef_leak_enable        (),
    .coef_busy               (coef_busy),
    .coef_done               (coef_done),
    .coef_drained            (coef_drained),
    .write_bank              (write_bank),
    .solve_idle              (solve_idle),
    .solver_busy             (solver_busy),
    .tiles_outstanding       (tiles_outstanding),
    .coefficients_pending    (coefficients_pending),
    .result_carrier          (),
    .result_slot             (),
    .result_fallback         (),
    .result_omega_1          (),
    .result_omega_2          (),
    .fallback_carriers       (),
    .result_iteration_cycles (),
    .result_loop_cycles      ()
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int errors = 0;
  bit wrong_expectation;

  task automatic expect_equal(string what, int seen, int wanted);
    if (wrong_expectation && what == "bank of P1(2)") begin
      wanted = 1 - wanted;
    end
    if (seen != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic reset_all();
    rst_n           = 1'b0;
    pass_one_open   = 1'b0;
    pass_one_failed = 1'b0;
    pass_one_closed = 1'b0;
    match_carrier   = '0;
    match_slot      = '0;
    pass_two_open   = 1'b0;
    pass_two_done   = 1'b0;
    dealer_bank     = 1'b0;
    record_push     = 1'b0;
    record_bank     = 1'b0;
    tile_done       = 1'b0;
    tile_done_bank  = 1'b0;
    corr_complete   = 1'b0;
    solver_done     = 1'b0;
    coef_busy       = 1'b0;
    coef_done       = 1'b0;
    coef_drained    = 1'b1;
    step(4);
    rst_n = 1'b1;
    step();
  endtask

  // Pass one up to the solver's done, then the coefficient write if a bank
  // is found within the given cycles. Returns the bank, or -1.
  task automatic pass_one(int carrier, int slot, int wait_cycles, output int bank);
    bank = -1;
    expect_equal("solve idle before a pass one", solve_idle, 1);
    match_carrier = 3'(carrier);
    match_slot    = 5'(slot);
    pass_one_open = 1'b1;
    step();
    pass_one_open = 1'b0;
    expect_equal("solver busy from the header", solver_busy, 1);
    pass_one_closed = 1'b1;
    step();
    pass_one_closed = 1'b0;
    corr_complete   = 1'b1;
    step();
    corr_complete = 1'b0;
    step(3);
    solver_done = 1'b1;
    step();
    solver_done = 1'b0;
    for (int i = 0; i < wait_cycles && bank < 0; i++) begin
      if (coef_start) begin
        bank = write_bank;
      end
      step();
    end
    if (bank >= 0) begin
      finish_write();
    end
  endtask

  task automatic finish_write();
    coef_busy    = 1'b1;
    coef_drained = 1'b0;
    step(5);
    expect_equal("solver busy while the bank is written", solver_busy, 1);
    coef_done = 1'b1;
    coef_busy = 1'b0;
    step();
    coef_done    = 1'b0;
    coef_drained = 1'b1;
    step(2);
    expect_equal("solve idle after the write", solve_idle, 1);
    expect_equal("solver idle after the write", solver_busy, 0);
  endtask

  // Pass-two header as the parser presents it
  task automatic header(int carrier, int slot, output int hit, output int bank, output int waits);
    match_carrier = 3'(carrier);
    match_slot    = 5'(slot);
    #0.1;
    hit   = match_hit;
    bank  = match_bank;
    waits = match_wait;
  endtask

  task automatic open_pass_two(int bank, int tiles);
    pass_two_open = 1'b1;
    step();
    pass_two_open = 1'b0;
    for (int t = 0; t < tiles; t++) begin
      record_push = 1'b1;
      record_bank = 1'(bank);
      if (t == tiles - 1) begin
        pass_two_done = 1'b1;
        dealer_bank   = 1'(bank);
      end
      step();
      record_push   = 1'b0;
      pass_two_done = 1'b0;
    end
  endtask

  // Returns the number of the tile done on which last_tile was set, or -1
  task automatic return_tiles(int bank, int tiles, output int last_at);
    last_at = -1;
    for (int t = 0; t < tiles; t++) begin
      if (last_tile[bank]) begin
        last_at = t;
      end
      tile_done      = 1'b1;
      tile_done_bank = 1'(bank);
      step();
      tile_done = 1'b0;
      step();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  initial begin
    int bank;
    int hit;
    int header_bank;
    int waits;
    int last_at;

    wrong_expectation = $test$plusargs("wrong_expectation");

    // P1(0), P1(1), P1(2), P2(2): the third solve takes the older solved bank
    // because no bank is in use, so P2(2) is dealt.
    reset_all();
    pass_one(0, 3, 20, bank);
    expect_equal("bank of P1(0)", bank, 0);
    pass_one(1, 3, 20, bank);
    expect_equal("bank of P1(1)", bank, 1);
    pass_one(2, 3, 20, bank);
    expect_equal("bank of P1(2)", bank, 0);
    header(2, 3, hit, header_bank, waits);
    expect_equal("P2(2) hits", hit, 1);
    expect_equal("P2(2) bank", header_bank, 0);
    header(0, 3, hit, header_bank, waits);
    expect_equal("P2(0) after takeover hits", hit, 0);
    expect_equal("P2(0) after takeover waits", waits, 0);

    // A solved carrier replaces its own carrier's bank before the older one
    reset_all();
    pass_one(0, 3, 20, bank);
    pass_one(1, 3, 20, bank);
    pass_one(1, 4, 20, bank);
    expect_equal("bank of P1(1) slot 4", bank, 1);

    // With a bank in use the third solve waits, its pass two waits, and the
    // other pass two is dealt. last_tile marks the pass's last return.
    reset_all();
    pass_one(0, 3, 20, bank);
    header(0, 3, hit, header_bank, waits);
    open_pass_two(header_bank, 3);
    expect_equal("tiles outstanding", tiles_outstanding, 1);
    pass_one(1, 3, 20, bank);
    expect_equal("bank of P1(1) beside an in-use bank", bank, 1);
    pass_one(2, 3, 50, bank);
    expect_equal("P1(2) waits for the in-use bank", bank, -1);
    expect_equal("solver busy while waiting for a bank", solver_busy, 1);
    header(2, 3, hit, header_bank, waits);
    expect_equal("P2(2) waits", waits, 1);
    header(1, 3, hit, header_bank, waits);
    expect_equal("P2(1) hits", hit, 1);
    expect_equal("P2(1) bank", header_bank, 1);
    return_tiles(0, 3, last_at);
    expect_equal("last tile of P2(0)", last_at, 2);
    expect_equal("tiles outstanding after the returns", tiles_outstanding, 0);
    for (int i = 0; i < 5 && !coef_start; i++) begin
      step();
    end
    expect_equal("P1(2) takes the freed bank", coef_start, 1);
    expect_equal("freed bank", write_bank, 0);

    if (errors == 0) begin
      $display("BANK CHECK PASS");
    end else begin
      $display("BANK CHECK FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
