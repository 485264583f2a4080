// =============================================================================
// ulrx_merger.sv : round-robin result merger with egress tags
// =============================================================================

module ulrx_merger
  import ulrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [PARTITIONS-1:0]       sym_valid,
  output logic [PARTITIONS-1:0]       sym_ready,
  input  logic [PARTITIONS-1:0]       sym_kind,
  input  logic [PARTITIONS-1:0]       sym_last,
  input  logic [PARTITIONS-1:0][63:0] sym_data,

  input  logic                        record_push,
  input  logic [2:0]                  record_partition,
  input  logic [2:0]                  record_carrier,
  input  logic [11:0]                 record_first,
  input  logic                        record_bank,
  output logic [PARTITIONS-1:0]       record_space,
  input  logic [1:0]                  last_tile,

  output logic                        corr_valid,
  output logic [2:0]                  corr_partition,
  output logic [47:0]                 corr_data,

  output logic                        egress_valid,
  input  logic                        egress_ready,
  output logic                        egress_last,
  output logic [63:0]                 egress_data,
  output logic [2:0]                  egress_carrier,
  output logic [3:0]                  egress_symbol,
  output logic [11:0]                 egress_subcarrier,

  output logic                        tile_done,
  output logic                        tile_done_bank
);

  // A record holds the bank, the carrier and the tile's first subcarrier,
  // which is a multiple of 48, so its four low bits are not kept.
  localparam int RECORD_BITS = 12;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  logic        held_valid;
  logic [2:0]  held_partition;
  logic        held_kind;
  logic        held_last;
  logic [63:0] held_data;
  logic        held_free;
  logic [2:0]  next_priority;
  logic        grant_any;
  logic [2:0]  grant_partition;
  logic        leave;

  assign leave     = held_valid && !held_kind && egress_ready;
  assign held_free = !held_valid || held_kind || egress_ready;

  always_comb begin
    grant_any       = 1'b0;
    grant_partition = next_priority;
    for (int i = 0; i < PARTITIONS; i++) begin
      logic [2:0] candidate;
      candidate = next_priority + 3'(i);
      if (!grant_any && sym_valid[candidate]) begin
        grant_any       = 1'b1;
        grant_partition = candidate;
      end
    end
  end

  assign sym_ready = held_free && grant_any ? PARTITIONS'(1) << grant_partition : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= 1'b0;
      next_priority <= '0;
    end else if (held_free) begin
      held_valid <= grant_any;
      if (grant_any) begin
        next_priority <= grant_partition + 3'd1;
      end
    end
  end

  logic held_clk;

  ulrx_icg u_held_gate (
    .clk         (clk),
    .enable      (held_free && grant_any),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_partition <= grant_partition;
    held_kind      <= sym_kind[grant_partition];
    held_last      <= sym_last[grant_partition];
    held_data      <= sym_data[grant_partition];
  end

  // ---------------------------------------------------------------------------
  // Correlation words
  // ---------------------------------------------------------------------------
  assign corr_valid     = held_valid && held_kind;
  assign corr_partition = held_partition;
  assign corr_data      = held_data[47:0];

  // ---------------------------------------------------------------------------
  // Tile records and tags
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0][RECORD_BITS-1:0] heads;
  logic [PARTITIONS-1:0][5:0]             offset;
  logic [PARTITIONS-1:0][3:0]             data_symbol;
  logic [RECORD_BITS-1:0]                 head;
  logic [3:0]                             symbol_index;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_record
    ulrx_record_fifo #(
      .WIDTH (RECORD_BITS),
      .DEPTH (3)
    ) u_record (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (record_push && record_partition == 3'(p)),
      .push_data ({record_bank, record_carrier, record_first[11:4]}),
      .pop       (leave && held_last && held_partition == 3'(p)),
      .head      (heads[p]),
      .empty     (),
      .space     (record_space[p])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset[p]      <= '0;
        data_symbol[p] <= '0;
      end else if (leave && held_partition == 3'(p)) begin
        if (held_last) begin
          offset[p]      <= '0;
          data_symbol[p] <= '0;
        end else if (data_symbol[p] == 4'd9) begin
          offset[p]      <= offset[p] + 6'd1;
          data_symbol[p] <= '0;
        end else begin
          data_symbol[p] <= data_symbol[p] + 4'd1;
        end
      end
    end
  end

  assign head         = heads[held_partition];
  assign symbol_index = data_symbol[held_partition];

  // Data symbols 0 to 9 are l = 0, 1, 3, 4, 6, 7, 9, 10, 12, 13.
  assign egress_valid      = held_valid && !held_kind;
  assign egress_data       = held_data;
  assign egress_carrier    = head[10:8];
  assign egress_subcarrier = {head[7:0], 4'd0} + 12'(offset[held_partition]);
  assign egress_symbol     = symbol_index + {1'b0, symbol_index[3:1]};
  assign egress_last       = held_last && last_tile[head[11]];

  assign tile_done      = leave && held_last;
  assign tile_done_bank = head[11];

endmodule
