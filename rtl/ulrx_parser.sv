// =============================================================================
// ulrx_parser.sv : ingress parser, header checks and pilot de-spreading
// =============================================================================

module ulrx_parser
  import ulrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [127:0] word_data,

  output logic         deal_valid,
  input  logic         deal_ready,
  output logic [127:0] deal_data,
  output logic         deal_cut,
  output logic         deal_start,
  input  logic         dealer_idle,

  output logic [2:0]   pass_carrier,
  output logic         pass_two,
  output logic [8:0]   pass_prb,
  output logic         pass_bank,

  input  logic         solve_idle,
  output logic         pass_one_open,
  output logic         pass_one_failed,
  output logic         pass_one_closed,
  output logic [2:0]   match_carrier,
  output logic [4:0]   match_slot,
  input  logic         match_hit,
  input  logic         match_bank,
  input  logic         match_wait,
  output logic         pass_two_open,

  output logic         header_error,
  output logic         orphan_pass,
  output logic         pass_open
);

  typedef enum logic [2:0] {
    DROP,
    HEADER,
    SETUP,
    BODY,
    CUT
  } state_t;

  state_t      state;
  logic        orphan;
  logic        cut_to_header;
  logic [11:0] subcarrier;
  logic [3:0]  symbol;
  logic [11:2] last_subcarrier;
  logic        setup_done;

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------
  logic [2:0]  header_carrier;
  logic [4:0]  header_slot;
  logic        header_pass;
  logic [8:0]  header_prb;
  logic [15:0] header_dmrs_id;
  logic        header_bad;

  assign header_carrier = word_data[HDR_CARRIER_LSB +: 3];
  assign header_slot    = word_data[HDR_SLOT_LSB +: 5];
  assign header_pass    = word_data[HDR_PASS_BIT];
  assign header_prb     = word_data[HDR_NUM_PRB_LSB +: 9];
  assign header_dmrs_id = word_data[HDR_DMRS_ID_LSB +: 16];

  assign header_bad = header_carrier > 3'(CARRIERS - 1)
                   || header_prb == '0
                   || header_prb > 9'(MAX_PRB)
                   || word_last;

  assign match_carrier = header_carrier;
  assign match_slot    = header_slot;

  // ---------------------------------------------------------------------------
  // Pilot generators
  // ---------------------------------------------------------------------------
  logic gold_load;
  logic gold_ready;
  logic gold_advance;
  logic gold_advance_subcarrier;
  logic negate_i;
  logic negate_q;
  logic dmrs_word;

  ulrx_gold u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (gold_load),
    .slot               (header_slot),
    .dmrs_id            (header_dmrs_id),
    .advance            (gold_advance),
    .advance_subcarrier (gold_advance_subcarrier),
    .ready              (gold_ready),
    .negate_i           (negate_i),
    .negate_q           (negate_q)
  );

  assign dmrs_word = !pass_two
                  || symbol == 4'd2
                  || symbol == 4'd5
                  || symbol == 4'd8
                  || symbol == 4'd11;

  assign gold_advance_subcarrier = pass_two ? symbol == 4'd11 : symbol == 4'd3;

  // ---------------------------------------------------------------------------
  // De-spreading
  // ---------------------------------------------------------------------------
  // z = floor(y conj(s) / 2) on I and Q. The only result outside 16 bits is
  // +32768, which is saturated to 32767.
  function automatic logic [15:0] despread_part(
    input logic [15:0] first,
    input logic        negate_first,
    input logic [15:0] second,
    input logic        negate_second
  );
    logic [17:0] first_term;
    logic [17:0] second_term;
    logic [17:0] sum;
    first_term  = {{2{first[15]}}, first} ^ {18{negate_first}};
    second_term = {{2{second[15]}}, second} ^ {18{negate_second}};
    sum         = first_term + second_term + 18'(negate_first) + 18'(negate_second);
    if (sum[17:16] == 2'b01) begin
      return 16'h7FFF;
    end
    return sum[16:1];
  endfunction

  logic [127:0] despread_data;

  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      sample_i = word_data[32 * antenna +: 16];
      sample_q = word_data[32 * antenna + 16 +: 16];
      despread_data[32 * antenna +: 16]      = despread_part(sample_i, negate_i, sample_q, negate_q);
      despread_data[32 * antenna + 16 +: 16] = despread_part(sample_q, negate_i, sample_i, !negate_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Word handling
  // ---------------------------------------------------------------------------
  logic deal_free;
  logic position_last;
  logic take_header;
  logic take_body;
  logic length_error;
  logic header_fault;

  assign deal_free     = !deal_valid || deal_ready;
  assign position_last = subcarrier == {last_subcarrier, 2'b11}
                      && symbol == (pass_two ? 4'd13 : 4'd3);

  always_comb begin
    word_ready      = 1'b0;
    take_header     = 1'b0;
    take_body       = 1'b0;
    gold_load       = 1'b0;
    pass_one_open   = 1'b0;
    pass_two_open   = 1'b0;
    header_fault    = 1'b0;
    orphan_pass     = 1'b0;
    length_error    = 1'b0;
    pass_one_failed = 1'b0;

    case (state)
      DROP: begin
        word_ready = !word_first;
      end

      HEADER: begin
        if (word_valid && !hold) begin
          if (header_bad) begin
            word_ready   = 1'b1;
            header_fault = 1'b1;
          end else if (!header_pass) begin
            word_ready    = solve_idle;
            pass_one_open = solve_idle;
          end else if (match_hit) begin
            word_ready    = 1'b1;
            pass_two_open = 1'b1;
          end else if (!match_wait) begin
            word_ready  = 1'b1;
            orphan_pass = 1'b1;
          end
          take_header = word_ready && !header_bad;
          gold_load   = take_header;
        end
      end

      BODY: begin
        if (word_valid) begin
          if (word_first) begin
            length_error = 1'b1;
          end else begin
            word_ready   = orphan || deal_free;
            take_body    = word_ready;
            length_error = word_ready && word_last != position_last;
          end
        end
        pass_one_failed = length_error && !orphan && !pass_two;
      end

      default: begin
      end
    endcase
  end

  assign header_error    = header_fault || length_error;
  assign pass_one_closed = take_body && position_last && !orphan && !pass_two;
  assign gold_advance    = take_body && !orphan && dmrs_word;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= DROP;
      orphan        <= 1'b0;
      cut_to_header <= 1'b0;
      setup_done    <= 1'b0;
    end else begin
      case (state)
        DROP: begin
          if (word_valid && word_first) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (word_ready) begin
            state      <= header_bad ? DROP : SETUP;
            orphan     <= orphan_pass;
            setup_done <= 1'b0;
          end
        end

        SETUP: begin
          setup_done <= 1'b1;
          if (setup_done && (orphan || (gold_ready && dealer_idle))) begin
            state <= BODY;
          end
        end

        BODY: begin
          if (word_valid && word_first) begin
            cut_to_header <= 1'b1;
            state         <= orphan ? HEADER : CUT;
          end else if (take_body && (word_last || position_last)) begin
            cut_to_header <= 1'b0;
            state         <= !orphan && word_last && !position_last ? CUT : DROP;
          end
        end

        CUT: begin
          if (deal_free) begin
            state <= cut_to_header ? HEADER : DROP;
          end
        end

        default: begin
          state <= DROP;
        end
      endcase
    end
  end

  assign deal_start = state == SETUP && setup_done && !orphan && gold_ready && dealer_idle;
  assign pass_open  = state != DROP;

  // ---------------------------------------------------------------------------
  // Pass fields and position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take_header) begin
      pass_carrier <= header_carrier;
      pass_two     <= header_pass;
      pass_prb     <= header_prb;
      pass_bank    <= match_bank;
    end
  end

  // The last subcarrier, 12 prb - 1, always ends in binary 11, so those two
  // bits are not stored. Synthesis removes flops of constant input and no
  // reset, and the RTL proof then finds them without a partner.
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      last_subcarrier <= {pass_prb, 1'b0} + {1'b0, pass_prb} - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      subcarrier <= '0;
      symbol     <= '0;
    end else if (take_body) begin
      if (symbol == (pass_two ? 4'd13 : 4'd3)) begin
        symbol     <= '0;
        subcarrier <= subcarrier + 12'd1;
      end else begin
        symbol <= symbol + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dealer word
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= 1'b0;
      deal_cut   <= 1'b0;
    end else if (deal_free) begin
      deal_valid <= (take_body && !orphan) || state == CUT;
      deal_cut   <= state == CUT;
    end
  end

  logic deal_clk;

  ulrx_icg u_deal_gate (
    .clk         (clk),
    .enable      (deal_free && take_body && !orphan),
    .test_enable (scan_en),
    .gated_clk   (deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    deal_data <= dmrs_word ? despread_data : word_data;
  end

endmodule
