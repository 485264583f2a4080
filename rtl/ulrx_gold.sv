// =============================================================================
// ulrx_gold.sv : DMRS Gold sequence generators
// =============================================================================

module ulrx_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [4:0]  slot,
  input  logic [15:0] dmrs_id,
  input  logic        advance,
  input  logic        advance_subcarrier,
  output logic        ready,
  output logic        negate_i,
  output logic        negate_q
);

  localparam int GOLD_NC = 1600;

  // ---------------------------------------------------------------------------
  // Fast-forward constants
  // ---------------------------------------------------------------------------
  // Bit i of a state holds x(n + i). The x2 matrix column j is the state
  // reached from the unit vector j after Nc steps.
  function automatic logic [30:0] step_x1(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x1_start();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < GOLD_NC; n++) begin
      state = step_x1(state);
    end
    return state;
  endfunction

  function automatic logic [30:0][30:0] x2_columns();
    logic [30:0][30:0] columns;
    logic [30:0]       state;
    for (int j = 0; j < 31; j++) begin
      state = 31'd1 << j;
      for (int n = 0; n < GOLD_NC; n++) begin
        state = step_x2(state);
      end
      columns[j] = state;
    end
    return columns;
  endfunction

  localparam logic [30:0]       X1_START   = x1_start();
  localparam logic [30:0][30:0] X2_COLUMNS = x2_columns();

  // ---------------------------------------------------------------------------
  // c_init of the four DMRS symbols
  // ---------------------------------------------------------------------------
  // c_init = 2^17 (14 slot + l + 1)(2 id + 1) + 2 id mod 2^31, so only the low
  // 14 bits of the product count. The product for l = 2 is formed by shift and
  // add over nine cycles, and each later symbol adds 3 (2 id + 1). That step
  // is odd, so its bit 0 is not stored. Synthesis removes a flop of constant
  // input and no reset, and the RTL proof then finds it without a partner.
  logic [3:0]  setup_count;
  logic        multiplying;
  logic        loading;
  logic [8:0]  multiplier;
  logic [13:0] multiplicand;
  logic [13:0] product;
  logic [13:1] product_step;
  logic [1:0]  load_count;
  logic [15:0] id_held;
  logic [30:0] c_init;
  logic [30:0] x2_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      loading     <= 1'b0;
      ready       <= 1'b0;
    end else if (load) begin
      multiplying <= 1'b1;
      loading     <= 1'b0;
      ready       <= 1'b0;
    end else if (multiplying && setup_count == 4'd8) begin
      multiplying <= 1'b0;
      loading     <= 1'b1;
    end else if (loading && load_count == 2'd3) begin
      loading     <= 1'b0;
      ready       <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      setup_count  <= '0;
      load_count   <= '0;
      multiplier   <= 9'(slot) * 9'd14 + 9'd3;
      multiplicand <= {dmrs_id[12:0], 1'b1};
      product_step <= {dmrs_id[11:0], 1'b1} + dmrs_id[12:0];
      product      <= '0;
      id_held      <= dmrs_id;
    end else if (multiplying) begin
      setup_count  <= setup_count + 4'd1;
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end else if (loading) begin
      load_count <= load_count + 2'd1;
      product    <= product + {product_step, 1'b1};
    end
  end

  assign c_init = {product, id_held, 1'b0};

  always_comb begin
    x2_loaded = '0;
    for (int j = 0; j < 31; j++) begin
      if (c_init[j]) begin
        x2_loaded = x2_loaded ^ X2_COLUMNS[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Generators
  // ---------------------------------------------------------------------------
  // x1 is common to the four symbols. The four x2 registers rotate by one at
  // every DMRS word, so the head always belongs to the current symbol and
  // moves two steps on when it leaves the head.
  logic [30:0] x1;
  logic [30:0] x2 [4];
  logic [30:0] x2_head_next;

  assign x2_head_next = step_x2(step_x2(x2[0]));

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
    end else if (advance && advance_subcarrier) begin
      x1 <= step_x1(step_x1(x1));
    end
  end

  always_ff @(posedge clk) begin
    if (loading || advance) begin
      x2[0] <= x2[1];
      x2[1] <= x2[2];
      x2[2] <= x2[3];
      x2[3] <= loading ? x2_loaded : x2_head_next;
    end
  end

  assign negate_i = x1[0] ^ x2[0][0];
  assign negate_q = x1[1] ^ x2[0][1];

endmodule
