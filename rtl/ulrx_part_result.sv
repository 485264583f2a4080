// =============================================================================
// ulrx_part_result.sv : soft-symbol queue and result output mux
// =============================================================================

// sym_ready is only seen through a flop, so a word is offered every other
// cycle: sym_valid is high for one cycle, and the flopped sym_ready of that
// cycle decides in the next whether the word is offered again or replaced.

module ulrx_part_result #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid [2],
  input  logic [63:0] symbol_word [2],
  input  logic        symbol_last [2],
  output logic [3:0]  queue_count,
  input  logic        correlation_pending,
  output logic [3:0]  correlation_index,
  input  logic [63:0] correlation_word,
  output logic        correlation_emitted,
  input  logic        sym_ready_q,
  output logic        sym_valid,
  output logic        sym_kind,
  output logic        sym_last,
  output logic [63:0] sym_data
);

  // ---------------------------------------------------------------------------
  // Soft-symbol queue
  // ---------------------------------------------------------------------------
  logic [64:0] queue [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic        pop;
  logic [64:0] push_entry;

  assign push       = symbol_valid[0] || symbol_valid[1];
  assign push_entry = symbol_valid[1] ? {symbol_last[1], symbol_word[1]} : {symbol_last[0], symbol_word[0]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ulrx_icg u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [64:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? '0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? '0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic waiting;
  logic in_tile;
  logic taken;
  logic load;
  logic take_correlation;

  assign taken            = waiting && sym_ready_q;
  assign load             = !sym_valid && (!waiting || taken);
  assign take_correlation = correlation_pending && !in_tile;
  assign pop              = load && !take_correlation && queue_count != 4'd0;

  assign correlation_emitted = load && take_correlation && correlation_index == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid         <= 1'b0;
      sym_kind          <= 1'b0;
      sym_last          <= 1'b0;
      waiting           <= 1'b0;
      in_tile           <= 1'b0;
      correlation_index <= '0;
    end else if (sym_valid) begin
      sym_valid <= 1'b0;
      waiting   <= 1'b1;
    end else if (waiting && !taken) begin
      sym_valid <= 1'b1;
      waiting   <= 1'b0;
    end else begin
      waiting <= 1'b0;
      if (take_correlation) begin
        sym_valid         <= 1'b1;
        sym_kind          <= 1'b1;
        sym_last          <= correlation_index == 4'd15;
        correlation_index <= correlation_index + 4'd1;
      end else if (queue_count != 4'd0) begin
        sym_valid <= 1'b1;
        sym_kind  <= 1'b0;
        sym_last  <= queue[read_pointer][64];
        in_tile   <= !queue[read_pointer][64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && take_correlation) begin
      sym_data <= correlation_word;
    end else if (pop) begin
      sym_data <= queue[read_pointer][63:0];
    end
  end

endmodule
