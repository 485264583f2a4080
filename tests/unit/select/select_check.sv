// =============================================================================
// select_check.sv : macros idle around a BIST select change
// =============================================================================

// The partition SDCs hold bist_sel_q by case analysis, so its path to the
// macro select multiplexers is not timed at speed. No macro may sample its
// chip enable high at the clk edge at which bist_sel_q changes or at the two
// edges after it.
module select_check (
  input logic       clk,
  input logic       reset_n,
  input logic       select,
  input logic [7:0] macro_ce
);

  localparam int WINDOW = 3;

  logic       select_before = 1'b0;
  logic [7:0] ce_before     = '0;
  logic       reset_before  = 1'b0;
  logic       reset_seen    = 1'b0;
  logic       compare       = 1'b0;
  int         left          = 0;
  int         changes       = 0;
  int         left_out      = 0;
  int         failures      = 0;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Each edge sees the values from before it, so a change made at one edge
  // shows at the next, and ce_before holds what the macros sampled at the
  // change edge. Changes count from the second edge after the power-up reset,
  // once bist_sel_q holds a value that the partition wrote.
  //
  // A core reset clears the spine's select one edge ahead of the partition's
  // reset register, so bist_sel_q falls at the edge at which reset_n falls.
  // The March engine still runs there and the macros still sample the old
  // select. That change edge alone is left out, and only for such a fall.
  always @(posedge clk) begin
    // Change edge
    if (compare && select !== select_before) begin
      changes = changes + 1;
      if (ce_before != 0 && select == 1'b0 && reset_before && !reset_n) begin
        left_out = left_out + 1;
      end else if (ce_before != 0) begin
        failures = failures + 1;
        $error("macro enable %b at the edge at which bist_sel_q changed to %b, %0.3f ns",
               ce_before, select, $realtime);
      end
      left = WINDOW - 1;
    end

    // Edges after the change
    if (left > 0) begin
      if (macro_ce != 0) begin
        failures = failures + 1;
        $error("macro enable %b at edge %0d after bist_sel_q changed to %b, %0.3f ns",
               macro_ce, WINDOW - left, select, $realtime);
      end
      left = left - 1;
    end

    // Samples for the next edge
    select_before <= select;
    ce_before     <= macro_ce;
    reset_before  <= reset_n;
    reset_seen    <= reset_seen || !reset_n;
    compare       <= reset_seen;
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  final begin
    $display("select_check %m: %0d select changes, %0d left out at a core reset, %0d failures",
             changes, left_out, failures);
    if (changes == 0)
      $error("no select change seen");
  end

endmodule

// -----------------------------------------------------------------------------
// Binding
// -----------------------------------------------------------------------------
bind ulrx_part select_check u_select_check (
  .clk      (clk),
  .reset_n  (reset_n),
  .select   (bist_sel_q),
  .macro_ce ({u_coef_bank.g_macro[1].u_sram.macro_ce,
              u_coef_bank.g_macro[0].u_sram.macro_ce,
              u_tile_store.g_bank[1].g_macro[2].u_sram.macro_ce,
              u_tile_store.g_bank[1].g_macro[1].u_sram.macro_ce,
              u_tile_store.g_bank[1].g_macro[0].u_sram.macro_ce,
              u_tile_store.g_bank[0].g_macro[2].u_sram.macro_ce,
              u_tile_store.g_bank[0].g_macro[1].u_sram.macro_ce,
              u_tile_store.g_bank[0].g_macro[0].u_sram.macro_ce})
);
