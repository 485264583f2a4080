// =============================================================================
// ulrx_part_correlator.sv : pass-one DMRS correlation accumulator
// =============================================================================

module ulrx_part_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [127:0] word_data,
  output logic         ready,
  output logic         ready_next,
  output logic         result_pending,
  input  logic [3:0]   result_index,
  output logic [63:0]  result_word,
  input  logic         result_emitted
);

  localparam int ACC_WIDTH = 44;

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------
  // One subcarrier's four DMRS words, m = 0 to 3
  logic [2:0]   words_in;
  logic         closing;
  logic [2:0]   drain;
  logic [127:0] buffer [4];

  assign ready = words_in != 3'd4 && !closing && !result_pending;

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    logic buffer_clk;

    ulrx_icg u_buffer_gate (
      .clk         (clk),
      .enable      (word_valid && words_in[1:0] == m),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [127:0] word;

    always_ff @(posedge buffer_clk) begin
      word <= word_data;
    end

    assign buffer[m] = word;
  end

  // ---------------------------------------------------------------------------
  // Issue order
  // ---------------------------------------------------------------------------
  // Off-diagonal pairs in result order: (1,0) (2,0) (3,0) (2,1) (3,1) (3,2)
  logic [2:0] pair;
  logic [1:0] pair_antenna;
  logic       pairs_done;
  logic [1:0] pair_m;
  logic [1:0] pair_n;
  logic [3:0] square_count;
  logic       squares_done;
  logic       issue_pair;
  logic       issue_square;
  logic       subcarrier_done;

  always_comb begin
    case (pair)
      3'd0:    begin pair_m = 2'd1; pair_n = 2'd0; end
      3'd1:    begin pair_m = 2'd2; pair_n = 2'd0; end
      3'd2:    begin pair_m = 2'd3; pair_n = 2'd0; end
      3'd3:    begin pair_m = 2'd2; pair_n = 2'd1; end
      3'd4:    begin pair_m = 2'd3; pair_n = 2'd1; end
      default: begin pair_m = 2'd3; pair_n = 2'd2; end
    endcase
  end

  assign issue_pair      = !pairs_done && words_in > {1'b0, pair_m};
  assign issue_square    = !squares_done && words_in > {1'b0, square_count[3:2]};
  assign subcarrier_done = pairs_done && squares_done && words_in == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || subcarrier_done) begin
      pair         <= '0;
      pair_antenna <= '0;
      pairs_done   <= 1'b0;
      square_count <= '0;
      squares_done <= 1'b0;
    end else begin
      if (issue_pair) begin
        pair_antenna <= pair_antenna + 2'd1;
        if (pair_antenna == 2'd3) begin
          pair <= pair + 3'd1;
          if (pair == 3'd5) begin
            pairs_done <= 1'b1;
          end
        end
      end
      if (issue_square) begin
        square_count <= square_count + 4'd1;
        if (square_count == 4'd15) begin
          squares_done <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Share state
  // ---------------------------------------------------------------------------
  logic [2:0] words_in_next;
  logic       closing_next;
  logic       pending_next;

  always_comb begin
    words_in_next = words_in;
    closing_next  = closing;
    pending_next  = result_pending;

    if (subcarrier_done) begin
      words_in_next = '0;
    end else if (word_valid) begin
      words_in_next = words_in + 3'd1;
    end

    if (word_valid && word_last) begin
      closing_next = 1'b1;
    end else if (closing && drain == 3'd7) begin
      closing_next = 1'b0;
      pending_next = 1'b1;
    end

    if (result_emitted) begin
      pending_next = 1'b0;
    end
  end

  assign ready_next = words_in_next != 3'd4 && !closing_next && !pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_in       <= '0;
      closing        <= 1'b0;
      result_pending <= 1'b0;
      drain          <= '0;
    end else begin
      words_in       <= words_in_next;
      closing        <= closing_next;
      result_pending <= pending_next;
      if (!closing || words_in != 3'd0) begin
        drain <= '0;
      end else begin
        drain <= drain + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier and squarers
  // ---------------------------------------------------------------------------
  logic [127:0]       word_m;
  logic [127:0]       word_n;
  logic [31:0]        sample_m;
  logic [31:0]        sample_n;
  logic [31:0]        sample_square;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [30:0]        square_re;
  logic [30:0]        square_im;

  assign word_m        = buffer[pair_m];
  assign word_n        = buffer[pair_n];
  assign sample_m      = word_m[32 * pair_antenna +: 32];
  assign sample_n      = word_n[32 * pair_antenna +: 32];
  assign sample_square = buffer[square_count[3:2]][32 * square_count[1:0] +: 32];

  // conj(z[n]) z[m]
  ulrx_part_cmul #(
    .B_WIDTH (16)
  ) u_cmul (
    .clk    (clk),
    .a_re   (sample_n[15:0]),
    .a_im   (sample_n[31:16]),
    .b_re   (sample_m[15:0]),
    .b_im   (sample_m[31:16]),
    .conj_a (1'b1),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  ulrx_part_square u_square_re (
    .clk    (clk),
    .value  (sample_square[15:0]),
    .square (square_re)
  );

  ulrx_part_square u_square_im (
    .clk    (clk),
    .value  (sample_square[31:16]),
    .square (square_im)
  );

  // ---------------------------------------------------------------------------
  // Result tags
  // ---------------------------------------------------------------------------
  logic       pair_valid [3];
  logic [2:0] pair_tag [3];
  logic       square_valid [4];
  logic [1:0] square_tag [4];
  logic [31:0] square_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        square_valid[s] <= 1'b0;
      end
      for (int s = 0; s < 3; s++) begin
        pair_valid[s] <= 1'b0;
      end
    end else begin
      pair_valid[0]   <= issue_pair;
      square_valid[0] <= issue_square;
      for (int s = 1; s < 4; s++) begin
        square_valid[s] <= square_valid[s - 1];
      end
      for (int s = 1; s < 3; s++) begin
        pair_valid[s] <= pair_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_tag[0]   <= pair;
    square_tag[0] <= square_count[3:2];
    for (int s = 1; s < 4; s++) begin
      square_tag[s] <= square_tag[s - 1];
    end
    for (int s = 1; s < 3; s++) begin
      pair_tag[s] <= pair_tag[s - 1];
    end
    square_sum <= 32'(square_re) + 32'(square_im);
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // A share's first word clears every accumulator.
  logic                        clear;
  logic signed [ACC_WIDTH-1:0] diagonal [4];
  logic signed [ACC_WIDTH-1:0] cross_re [6];
  logic signed [ACC_WIDTH-1:0] cross_im [6];
  logic signed [ACC_WIDTH-1:0] diagonal_sum;
  logic signed [ACC_WIDTH-1:0] cross_sum_re;
  logic signed [ACC_WIDTH-1:0] cross_sum_im;

  assign clear        = word_valid && word_first;
  assign diagonal_sum = diagonal[square_tag[3]] + ACC_WIDTH'(square_sum);
  assign cross_sum_re = cross_re[pair_tag[2]] + ACC_WIDTH'(product_re);
  assign cross_sum_im = cross_im[pair_tag[2]] + ACC_WIDTH'(product_im);

  for (genvar m = 0; m < 4; m++) begin : g_diagonal
    logic diagonal_clk;

    ulrx_icg u_diagonal_gate (
      .clk         (clk),
      .enable      (clear || square_valid[3] && square_tag[3] == m),
      .test_enable (scan_en),
      .gated_clk   (diagonal_clk)
    );

    logic signed [ACC_WIDTH-1:0] total;

    always_ff @(posedge diagonal_clk) begin
      total <= clear ? '0 : diagonal_sum;
    end

    assign diagonal[m] = total;
  end

  for (genvar p = 0; p < 6; p++) begin : g_cross
    logic cross_clk;

    ulrx_icg u_cross_gate (
      .clk         (clk),
      .enable      (clear || pair_valid[2] && pair_tag[2] == p),
      .test_enable (scan_en),
      .gated_clk   (cross_clk)
    );

    logic signed [ACC_WIDTH-1:0] total_re;
    logic signed [ACC_WIDTH-1:0] total_im;

    always_ff @(posedge cross_clk) begin
      total_re <= clear ? '0 : cross_sum_re;
      total_im <= clear ? '0 : cross_sum_im;
    end

    assign cross_re[p] = total_re;
    assign cross_im[p] = total_im;
  end

  // ---------------------------------------------------------------------------
  // Result words
  // ---------------------------------------------------------------------------
  logic signed [ACC_WIDTH-1:0] result_value;

  always_comb begin
    if (result_index < 4'd4) begin
      result_value = diagonal[result_index[1:0]];
    end else if (result_index[0]) begin
      result_value = cross_im[3'((result_index - 4'd4) >> 1)];
    end else begin
      result_value = cross_re[3'((result_index - 4'd4) >> 1)];
    end
  end

  assign result_word = 64'(result_value);

endmodule
