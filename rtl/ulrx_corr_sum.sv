// =============================================================================
// ulrx_corr_sum.sv : sum of the partitions' correlation matrices
// =============================================================================

module ulrx_corr_sum
  import ulrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  word_valid,
  input  logic [2:0]            word_partition,
  input  logic [47:0]           word_data,
  input  logic                  read_enable,
  input  logic [3:0]            read_index,
  output logic [49:0]           read_word,
  output logic                  complete
);

  localparam int TOTAL_WORDS = PARTITIONS * CORR_WORDS;

  // The solver uses the words only as the sums below, so each word is added
  // into the sum it belongs to: the diagonal R[0][0] to R[3][3] (words 0 to
  // 3) into sum 0, the parts of R10, R21 and R32 (words 4 and 5, 10 and 11,
  // 14 and 15) into sums 4 and 5, those of R20 and R31 (words 6 and 7, 12
  // and 13) into sums 6 and 7, and R30 (words 8 and 9) into sums 8 and 9.
  // Each sum has 50 bits, enough for three 48-bit totals. Sums 1 to 3 are
  // not kept and read as zero.
  function automatic logic [3:0] sum_of(input logic [3:0] word);
    if (word < 4'd4) begin
      sum_of = 4'd0;
    end else if (word < 4'd10) begin
      sum_of = word;
    end else if (word < 4'd14) begin
      sum_of = word - 4'd6;
    end else begin
      sum_of = word - 4'd10;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Word index per partition
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0][3:0] word_index;
  logic                       low_valid;
  logic [3:0]                 low_index;
  logic [47:0]                low_word;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_index <= '0;
      low_valid  <= 1'b0;
    end else begin
      low_valid <= word_valid;
      if (word_valid) begin
        word_index[word_partition] <= word_index[word_partition] + 4'd1;
      end
    end
  end

  // Pipeline registers load every cycle and are qualified by their valid.
  // While the solver forms its lags no word arrives, and the index
  // registers take the solver's read index instead, so the sums are read
  // through the same selects one cycle later.
  always_ff @(posedge clk) begin
    low_index <= read_enable ? read_index : sum_of(word_index[word_partition]);
    low_word  <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Low and high halves
  // ---------------------------------------------------------------------------
  // Each half is read, added and written back in one cycle, and the high half
  // follows one cycle later with the carry, so back-to-back words to one sum
  // never see a stale half.
  logic [15:0][23:0] sum_low;
  logic [15:0][25:0] sum_high;
  logic [15:0]       low_written;
  logic [15:0]       high_written;
  logic [23:0]       low_sum;
  logic [25:0]       high_sum;
  logic [24:0]       low_result;
  logic [25:0]       high_result;
  logic              high_valid;
  logic [3:0]        high_index;
  logic [25:0]       high_word;
  logic              high_carry;
  logic [7:0]        words_summed;

  // The first word of each sum is written rather than added, so the sums need
  // no reset of their own.
  assign low_sum     = low_written[low_index] ? sum_low[low_index] : '0;
  assign high_sum    = high_written[high_index] ? sum_high[high_index] : '0;
  assign read_word   = {high_sum, low_sum};
  assign low_result  = {1'b0, low_sum} + {1'b0, low_word[23:0]};
  assign high_result = high_sum + high_word + 26'(high_carry);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_written  <= '0;
      high_written <= '0;
      high_valid   <= 1'b0;
    end else begin
      high_valid <= low_valid;
      if (low_valid) begin
        low_written[low_index] <= 1'b1;
      end
      if (high_valid) begin
        high_written[high_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    high_index <= read_enable ? read_index : low_index;
    high_word  <= 26'(signed'(low_word[47:24]));
    high_carry <= low_result[24];
  end

  // ---------------------------------------------------------------------------
  // Sum registers
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : gen_sum
    if (i == 0 || (i >= 4 && i < 10)) begin : gen_kept
      logic        low_clk;
      logic        high_clk;
      logic [23:0] low_value;
      logic [25:0] high_value;

      ulrx_icg u_low_gate (
        .clk         (clk),
        .enable      (low_valid && low_index == 4'(i)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ulrx_icg u_high_gate (
        .clk         (clk),
        .enable      (high_valid && high_index == 4'(i)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_value <= low_result[23:0];
      end

      always_ff @(posedge high_clk) begin
        high_value <= high_result;
      end

      assign sum_low[i]  = low_value;
      assign sum_high[i] = high_value;
    end else begin : gen_folded
      assign sum_low[i]  = '0;
      assign sum_high[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      words_summed <= '0;
    end else if (high_valid) begin
      words_summed <= words_summed + 8'd1;
    end
  end

  assign complete = words_summed == 8'(TOTAL_WORDS);

endmodule
