// =============================================================================
// ulrx_part_tile_store.sv : double-buffered tile store of six macros
// =============================================================================

// Local subcarrier k sits in macro k mod 3 of its bank at address
// (k div 3) 14 + l. Callers pass k as row (k div 3) and phase (k mod 3).

module ulrx_part_tile_store (
  input  logic         clk,
  input  logic         write_en,
  input  logic         write_bank,
  input  logic [4:0]   write_row,
  input  logic [1:0]   write_phase,
  input  logic [3:0]   write_symbol,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic         read_triple,
  input  logic         read_bank,
  input  logic [4:0]   read_row,
  input  logic [1:0]   read_phase,
  input  logic [3:0]   read_symbol,
  output logic [127:0] read_prev,
  output logic [127:0] read_center,
  output logic [127:0] read_next,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [127:0] macro_rdata [6]
);

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------
  logic [7:0] write_addr;
  logic [7:0] read_base;
  logic [7:0] read_addr [3];

  assign write_addr = {write_row, 3'b0} + {write_row, 2'b0} + {write_row, 1'b0} + 8'(write_symbol);
  assign read_base  = {read_row, 3'b0} + {read_row, 2'b0} + {read_row, 1'b0} + 8'(read_symbol);

  // k - 1 lies in the previous row when k is in macro 0, k + 1 in the next
  // row when k is in macro 2
  assign read_addr[0] = (read_triple && read_phase == 2'd2) ? read_base + 8'd14 : read_base;
  assign read_addr[1] = read_base;
  assign read_addr[2] = (read_triple && read_phase == 2'd0) ? read_base - 8'd14 : read_base;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar j = 0; j < 3; j++) begin : g_macro
      logic       write_hit;
      logic       read_hit;
      logic       ce;
      logic [7:0] addr;

      assign write_hit = write_en && write_bank == bank && write_phase == j;
      assign read_hit  = read_en && read_bank == bank && (read_triple || read_phase == j);
      assign ce        = write_hit || read_hit;
      assign addr      = write_hit ? write_addr : read_addr[j];

      ulrx_sram_256x128 u_sram (
        .clk       (clk),
        .ce        (ce),
        .we        (write_hit),
        .addr      (addr),
        .wdata     (write_data),
        .rdata     (macro_rdata[3 * bank + j]),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data)
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read alignment
  // ---------------------------------------------------------------------------
  logic       bank_q;
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (read_en) begin
      bank_q  <= read_bank;
      phase_q <= read_phase;
    end
  end

  logic [127:0] bank_rdata [3];

  assign bank_rdata[0] = bank_q ? macro_rdata[3] : macro_rdata[0];
  assign bank_rdata[1] = bank_q ? macro_rdata[4] : macro_rdata[1];
  assign bank_rdata[2] = bank_q ? macro_rdata[5] : macro_rdata[2];

  always_comb begin
    case (phase_q)
      2'd0: begin
        read_prev   = bank_rdata[2];
        read_center = bank_rdata[0];
        read_next   = bank_rdata[1];
      end
      2'd1: begin
        read_prev   = bank_rdata[0];
        read_center = bank_rdata[1];
        read_next   = bank_rdata[2];
      end
      default: begin
        read_prev   = bank_rdata[1];
        read_center = bank_rdata[2];
        read_next   = bank_rdata[0];
      end
    endcase
  end

endmodule
