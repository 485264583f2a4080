// =============================================================================
// ulrx_part.sv : equalizer partition
// =============================================================================

module ulrx_part
  import ulrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         tile_first,
  input  logic         tile_pass,
  input  logic         tile_last,
  input  logic         tile_bank,
  input  logic [127:0] tile_data,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic         coef_bank,
  input  logic [6:0]   coef_addr,
  input  logic [31:0]  coef_data,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic         sym_kind,
  output logic         sym_last,
  output logic [63:0]  sym_data,
  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int QUEUE_DEPTH = 6;

  // The flow stitches the chains
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Tile port
  // ---------------------------------------------------------------------------
  // tile_ready is a flop, so one word can arrive after the partition stops
  // accepting. That word waits in the port register, and tile_ready stays
  // low while it waits.
  logic         tile_word_valid;
  logic         tile_word_first;
  logic         tile_word_pass;
  logic         tile_word_last;
  logic         tile_word_bank;
  logic [127:0] tile_word_data;
  logic         tile_taken;
  logic         tile_fits;
  logic         tile_consume;
  logic         tile_hold;
  logic         store_consume;
  logic         correlator_consume;
  logic         correlator_ready;
  logic         correlator_ready_next;
  logic         store_free;
  logic         store_free_next;

  assign tile_taken         = tile_valid && tile_ready;
  assign store_consume      = tile_word_valid && tile_word_pass && store_free;
  assign correlator_consume = tile_word_valid && !tile_word_pass && correlator_ready;
  assign tile_consume       = store_consume || correlator_consume;
  assign tile_hold          = tile_word_valid && !tile_consume;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_word_valid <= 1'b0;
    end else if (!tile_hold) begin
      tile_word_valid <= tile_taken;
    end
  end

  logic tile_port_clk;

  ulrx_icg u_tile_port_gate (
    .clk         (clk),
    .enable      (!tile_hold),
    .test_enable (scan_en),
    .gated_clk   (tile_port_clk)
  );

  always_ff @(posedge tile_port_clk) begin
    tile_word_first <= tile_first;
    tile_word_pass  <= tile_pass;
    tile_word_last  <= tile_last;
    tile_word_bank  <= tile_bank;
    tile_word_data  <= tile_data;
  end

  // tile_ready falls after a word that the next cycle cannot consume. That
  // word's own pass names the unit, so a pass-one share keeps the ingress
  // rate while both tile banks are full.
  assign tile_fits = tile_pass ? store_free_next : correlator_ready_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= !tile_hold && (!tile_taken || tile_fits);
    end
  end

  // ---------------------------------------------------------------------------
  // Tile store write side
  // ---------------------------------------------------------------------------
  logic       write_bank;
  logic       read_bank;
  logic       bank_full [2];
  logic [5:0] bank_subcarriers [2];
  logic       bank_coef [2];
  logic       tile_coef;
  logic [4:0] write_row;
  logic [1:0] write_phase;
  logic [3:0] write_symbol;
  logic [5:0] write_slot;
  logic [4:0] row_now;
  logic [1:0] phase_now;
  logic [3:0] symbol_now;
  logic [5:0] slot_now;
  logic       tile_done;
  logic       tile_closed;

  assign row_now     = tile_word_first ? '0 : write_row;
  assign phase_now   = tile_word_first ? '0 : write_phase;
  assign symbol_now  = tile_word_first ? '0 : write_symbol;
  assign slot_now    = tile_word_first ? '0 : write_slot;
  assign tile_closed = store_consume && tile_word_last;
  assign store_free  = !bank_full[write_bank];

  always_ff @(posedge clk) begin
    if (store_consume) begin
      if (symbol_now == 4'd13) begin
        write_symbol <= '0;
        write_slot   <= slot_now + 6'd1;
        if (phase_now == 2'd2) begin
          write_phase <= '0;
          write_row   <= row_now + 5'd1;
        end else begin
          write_phase <= phase_now + 2'd1;
          write_row   <= row_now;
        end
      end else begin
        write_symbol <= symbol_now + 4'd1;
        write_slot   <= slot_now;
        write_phase  <= phase_now;
        write_row    <= row_now;
      end
      if (tile_word_first) begin
        tile_coef <= tile_word_bank;
      end
    end
    if (tile_closed) begin
      bank_subcarriers[write_bank] <= slot_now - 6'd1;
      bank_coef[write_bank]        <= tile_coef;
    end
  end

  // Bank status, next state
  logic bank_full_next [2];
  logic write_bank_next;
  logic read_bank_next;

  always_comb begin
    bank_full_next[0] = bank_full[0];
    bank_full_next[1] = bank_full[1];
    write_bank_next   = write_bank;
    read_bank_next    = read_bank;
    if (tile_done) begin
      bank_full_next[read_bank] = 1'b0;
      read_bank_next            = !read_bank;
    end
    if (tile_closed) begin
      bank_full_next[write_bank] = 1'b1;
      write_bank_next            = !write_bank;
    end
  end

  assign store_free_next = !bank_full_next[write_bank_next];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full[0] <= 1'b0;
      bank_full[1] <= 1'b0;
      write_bank   <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      bank_full[0] <= bank_full_next[0];
      bank_full[1] <= bank_full_next[1];
      write_bank   <= write_bank_next;
      read_bank    <= read_bank_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient port
  // ---------------------------------------------------------------------------
  // coef_ready is high at most every other cycle, so an entry that arrives
  // always finds the port register empty.
  logic        coef_word_valid;
  logic        coef_word_bank;
  logic [6:0]  coef_word_addr;
  logic [31:0] coef_word_data;
  logic        coef_taken;
  logic        coef_hold;

  assign coef_hold = coef_word_valid && !coef_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_word_valid <= 1'b0;
      coef_ready      <= 1'b0;
    end else begin
      if (!coef_hold) begin
        coef_word_valid <= coef_valid && coef_ready;
      end
      coef_ready <= !coef_ready && !coef_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!coef_hold) begin
      coef_word_bank <= coef_bank;
      coef_word_addr <= coef_addr;
      coef_word_data <= coef_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Result and test port registers
  // ---------------------------------------------------------------------------
  logic sym_ready_q;
  logic bist_sel_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_ready_q  <= 1'b0;
      bist_sel_q   <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      sym_ready_q  <= sym_ready;
      bist_sel_q   <= bist_sel;
      bist_start_q <= bist_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST engine
  // ---------------------------------------------------------------------------
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [127:0] tile_rdata [6];
  logic [63:0]  estimate_rdata [2];

  ulrx_part_mbist u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (bist_start_q),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .tile_rdata     (tile_rdata),
    .estimate_rdata (estimate_rdata),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Tile store
  // ---------------------------------------------------------------------------
  logic         store_read_en;
  logic         store_read_triple;
  logic [4:0]   store_read_row;
  logic [1:0]   store_read_phase;
  logic [3:0]   store_read_symbol;
  logic [127:0] store_prev;
  logic [127:0] store_center;
  logic [127:0] store_next;

  ulrx_part_tile_store u_tile_store (
    .clk          (clk),
    .write_en     (store_consume),
    .write_bank   (write_bank),
    .write_row    (row_now),
    .write_phase  (phase_now),
    .write_symbol (symbol_now),
    .write_data   (tile_word_data),
    .read_en      (store_read_en),
    .read_triple  (store_read_triple),
    .read_bank    (read_bank),
    .read_row     (store_read_row),
    .read_phase   (store_read_phase),
    .read_symbol  (store_read_symbol),
    .read_prev    (store_prev),
    .read_center  (store_center),
    .read_next    (store_next),
    .bist_sel     (bist_sel_q),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .macro_rdata  (tile_rdata)
  );

  // ---------------------------------------------------------------------------
  // Estimate macros and coefficient banks
  // ---------------------------------------------------------------------------
  logic        engine_ce [2];
  logic        engine_we [2];
  logic [7:0]  engine_addr [2];
  logic [63:0] engine_wdata [2];

  ulrx_part_coef_bank u_coef_bank (
    .clk          (clk),
    .engine_ce    (engine_ce),
    .engine_we    (engine_we),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .rdata        (estimate_rdata),
    .coef_pending (coef_word_valid),
    .coef_bank    (coef_word_bank),
    .coef_addr    (coef_word_addr),
    .coef_data    (coef_word_data),
    .coef_taken   (coef_taken),
    .bist_sel     (bist_sel_q),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  // ---------------------------------------------------------------------------
  // Equalizer
  // ---------------------------------------------------------------------------
  logic [3:0]  queue_count;
  logic        symbol_valid [2];
  logic [63:0] symbol_word [2];
  logic        symbol_last [2];

  ulrx_part_equalizer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_equalizer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .tile_available    (bank_full[read_bank]),
    .tile_subcarriers  (bank_subcarriers[read_bank]),
    .tile_coef_bank    (bank_coef[read_bank]),
    .tile_done         (tile_done),
    .store_read_en     (store_read_en),
    .store_read_triple (store_read_triple),
    .store_read_row    (store_read_row),
    .store_read_phase  (store_read_phase),
    .store_read_symbol (store_read_symbol),
    .store_prev        (store_prev),
    .store_center      (store_center),
    .store_next        (store_next),
    .engine_ce         (engine_ce),
    .engine_we         (engine_we),
    .engine_addr       (engine_addr),
    .engine_wdata      (engine_wdata),
    .estimate_rdata    (estimate_rdata),
    .queue_count       (queue_count),
    .symbol_valid      (symbol_valid),
    .symbol_word       (symbol_word),
    .symbol_last       (symbol_last)
  );

  // ---------------------------------------------------------------------------
  // Correlation accumulator
  // ---------------------------------------------------------------------------
  logic        correlation_pending;
  logic [3:0]  correlation_index;
  logic [63:0] correlation_word;
  logic        correlation_emitted;

  ulrx_part_correlator u_correlator (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .word_valid     (correlator_consume),
    .word_first     (tile_word_first),
    .word_last      (tile_word_last),
    .word_data      (tile_word_data),
    .ready          (correlator_ready),
    .ready_next     (correlator_ready_next),
    .result_pending (correlation_pending),
    .result_index   (correlation_index),
    .result_word    (correlation_word),
    .result_emitted (correlation_emitted)
  );

  // ---------------------------------------------------------------------------
  // Result output
  // ---------------------------------------------------------------------------
  ulrx_part_result #(
    .DEPTH (QUEUE_DEPTH)
  ) u_result (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .symbol_valid        (symbol_valid),
    .symbol_word         (symbol_word),
    .symbol_last         (symbol_last),
    .queue_count         (queue_count),
    .correlation_pending (correlation_pending),
    .correlation_index   (correlation_index),
    .correlation_word    (correlation_word),
    .correlation_emitted (correlation_emitted),
    .sym_ready_q         (sym_ready_q),
    .sym_valid           (sym_valid),
    .sym_kind            (sym_kind),
    .sym_last            (sym_last),
    .sym_data            (sym_data)
  );

endmodule
