// =============================================================================
// ulrx_merger.sv : round-robin result merger with egress tags
// =============================================================================

module ulrx_merger
  import ulrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PARTITIONS-1:0]       sym_valid,
  output logic [PARTITIONS-1:0]       sym_ready,
  input  logic [PARTITIONS-1:0]       sym_kind,
  input  logic [PARTITIONS-1:0]       sym_last,
  input  logic [PARTITIONS-1:0][63:0] sym_data,

  input  logic                        record_push,
  input  logic [2:0]                  record_partition,
  input  logic [2:0]                  record_carrier,
  input  logic [11:0]                 record_first,
  input  logic                        record_last,
  input  logic                        record_bank,
  output logic [PARTITIONS-1:0]       record_space,
  output logic                        tiles_outstanding,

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

  localparam int RECORD_BITS = 17;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  logic        first_valid;
  logic [2:0]  first_partition;
  logic        first_kind;
  logic        first_last;
  logic [63:0] first_data;
  logic        first_free;
  logic        second_valid;
  logic        second_free;
  logic [2:0]  next_priority;
  logic        grant_any;
  logic [2:0]  grant_partition;

  assign second_free = !second_valid || egress_ready;
  assign first_free  = !first_valid || first_kind || second_free;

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

  assign sym_ready = first_free && grant_any ? PARTITIONS'(1) << grant_partition : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      next_priority <= '0;
    end else if (first_free) begin
      first_valid <= grant_any;
      if (grant_any) begin
        next_priority <= grant_partition + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_free && grant_any) begin
      first_partition <= grant_partition;
      first_kind      <= sym_kind[grant_partition];
      first_last      <= sym_last[grant_partition];
      first_data      <= sym_data[grant_partition];
    end
  end

  // ---------------------------------------------------------------------------
  // Correlation words
  // ---------------------------------------------------------------------------
  assign corr_valid     = first_valid && first_kind;
  assign corr_partition = first_partition;
  assign corr_data      = first_data[47:0];

  // ---------------------------------------------------------------------------
  // Soft symbols
  // ---------------------------------------------------------------------------
  logic [2:0]  second_partition;
  logic        second_last;
  logic [63:0] second_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (second_free) begin
      second_valid <= first_valid && !first_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (second_free && first_valid && !first_kind) begin
      second_partition <= first_partition;
      second_last      <= first_last;
      second_data      <= first_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile records and tags
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0][RECORD_BITS-1:0] heads;
  logic [PARTITIONS-1:0]                  empty;
  logic [PARTITIONS-1:0][5:0]             offset;
  logic [PARTITIONS-1:0][3:0]             data_symbol;
  logic [RECORD_BITS-1:0]                 head;
  logic                                   leave;

  assign leave = second_valid && egress_ready;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_record
    ulrx_record_fifo #(
      .WIDTH (RECORD_BITS),
      .DEPTH (4)
    ) u_record (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (record_push && record_partition == 3'(p)),
      .push_data ({record_bank, record_last, record_carrier, record_first}),
      .pop       (leave && second_last && second_partition == 3'(p)),
      .head      (heads[p]),
      .empty     (empty[p]),
      .space     (record_space[p])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset[p]      <= '0;
        data_symbol[p] <= '0;
      end else if (leave && second_partition == 3'(p)) begin
        if (second_last) begin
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

  assign head              = heads[second_partition];
  assign tiles_outstanding = empty != '1;

  // Data symbols 0 to 9 are l = 0, 1, 3, 4, 6, 7, 9, 10, 12, 13.
  assign egress_valid      = second_valid;
  assign egress_data       = second_data;
  assign egress_carrier    = head[14:12];
  assign egress_last       = second_last && head[15];
  assign egress_subcarrier = head[11:0] + 12'(offset[second_partition]);
  assign egress_symbol     = data_symbol[second_partition] + {1'b0, data_symbol[second_partition][3:1]};

  assign tile_done      = leave && second_last;
  assign tile_done_bank = head[16];

endmodule
