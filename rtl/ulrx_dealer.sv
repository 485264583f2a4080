// =============================================================================
// ulrx_dealer.sv : pass-one shares and pass-two tiles to the partitions
// =============================================================================

module ulrx_dealer
  import ulrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  pass_two,
  input  logic [8:0]            pass_prb,
  input  logic                  pass_bank,
  input  logic [2:0]            pass_carrier,
  output logic                  idle,
  output logic                  pass_two_done,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [127:0]          in_data,
  input  logic                  in_cut,

  output logic [PARTITIONS-1:0] tile_valid,
  input  logic                  tile_ready,
  output logic                  tile_pass,
  output logic                  tile_bank,
  output logic [PARTITIONS-1:0] tile_first,
  output logic [PARTITIONS-1:0] tile_last,
  output logic [127:0]          tile_data,

  input  logic [PARTITIONS-1:0] record_space,
  output logic                  record_push,
  output logic [2:0]            record_partition,
  output logic [2:0]            record_carrier,
  output logic [11:0]           record_first,
  output logic                  record_bank
);

  typedef enum logic [2:0] {
    IDLE,
    ONE,
    TWO_LEAD,
    TWO_BODY,
    TWO_TRAIL
  } state_t;

  state_t      state;
  logic        closing;
  logic        bank;
  logic [2:0]  carrier;
  logic [3:0]  symbol;

  // pass one position
  logic [11:0] subcarrier;
  logic [11:0] last_round;
  logic [11:0] final_subcarrier;

  // pass two position
  logic [8:0]  prb;
  logic [3:0]  prb_subcarrier;
  logic [5:0]  tile_offset;
  logic [2:0]  partition;
  logic [11:0] first_subcarrier;
  logic [11:0] previous_first;
  logic [8:0]  last_prb;

  logic [11:0] band_subcarriers;

  assign band_subcarriers = {pass_prb, 3'b000} + {1'b0, pass_prb, 2'b00};

  // ---------------------------------------------------------------------------
  // Position decode
  // ---------------------------------------------------------------------------
  logic       symbol_end;
  logic       last_subcarrier;
  logic       tile_end;
  logic       shares_next;
  logic       shares_previous;
  logic       prb_boundary;
  logic [2:0] next_partition;
  logic [2:0] previous_partition;

  assign symbol_end         = symbol == (state == ONE ? 4'd3 : 4'd13);
  assign last_subcarrier    = prb == last_prb && prb_subcarrier == 4'd11;
  assign tile_end           = tile_offset == 6'd47;
  assign shares_next        = state == TWO_BODY && tile_end && !last_subcarrier;
  assign shares_previous    = state == TWO_BODY && tile_offset == '0 && first_subcarrier != '0;
  assign prb_boundary       = symbol == '0 && prb_subcarrier == '0 && tile_offset != '0;
  assign next_partition     = partition + 3'd1;
  assign previous_partition = partition - 3'd1;

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------
  logic        need_input;
  logic        cut_now;
  logic        opens_tile;
  logic [2:0]  open_partition;
  logic        emit;
  logic [11:0] closing_round_end;

  assign need_input        = (state == ONE || state == TWO_BODY) && !closing;
  assign cut_now           = need_input && in_valid && in_cut;
  assign opens_tile        = symbol == '0 && (state == TWO_LEAD || shares_next);
  assign open_partition    = state == TWO_LEAD ? partition : next_partition;
  assign closing_round_end = subcarrier + 12'd7;

  assign emit = state != IDLE
             && tile_ready
             && (!opens_tile || record_space[open_partition])
             && (!need_input || (in_valid && !in_cut));

  assign in_ready = (emit && need_input) || cut_now;
  assign idle     = state == IDLE;

  always_comb begin
    logic [PARTITIONS-1:0] own;
    own        = PARTITIONS'(1) << (state == ONE ? subcarrier[2:0] : partition);
    tile_valid = '0;
    tile_first = '0;
    tile_last  = '0;

    case (state)
      ONE: begin
        tile_valid = own;
        tile_first = symbol == '0 && subcarrier < 12'd8 ? own : '0;
        tile_last  = symbol == 4'd3 && subcarrier >= last_round ? own : '0;
      end

      TWO_LEAD: begin
        tile_valid = own;
        tile_first = symbol == '0 ? own : '0;
      end

      TWO_BODY: begin
        tile_valid = own;
        if (shares_next) begin
          tile_valid = tile_valid | (PARTITIONS'(1) << next_partition);
          tile_first = symbol == '0 ? PARTITIONS'(1) << next_partition : '0;
        end
        if (shares_previous) begin
          tile_valid = tile_valid | (PARTITIONS'(1) << previous_partition);
          tile_last  = symbol == 4'd13 ? PARTITIONS'(1) << previous_partition : '0;
        end
      end

      TWO_TRAIL: begin
        tile_valid = own;
        tile_last  = symbol == 4'd13 ? own : '0;
      end

      default: begin
      end
    endcase

    if (!emit) begin
      tile_valid = '0;
    end
  end

  assign tile_pass = state != ONE;
  assign tile_bank = bank;
  assign tile_data = need_input ? in_data : '0;

  // ---------------------------------------------------------------------------
  // Tile records
  // ---------------------------------------------------------------------------
  assign record_push      = emit && symbol_end && (shares_previous || state == TWO_TRAIL);
  assign record_partition = state == TWO_TRAIL ? partition : previous_partition;
  assign record_first     = state == TWO_TRAIL ? first_subcarrier : previous_first;
  assign record_carrier   = carrier;
  assign record_bank      = bank;
  assign pass_two_done    = emit && symbol_end && state == TWO_TRAIL;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      closing <= 1'b0;
    end else if (start) begin
      state   <= pass_two ? TWO_LEAD : ONE;
      closing <= 1'b0;
    end else begin
      if (cut_now) begin
        closing <= 1'b1;
      end
      if (cut_now && state == TWO_BODY && prb_boundary) begin
        state <= TWO_TRAIL;
      end
      if (emit && symbol_end) begin
        case (state)
          ONE: begin
            if (subcarrier == final_subcarrier) begin
              state <= IDLE;
            end
          end
          TWO_LEAD: begin
            state <= TWO_BODY;
          end
          TWO_BODY: begin
            if (last_subcarrier) begin
              state <= TWO_TRAIL;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pointer
  // ---------------------------------------------------------------------------
  // The pointer runs on across pass twos, so each starts at the partition
  // after the last tile dealt.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition <= '0;
    end else if (emit && symbol_end && (state == TWO_TRAIL || shares_next)) begin
      partition <= next_partition;
    end
  end

  // ---------------------------------------------------------------------------
  // Position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      bank             <= pass_bank;
      carrier          <= pass_carrier;
      symbol           <= '0;
      subcarrier       <= '0;
      last_round       <= band_subcarriers - 12'd8;
      final_subcarrier <= band_subcarriers - 12'd1;
      prb              <= '0;
      prb_subcarrier   <= '0;
      tile_offset      <= '0;
      first_subcarrier <= '0;
      previous_first   <= '0;
      last_prb         <= pass_prb - 9'd1;
    end else if (cut_now) begin
      // A cut pass one ends each share still open with one zero subcarrier.
      // The round stops at the pass's last subcarrier, since a share whose
      // last subcarrier has gone is closed already.
      // A cut pass two ends with its current PRB, or with the next one when
      // the shared subcarrier has already opened the next tile. At a PRB
      // boundary inside a tile it goes straight to the upper guard.
      last_round       <= subcarrier;
      final_subcarrier <= closing_round_end < final_subcarrier ? closing_round_end : final_subcarrier;
      last_prb         <= shares_next && symbol != '0 ? prb + 9'd1 : prb;
    end else if (emit) begin
      if (!symbol_end) begin
        symbol <= symbol + 4'd1;
      end else begin
        symbol     <= '0;
        subcarrier <= subcarrier + 12'd1;
        if (state == TWO_BODY && !last_subcarrier) begin
          if (prb_subcarrier == 4'd11) begin
            prb_subcarrier <= '0;
            prb            <= prb + 9'd1;
          end else begin
            prb_subcarrier <= prb_subcarrier + 4'd1;
          end
          if (tile_end) begin
            tile_offset      <= '0;
            previous_first   <= first_subcarrier;
            first_subcarrier <= first_subcarrier + 12'd48;
          end else begin
            tile_offset <= tile_offset + 6'd1;
          end
        end
      end
    end
  end

endmodule
