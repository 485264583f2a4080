// =============================================================================
// partition_tb.sv : unit bench of ulrx_part against the model's vectors
// =============================================================================

`timescale 1ns/1ps

module partition_tb;

  localparam int MAX_STREAM   = 8192;
  localparam int MAX_SYMBOLS  = 4096;
  localparam int MAX_CORR     = 64;
  localparam int COEF_ENTRIES = 52;
  localparam int TIMEOUT      = 400000;
  localparam int STALL_TILE   = 3;
  localparam int SHARE_PERIOD = 32;
  localparam int SHARE_WAITS  = 4;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [131:0] stream [MAX_STREAM];
  logic [67:0]  symbols [MAX_SYMBOLS];
  logic [67:0]  correlation [MAX_CORR];
  logic [31:0]  coefficients [2 * COEF_ENTRIES];
  logic [31:0]  counts [4];
  string        case_dir;

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         tile_valid;
  logic         tile_ready;
  logic [131:0] tile_entry;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_bank;
  logic [6:0]   coef_addr;
  logic [31:0]  coef_data;
  logic         sym_valid;
  logic         sym_ready;
  logic         sym_kind;
  logic         sym_last;
  logic [63:0]  sym_data;
  logic         bist_sel;
  logic         bist_start;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic [7:0]   scan_out;

  ulrx_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_first (tile_entry[130]),
    .tile_pass  (tile_entry[131]),
    .tile_last  (tile_entry[129]),
    .tile_bank  (tile_entry[128]),
    .tile_data  (tile_entry[127:0]),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_bank  (coef_bank),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_kind   (sym_kind),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .bist_sel   (bist_sel),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  int  cycle;
  int  stream_index;
  int  coef_index;
  int  coef_limit;
  bit  traffic;
  bit  stall_output;
  bit  tile_gap;
  int  errors;

  int stall_cycles;
  int coef_waits;
  int share_waits;
  int full_shares;
  int first_holds;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_equalizer.stall) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (dut.coef_word_valid && !dut.coef_taken) begin
      coef_waits <= coef_waits + 1;
    end
    if (tile_valid && !tile_ready && !tile_entry[131]) begin
      share_waits <= share_waits + 1;
    end
    if (dut.correlator_consume && dut.tile_word_first && dut.bank_full[0] && dut.bank_full[1]) begin
      full_shares <= full_shares + 1;
    end
    if (dut.tile_hold && dut.tile_word_first && dut.tile_word_pass) begin
      first_holds <= first_holds + 1;
    end
  end

  // Pass-one pacing
  // A partition's share comes at the ingress rate, one subcarrier of four
  // words every 32 cycles, and its first word comes 32 cycles after the
  // previous tile, as the dealer sends it. No share word may wait at
  // tile_ready then.
  int share_word;
  int subcarrier_due;
  bit share_pace;

  assign share_pace = !tile_entry[131] && share_word % 4 == 0 && cycle < subcarrier_due;

  always @(posedge clk) begin
    if (tile_valid && tile_ready && !tile_entry[131]) begin
      share_word <= tile_entry[130] ? 1 : share_word + 1;
      if (tile_entry[130] || share_word % 4 == 0) begin
        subcarrier_due <= cycle + SHARE_PERIOD;
      end
    end
    if (tile_valid && tile_ready && tile_entry[131] && tile_entry[129]) begin
      subcarrier_due <= cycle + SHARE_PERIOD;
    end
  end

  assign tile_valid = traffic && !tile_gap && !share_pace && stream_index < int'(counts[0]);
  assign tile_entry = stream[stream_index];
  assign coef_valid = traffic && coef_index < coef_limit;
  assign coef_bank  = coef_index >= COEF_ENTRIES;
  assign coef_addr  = 7'(coef_index % COEF_ENTRIES);
  assign coef_data  = coefficients[coef_index];

  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin
      stream_index <= stream_index + 1;
    end
    if (coef_valid && coef_ready) begin
      coef_index <= coef_index + 1;
    end
    sym_ready <= stall_output ? (cycle % 2000 >= 700 && $urandom_range(0, 3) == 0) : 1'b1;
    tile_gap  <= stall_output && $urandom_range(0, 2) == 0;
  end

  // ---------------------------------------------------------------------------
  // Result monitor
  // ---------------------------------------------------------------------------
  int symbol_index;
  int correlation_index;
  int tiles_done;
  int last_time;
  int tile_cycles;
  bit in_tile;

  always @(posedge clk) begin
    if (sym_valid && sym_ready) begin
      if (sym_kind) begin
        if (in_tile) begin
          $display("ERROR correlation word inside a tile at symbol %0d", symbol_index);
          errors++;
        end
        if ({sym_last, sym_data} !== {correlation[correlation_index][64], correlation[correlation_index][63:0]}) begin
          $display("ERROR correlation word %0d: got %0d %h, expected %h", correlation_index, sym_last, sym_data, correlation[correlation_index]);
          errors++;
        end
        correlation_index++;
      end else begin
        if ({sym_last, sym_data} !== {symbols[symbol_index][64], symbols[symbol_index][63:0]}) begin
          if (errors < 20) begin
            $display("ERROR symbol %0d: got %0d %h, expected %h", symbol_index, sym_last, sym_data, symbols[symbol_index]);
          end
          errors++;
        end
        symbol_index++;
        in_tile = !sym_last;
        if (sym_last) begin
          if (tiles_done > 0 && tiles_done < STALL_TILE) begin
            $display("tile %0d ended %0d cycles after tile %0d", tiles_done, cycle - last_time, tiles_done - 1);
            if (cycle - last_time > tile_cycles) begin
              tile_cycles = cycle - last_time;
            end
          end
          tiles_done++;
          last_time = cycle;
          if (tiles_done == STALL_TILE) begin
            stall_output = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic run_bist(input logic [7:0] expected);
    bist_sel = 1'b1;
    repeat (4) @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (8) @(posedge clk);
    while (!bist_done) begin
      @(posedge clk);
    end
    $display("MBIST done after %0d cycles, fail %b", cycle, bist_fail);
    if (bist_fail !== expected) begin
      $display("ERROR MBIST fail bits %b, expected %b", bist_fail, expected);
      errors++;
    end
    bist_sel = 1'b0;
  endtask

  initial begin
    logic [7:0] expected_fail;

    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/partition";
    end
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/symbols.hex"}, symbols);
    $readmemh({case_dir, "/correlation.hex"}, correlation);
    $readmemh({case_dir, "/coefficients.hex"}, coefficients);
    $readmemh({case_dir, "/counts.hex"}, counts);
    if (^counts[0] === 1'bx || counts[0] == 0) begin
      $display("ERROR no vectors in %s", case_dir);
      $finish;
    end

    expected_fail = 8'h00;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    errors         = 0;
    traffic        = 1'b0;
    stall_output   = 1'b0;
    tile_gap       = 1'b0;
    stream_index   = 0;
    coef_index     = 0;
    coef_limit     = COEF_ENTRIES;
    cycle          = 0;
    stall_cycles   = 0;
    coef_waits     = 0;
    share_waits    = 0;
    full_shares    = 0;
    first_holds    = 0;
    share_word     = 0;
    subcarrier_due = 0;
    tile_cycles    = 0;
    in_tile        = 1'b0;
    bist_sel       = 1'b0;
    bist_start     = 1'b0;
    rst_n          = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    run_bist(expected_fail);

    if ($test$plusargs("bist_only")) begin
      if (errors == 0) begin
        $display("PASS partition MBIST");
      end else begin
        $display("FAIL partition MBIST (%0d errors)", errors);
      end
      $finish;
    end

    // bank 1 is written while tile 0 is in the equalizer
    traffic = 1'b1;
    wait (stream_index > 1200);
    coef_limit = 2 * COEF_ENTRIES;

    while (symbol_index < int'(counts[1]) || correlation_index < int'(counts[2])) begin
      @(posedge clk);
      if (cycle > TIMEOUT) begin
        $display("ERROR time-out at cycle %0d: %0d symbols, %0d correlation words, %0d stream words",
                 cycle, symbol_index, correlation_index, stream_index);
        errors++;
        break;
      end
    end

    $display("tile_cycles %0d", tile_cycles);
    $display("lanes 2");
    if (tile_cycles == 0 || tile_cycles > 6000) begin
      $display("ERROR tile time %0d outside 1 to 6000 cycles", tile_cycles);
      errors++;
    end
    $display("checked %0d soft symbols and %0d correlation words", symbol_index, correlation_index);
    $display("equalizer stalled %0d cycles on the result queue, coefficient entries waited %0d cycles for the port", stall_cycles, coef_waits);
    if (stall_cycles == 0 || coef_waits == 0) begin
      $display("ERROR the run did not reach a queue stall and a port conflict");
      errors++;
    end
    $display("shares started with both tile banks full %0d, pass-one words waited %0d cycles at tile_ready", full_shares, share_waits);
    $display("tile first words held in the port register %0d cycles", first_holds);
    if (full_shares == 0 || first_holds == 0) begin
      $display("ERROR no share met two full tile banks, or no tile waited for a bank");
      errors++;
    end
    if (share_waits > SHARE_WAITS) begin
      $display("ERROR pass-one words waited %0d cycles at tile_ready, more than %0d", share_waits, SHARE_WAITS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS partition");
    end else begin
      $display("FAIL partition (%0d errors)", errors);
    end
    $finish;
  end

endmodule
