// =============================================================================
// ulrx_part_coef_bank.sv : estimate macros and coefficient bank writer
// =============================================================================

// Words 0 to 191 of each 256x64 macro hold the tile's estimates, words 192
// to 255 the two coefficient banks. An engine access always wins the port;
// a coefficient entry waits until its macro is free in a cycle.

module ulrx_part_coef_bank (
  input  logic        clk,
  input  logic        engine_ce [2],
  input  logic        engine_we [2],
  input  logic [7:0]  engine_addr [2],
  input  logic [63:0] engine_wdata [2],
  output logic [63:0] rdata [2],
  input  logic        coef_pending,
  input  logic        coef_bank,
  input  logic [6:0]  coef_addr,
  input  logic [31:0] coef_data,
  output logic        coef_taken,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // ---------------------------------------------------------------------------
  // Entry map
  // ---------------------------------------------------------------------------
  // Each macro holds, per bank: words 0-3 weights, 4-17 phase terms, 18-24
  // half of the cross terms (l 0-6 in macro 0, l 7-13 in macro 1), 25 leakage.
  logic       entry_macro;
  logic [4:0] entry_word;

  always_comb begin
    if (coef_addr < 7'd4) begin
      entry_macro = 1'b0;
      entry_word  = 5'(coef_addr);
    end else if (coef_addr < 7'd8) begin
      entry_macro = 1'b1;
      entry_word  = 5'(coef_addr - 7'd4);
    end else if (coef_addr < 7'd22) begin
      entry_macro = 1'b0;
      entry_word  = 5'(coef_addr - 7'd4);
    end else if (coef_addr < 7'd36) begin
      entry_macro = 1'b1;
      entry_word  = 5'(coef_addr - 7'd18);
    end else if (coef_addr < 7'd43) begin
      entry_macro = 1'b0;
      entry_word  = 5'(coef_addr - 7'd18);
    end else if (coef_addr < 7'd50) begin
      entry_macro = 1'b1;
      entry_word  = 5'(coef_addr - 7'd25);
    end else begin
      entry_macro = coef_addr[0];
      entry_word  = 5'd25;
    end
  end

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  assign coef_taken = coef_pending && !engine_ce[entry_macro];

  for (genvar i = 0; i < 2; i++) begin : g_macro
    logic        coef_hit;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign coef_hit = coef_taken && entry_macro == i;
    assign ce       = engine_ce[i] || coef_hit;
    assign we       = engine_ce[i] ? engine_we[i] : coef_hit;
    assign addr     = engine_ce[i] ? engine_addr[i] : {2'b11, coef_bank, entry_word};
    assign wdata    = engine_ce[i] ? engine_wdata[i] : {32'b0, coef_data};

    ulrx_sram_256x64 u_sram (
      .clk       (clk),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata[i]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data)
    );
  end

endmodule
