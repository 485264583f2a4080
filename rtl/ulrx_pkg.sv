// =============================================================================
// ulrx_pkg.sv : shared sizes, field layouts and register map
// =============================================================================

package ulrx_pkg;

  // ---------------------------------------------------------------------------
  // Datapath sizing
  // ---------------------------------------------------------------------------
  localparam int LANES            = 2;
  localparam int PARTITIONS       = 8;
  localparam int ANTENNAS         = 4;
  localparam int SYMBOLS          = 14;
  localparam int DMRS_SYMBOLS     = 4;
  localparam int TILE_SUBCARRIERS = 48;
  localparam int TILE_SLOTS       = TILE_SUBCARRIERS + 2;
  localparam int TILE_WORDS       = TILE_SLOTS * SYMBOLS;
  localparam int MAX_PRB          = 273;
  localparam int CARRIERS         = 6;
  localparam int ITERATIONS       = 8;
  localparam int ITERATION_CYCLES = 32;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int PART_SCAN_CHAINS = 8;
  localparam int HUB_SCAN_CHAINS  = 8;
  localparam int TOP_SCAN_CHAINS  = PARTITIONS * PART_SCAN_CHAINS + HUB_SCAN_CHAINS + 1;

  // ---------------------------------------------------------------------------
  // Header word (in_first)
  // ---------------------------------------------------------------------------
  localparam int HDR_CARRIER_LSB  = 0;    // [2:0]
  localparam int HDR_SLOT_LSB     = 4;    // [8:4]
  localparam int HDR_PASS_BIT     = 12;
  localparam int HDR_NUM_PRB_LSB  = 16;   // [24:16]
  localparam int HDR_DMRS_ID_LSB  = 32;   // [47:32]

  // ---------------------------------------------------------------------------
  // Coefficient bank layout (coef_addr)
  // ---------------------------------------------------------------------------
  localparam int COEF_WEIGHT_1    = 0;    // 4 entries, LS weights of component 1
  localparam int COEF_WEIGHT_2    = 4;    // 4 entries, LS weights of component 2
  localparam int COEF_PHASE_1     = 8;    // 14 entries, per-symbol phase of component 1
  localparam int COEF_PHASE_2     = 22;   // 14 entries, per-symbol phase of component 2
  localparam int COEF_CROSS       = 36;   // 14 entries, phase 1 times conjugate phase 2
  localparam int COEF_LEAK_1      = 50;   // leakage coefficient of component 1
  localparam int COEF_LEAK_2      = 51;   // leakage coefficient of component 2
  localparam int COEF_ENTRIES     = 52;

  // ---------------------------------------------------------------------------
  // Correlation result words (sym_kind = 1)
  // ---------------------------------------------------------------------------
  localparam int CORR_WORDS       = 16;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses, 32-bit registers)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_FABRIC_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h010;
  localparam logic [11:0] REG_DET_FLOOR     = 12'h014;
  localparam logic [11:0] REG_STATUS        = 12'h018;
  localparam logic [11:0] REG_SOLVE_RESULT  = 12'h020;
  localparam logic [11:0] REG_SOLVE_OFFSETS = 12'h024;
  localparam logic [11:0] REG_FALLBACK      = 12'h028;
  localparam logic [11:0] REG_SOLVE_CYCLES  = 12'h02C;
  localparam logic [11:0] REG_HEADER_ERRORS = 12'h030;
  localparam logic [11:0] REG_ORPHAN_PASSES = 12'h034;
  localparam logic [11:0] REG_TILE_COUNT    = 12'h038;
  localparam logic [11:0] REG_BIST_CONTROL  = 12'h040;
  localparam logic [11:0] REG_BIST_FAIL_LO  = 12'h044;
  localparam logic [11:0] REG_BIST_FAIL_HI  = 12'h048;

  localparam logic [31:0] ULRX_ID           = 32'h554C_0100;

  // ---------------------------------------------------------------------------
  // Solver formats
  // ---------------------------------------------------------------------------
  // Offsets are signed phase steps per symbol, 2^16 to a full turn.
  // The determinant is unsigned Q5.11, so 16.0 is 16'h8000.
  localparam logic [15:0] DET_FLOOR_DEFAULT = 16'h1000;

  // A solve falls back to one offset when the smaller amplitude is below
  // AMP_RATIO / 2^16 of the larger, 10^-1.5 (-15 dB in power).
  localparam logic [15:0] AMP_RATIO         = 16'd2072;

endpackage
