// =============================================================================
// ulrx_spine.sv : register slices between the hub and the partitions
// =============================================================================

module ulrx_spine
  import ulrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ---------------------------------------------------------------------------
  // Hub side
  // ---------------------------------------------------------------------------
  input  logic [PARTITIONS-1:0]           tile_valid,
  output logic                            tile_ready,
  input  logic                            tile_pass,
  input  logic                            tile_bank,
  input  logic [PARTITIONS-1:0]           tile_first,
  input  logic [PARTITIONS-1:0]           tile_last,
  input  logic [127:0]                    tile_data,

  input  logic                            coef_valid,
  output logic                            coef_ready,
  input  logic                            coef_bank,
  input  logic [6:0]                      coef_addr,
  input  logic [31:0]                     coef_data,
  output logic                            coef_drained,

  output logic [PARTITIONS-1:0]           sym_valid,
  input  logic [PARTITIONS-1:0]           sym_ready,
  output logic [PARTITIONS-1:0]           sym_kind,
  output logic [PARTITIONS-1:0]           sym_last,
  output logic [PARTITIONS-1:0][63:0]     sym_data,

  input  logic                            bist_sel,
  input  logic                            bist_start,
  output logic [PARTITIONS-1:0]           bist_done,
  output logic [PARTITIONS-1:0][7:0]      bist_fail,

  // ---------------------------------------------------------------------------
  // Partition side
  // ---------------------------------------------------------------------------
  output logic [PARTITIONS-1:0]           part_rst_n,

  output logic [PARTITIONS-1:0]           part_tile_valid,
  input  logic [PARTITIONS-1:0]           part_tile_ready,
  output logic                            part_tile_pass,
  output logic                            part_tile_bank,
  output logic [PARTITIONS-1:0]           part_tile_first,
  output logic [PARTITIONS-1:0]           part_tile_last,
  output logic [127:0]                    part_tile_data,

  output logic [PARTITIONS-1:0]           part_coef_valid,
  input  logic [PARTITIONS-1:0]           part_coef_ready,
  output logic                            part_coef_bank,
  output logic [6:0]                      part_coef_addr,
  output logic [31:0]                     part_coef_data,

  input  logic [PARTITIONS-1:0]           part_sym_valid,
  output logic [PARTITIONS-1:0]           part_sym_ready,
  input  logic [PARTITIONS-1:0]           part_sym_kind,
  input  logic [PARTITIONS-1:0]           part_sym_last,
  input  logic [PARTITIONS-1:0][63:0]     part_sym_data,

  output logic                            part_bist_sel,
  output logic                            part_bist_start,
  input  logic [PARTITIONS-1:0]           part_bist_done,
  input  logic [PARTITIONS-1:0][7:0]      part_bist_fail
);

  // ---------------------------------------------------------------------------
  // Partition resets
  // ---------------------------------------------------------------------------
  // One flop per partition, each in a module of its own so that synthesis
  // keeps all eight and placement puts each next to its partition. Merged
  // into one, the flop drove all eight pins across the die.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_reset
    ulrx_spine_reset u_reset_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .part_rst_n (part_rst_n[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Tile bus
  // ---------------------------------------------------------------------------
  localparam int TILE_BITS = 2 + 2 * PARTITIONS + 128;

  ulrx_spine_fanout #(
    .WIDTH (TILE_BITS),
    .PORTS (PARTITIONS)
  ) u_tile_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_valid),
    .in_ready  (tile_ready),
    .in_data   ({tile_pass, tile_bank, tile_first, tile_last, tile_data}),
    .out_valid (part_tile_valid),
    .out_ready (part_tile_ready),
    .out_data  ({part_tile_pass, part_tile_bank, part_tile_first, part_tile_last, part_tile_data}),
    .idle      ()
  );

  // ---------------------------------------------------------------------------
  // Coefficient bus
  // ---------------------------------------------------------------------------
  ulrx_spine_fanout #(
    .WIDTH (40),
    .PORTS (PARTITIONS)
  ) u_coef_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  ({PARTITIONS{coef_valid}}),
    .in_ready  (coef_ready),
    .in_data   ({coef_bank, coef_addr, coef_data}),
    .out_valid (part_coef_valid),
    .out_ready (part_coef_ready),
    .out_data  ({part_coef_bank, part_coef_addr, part_coef_data}),
    .idle      (coef_drained)
  );

  // ---------------------------------------------------------------------------
  // Result buses
  // ---------------------------------------------------------------------------
  // A partition returns at most one word in twelve cycles on average, so
  // single-register slices at half rate are enough here.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_result
    ulrx_spine_stage #(
      .WIDTH (66),
      .SKID  (1'b0),
      .GATED (1'b1)
    ) u_result_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_sym_valid[p]),
      .in_ready  (part_sym_ready[p]),
      .in_data   ({part_sym_kind[p], part_sym_last[p], part_sym_data[p]}),
      .out_valid (sym_valid[p]),
      .out_ready (sym_ready[p]),
      .out_data  ({sym_kind[p], sym_last[p], sym_data[p]})
    );
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_bist_sel   <= 1'b0;
      part_bist_start <= 1'b0;
      bist_done       <= '0;
      bist_fail       <= '0;
    end else begin
      part_bist_sel   <= bist_sel;
      part_bist_start <= bist_start;
      bist_done       <= part_bist_done;
      bist_fail       <= part_bist_fail;
    end
  end

endmodule
