// =============================================================================
// ulrx_part_equalizer.sv : channel estimation, leakage cancellation, combiner
// =============================================================================

// Two lanes share one schedule. During estimation lane i serves component i,
// 18 cycles per subcarrier. During equalization each lane takes every other
// data RE of a subcarrier in a 19-cycle program, lane 1 running 10 cycles
// behind lane 0, so the two lanes never read the estimate macros in the same
// cycle.

module ulrx_part_equalizer
  import ulrx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tile_available,
  input  logic [5:0]   tile_subcarriers,
  input  logic         tile_coef_bank,
  output logic         tile_done,
  output logic         store_read_en,
  output logic         store_read_triple,
  output logic [4:0]   store_read_row,
  output logic [1:0]   store_read_phase,
  output logic [3:0]   store_read_symbol,
  input  logic [127:0] store_prev,
  input  logic [127:0] store_center,
  input  logic [127:0] store_next,
  output logic         engine_ce [2],
  output logic         engine_we [2],
  output logic [7:0]   engine_addr [2],
  output logic [63:0]  engine_wdata [2],
  input  logic [63:0]  estimate_rdata [2],
  input  logic [3:0]   queue_count,
  output logic         symbol_valid [2],
  output logic [63:0]  symbol_word [2],
  output logic         symbol_last [2]
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ESTIMATE,
    EQUALIZE
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ESTIMATE,
    OP_CROSS,
    OP_LEAK,
    OP_COMBINE,
    OP_ROTATE,
    OP_GAIN
  } op_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_COEF,
    READ_CHANNEL,
    READ_CROSS,
    READ_PHASE,
    READ_PSI
  } read_t;

  localparam logic [7:0] CROSS_WORD = 8'd100;

  function automatic logic [15:0] saturate16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'h7FFF;
    end else if (value < -27'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tile control
  // ---------------------------------------------------------------------------
  state_t     state;
  logic [5:0] subcarriers;
  logic [5:2] subcarriers_high;
  logic [7:0] total_res;
  logic       coef_bank;
  logic [7:0] coef_base;
  logic [2:0] load_count;
  logic [5:0] period;
  logic [4:0] cycle;
  logic [4:0] period_row;
  logic [1:0] period_phase;
  logic       last_period;
  logic       estimate_closing;
  logic       estimate_done;
  logic       equalize_done;

  // The RE count is five times the subcarrier count, so its two low bits
  // are those of the subcarrier count and are stored once
  assign subcarriers      = {subcarriers_high, total_res[1:0]};
  assign coef_base        = {2'b11, coef_bank, 5'b0};
  assign last_period      = period == subcarriers + 6'd2;
  assign estimate_closing = state == ESTIMATE && last_period && cycle == 5'd6;
  assign estimate_done    = state == ESTIMATE && last_period && cycle == 5'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      load_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (tile_available) begin
            state      <= LOAD;
            load_count <= '0;
          end
        end
        LOAD: begin
          load_count <= load_count + 3'd1;
          if (load_count == 3'd5) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (estimate_done) begin
            state <= EQUALIZE;
          end
        end
        default: begin
          if (equalize_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign tile_done = state == EQUALIZE && equalize_done;

  always_ff @(posedge clk) begin
    if (state == IDLE && tile_available) begin
      subcarriers_high <= tile_subcarriers[5:2];
      total_res        <= {tile_subcarriers, 2'b0} + 8'(tile_subcarriers);
      coef_bank        <= tile_coef_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimation timing
  // ---------------------------------------------------------------------------
  // Period p estimates subcarrier p, squares and writes subcarrier p - 1 and
  // forms the cross term of subcarrier p - 2.
  always_ff @(posedge clk) begin
    if (state != ESTIMATE) begin
      period       <= '0;
      cycle        <= '0;
      period_row   <= '0;
      period_phase <= '0;
    end else if (cycle == 5'd17) begin
      cycle  <= '0;
      period <= period + 6'd1;
      if (period_phase == 2'd2) begin
        period_phase <= '0;
        period_row   <= period_row + 5'd1;
      end else begin
        period_phase <= period_phase + 2'd1;
      end
    end else begin
      cycle <= cycle + 5'd1;
    end
  end

  logic       estimating;
  logic [1:0] estimate_m;
  logic       cross_issue;
  logic       square_issue;
  logic [3:0] square_index;
  logic [7:0] written_slot;
  logic [7:0] crossed_slot;

  assign estimating   = state == ESTIMATE && period <= subcarriers + 6'd1;
  assign estimate_m   = 2'((cycle - 5'd2) >> 2);
  assign cross_issue  = state == ESTIMATE && period >= 6'd3 && cycle < 5'd2;
  assign square_issue = state == ESTIMATE && period >= 6'd2 && period <= subcarriers + 6'd1 && cycle >= 5'd2;
  assign square_index = 4'(cycle - 5'd2);
  assign written_slot = 8'(period) - 8'd1;
  assign crossed_slot = 8'(period) - 8'd2;

  // Estimate and cross issue of the next cycle. Estimation ends in the last
  // period, so !last_period replaces the estimating compare, which feeds the
  // tile store address and is given no further load.
  logic       estimate_issue_next;
  logic       cross_issue_next;
  logic [1:0] select_m;

  assign estimate_issue_next = state == ESTIMATE && !last_period && cycle >= 5'd1 && cycle <= 5'd16;
  assign cross_issue_next    = state == ESTIMATE && (cycle == 5'd17 && period >= 6'd2 || cycle == 5'd0 && period >= 6'd3);

  // DMRS index of the weight operand, one register for both lanes
  always_ff @(posedge clk) begin
    select_m <= 2'((cycle - 5'd1) >> 2);
  end

  // ---------------------------------------------------------------------------
  // Lane timing
  // ---------------------------------------------------------------------------
  logic              stall;
  logic              lane_active [2];
  logic              lane_more [2];
  logic [4:0]        lane_step [2];
  logic signed [8:0] lane_re [2];
  logic [2:0]        lane_group [2];
  logic [5:0]        lane_subcarrier [2];
  logic [2:0]        next_group [2];
  logic [4:0]        next_row [2];
  logic [1:0]        next_phase [2];
  logic              re_valid [2];
  logic              previous_valid [2];
  logic              re_start [2];
  logic [3:0]        lane_symbol [2];
  logic [3:0]        start_delay;
  logic [4:0]        inflight;
  op_t               select_op [2];
  logic              select_component [2];
  logic [1:0]        select_antenna [2];
  logic              select_last [2];

  for (genvar j = 0; j < 2; j++) begin : g_lane_timing
    assign re_start[j]    = lane_active[j] && lane_step[j] == 5'd0 && re_valid[j];
    assign lane_symbol[j] = 4'(3 * lane_group[j] + j);
  end

  assign stall = (re_start[0] || re_start[1]) && 5'(queue_count) + inflight >= 5'(QUEUE_DEPTH);

  // Each lane starts at step 16 so that the tile store read for its first RE
  // is two cycles ahead of step 0, lane 0 in the last cycle of estimation.
  for (genvar j = 0; j < 2; j++) begin : g_lane_counter
    logic       start;
    logic       advance;
    logic [4:0] step_next;
    logic       valid_next;
    logic       previous_next;

    assign start   = estimate_closing && j == 0 || state == EQUALIZE && j == 1 && start_delay == 4'd8 && !stall;
    assign advance = lane_active[j] && !stall;

    always_ff @(posedge clk) begin
      if (!rst_n || state == IDLE) begin
        lane_active[j] <= 1'b0;
      end else if (start) begin
        lane_active[j]     <= 1'b1;
        lane_re[j]         <= -9'sd1;
        lane_more[j]       <= total_res != 8'd0;
        lane_group[j]      <= 3'd4;
        lane_subcarrier[j] <= 6'd0;
        next_group[j]      <= 3'd0;
        next_row[j]        <= 5'd0;
        next_phase[j]      <= 2'd1;
      end else if (advance) begin
        if (lane_step[j] == 5'd5 && lane_re[j] == $signed({1'b0, total_res})) begin
          lane_active[j] <= 1'b0;
        end
        if (lane_step[j] == 5'd18) begin
          lane_re[j]    <= lane_re[j] + 9'sd1;
          lane_more[j]  <= lane_re[j] + 9'sd2 < $signed({1'b0, total_res});
          lane_group[j] <= next_group[j];
          if (next_group[j] == 3'd0) begin
            lane_subcarrier[j] <= lane_subcarrier[j] + 6'd1;
          end
          if (next_group[j] == 3'd4) begin
            next_group[j] <= 3'd0;
            if (next_phase[j] == 2'd2) begin
              next_phase[j] <= 2'd0;
              next_row[j]   <= next_row[j] + 5'd1;
            end else begin
              next_phase[j] <= next_phase[j] + 2'd1;
            end
          end else begin
            next_group[j] <= next_group[j] + 3'd1;
          end
        end
      end
    end

    // While a lane is active, re_valid holds 0 <= lane_re < total_res and
    // previous_valid holds 1 <= lane_re <= total_res. They are set as lane_re
    // advances, from lane_more (lane_re + 1 < total_res) and re_valid, so no
    // RE count compare feeds the lane issue. total_res is loaded only in
    // IDLE, where every lane is stopped.
    always_comb begin
      step_next     = lane_step[j];
      valid_next    = re_valid[j];
      previous_next = previous_valid[j];
      if (!rst_n || state == IDLE) begin
        valid_next    = 1'b0;
        previous_next = 1'b0;
      end else if (start) begin
        step_next     = 5'd16;
        valid_next    = 1'b0;
        previous_next = 1'b0;
      end else if (advance && lane_step[j] == 5'd18) begin
        step_next     = 5'd0;
        valid_next    = lane_more[j];
        previous_next = re_valid[j];
      end else if (advance) begin
        step_next = lane_step[j] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      lane_step[j]      <= step_next;
      re_valid[j]       <= valid_next;
      previous_valid[j] <= previous_next;
    end

    // The operand selects are decoded from the next step and registered, so
    // the operand multiplexers see flops only. They ignore the stall, which
    // gates lane_op alone, because a stalled lane's products are never used.
    // With previous_valid set, a clear re_valid marks the tile's last RE.
    op_t        op_next;
    logic       component_next;
    logic [1:0] antenna_next;
    logic       last_next;

    always_comb begin
      op_next        = OP_NONE;
      component_next = 1'(j);
      antenna_next   = '0;
      last_next      = 1'b0;

      if (estimate_issue_next) begin
        op_next      = OP_ESTIMATE;
        antenna_next = 2'(cycle - 5'd1);
      end else if (cross_issue_next) begin
        op_next      = OP_CROSS;
        antenna_next = 2'(2 * j) + 2'(cycle == 5'd0);
      end else if (valid_next && (step_next <= 5'd3 || step_next >= 5'd6 && step_next <= 5'd9)) begin
        op_next        = OP_LEAK;
        component_next = step_next >= 5'd6;
        antenna_next   = step_next >= 5'd6 ? 2'(step_next - 5'd6) : 2'(step_next);
      end else if (previous_next && (step_next == 5'd4 || step_next == 5'd5)) begin
        op_next        = OP_ROTATE;
        component_next = step_next == 5'd5;
        last_next      = j == 1 && !valid_next;
      end else if (valid_next && step_next >= 5'd10 && step_next <= 5'd17) begin
        op_next        = OP_COMBINE;
        component_next = step_next >= 5'd14;
        antenna_next   = 2'(step_next - 5'd10);
      end else if (valid_next && step_next == 5'd18) begin
        op_next = OP_GAIN;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_op[j] <= OP_NONE;
      end else begin
        select_op[j] <= op_next;
      end
      select_component[j] <= component_next;
      select_antenna[j]   <= antenna_next;
      select_last[j]      <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state != EQUALIZE) begin
      start_delay <= '0;
    end else if (!stall && start_delay != 4'd15) begin
      start_delay <= start_delay + 4'd1;
    end
  end

  assign equalize_done = !lane_active[0] && !lane_active[1] && start_delay == 4'd15;

  // ---------------------------------------------------------------------------
  // Tile store reads
  // ---------------------------------------------------------------------------
  logic       store_capture_z;
  logic       store_capture_lane [2];
  logic       delta_capture_lane [2];
  logic [1:0] lane_store_read;

  // The read request feeds the tile store addresses, so it avoids the RE
  // count compare and the stall. A stall holds the lanes only while one is at
  // step 0, and the other lane is then at step 9 or 10, never at step 16.
  for (genvar j = 0; j < 2; j++) begin : g_store_read
    assign lane_store_read[j] = lane_active[j] && lane_step[j] == 5'd16 && lane_more[j];
  end

  always_comb begin
    store_read_en     = 1'b0;
    store_read_triple = 1'b0;
    store_read_row    = period_row;
    store_read_phase  = period_phase;
    store_read_symbol = 4'd2 + 4'(3 * cycle[3:2]);
    if (estimating && cycle[1:0] == 2'b00 && cycle < 5'd16) begin
      store_read_en = 1'b1;
    end else if (lane_store_read[0]) begin
      store_read_en     = 1'b1;
      store_read_triple = 1'b1;
      store_read_row    = next_row[0];
      store_read_phase  = next_phase[0];
      store_read_symbol = 4'(3 * next_group[0]);
    end else if (lane_store_read[1]) begin
      store_read_en     = 1'b1;
      store_read_triple = 1'b1;
      store_read_row    = next_row[1];
      store_read_phase  = next_phase[1];
      store_read_symbol = 4'(3 * next_group[1] + 1);
    end
  end

  always_ff @(posedge clk) begin
    store_capture_z       <= estimating && cycle[1:0] == 2'b00 && cycle < 5'd16;
    store_capture_lane[0] <= lane_store_read[0];
    store_capture_lane[1] <= lane_store_read[1];
    delta_capture_lane[0] <= store_capture_lane[0];
    delta_capture_lane[1] <= store_capture_lane[1];
  end

  // The neighbour words are registered before the difference, as the macro
  // read and a 17-bit subtraction do not fit one cycle. Lane reads are at
  // least 9 cycles apart, so the lanes share the register.
  logic         neighbour_clk;
  logic [127:0] neighbour_prev;
  logic [127:0] neighbour_next;

  ulrx_icg u_neighbour_gate (
    .clk         (clk),
    .enable      (store_capture_lane[0] || store_capture_lane[1]),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    neighbour_prev <= store_prev;
    neighbour_next <= store_next;
  end

  logic [127:0]       sample_word [2];
  logic signed [16:0] difference_re [2][4];
  logic signed [16:0] difference_im [2][4];

  for (genvar j = 0; j < 2; j++) begin : g_sample
    logic sample_clk;
    logic delta_clk;

    ulrx_icg u_sample_gate (
      .clk         (clk),
      .enable      (store_capture_lane[j] || j == 0 && store_capture_z),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    ulrx_icg u_delta_gate (
      .clk         (clk),
      .enable      (delta_capture_lane[j]),
      .test_enable (scan_en),
      .gated_clk   (delta_clk)
    );

    logic [127:0] word;
    logic [16:0]  delta_re [4];
    logic [16:0]  delta_im [4];

    always_ff @(posedge sample_clk) begin
      word <= store_center;
    end

    always_ff @(posedge delta_clk) begin
      for (int a = 0; a < 4; a++) begin
        delta_re[a] <= $signed(neighbour_next[32 * a +: 16]) - $signed(neighbour_prev[32 * a +: 16]);
        delta_im[a] <= $signed(neighbour_next[32 * a + 16 +: 16]) - $signed(neighbour_prev[32 * a + 16 +: 16]);
      end
    end

    assign sample_word[j] = word;

    for (genvar a = 0; a < 4; a++) begin : g_antenna
      assign difference_re[j][a] = delta_re[a];
      assign difference_im[j][a] = delta_im[a];
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate macro accesses
  // ---------------------------------------------------------------------------
  logic [31:0] weight [2][4];
  logic [31:0] leak [2];
  logic [31:0] estimate [2][4];
  logic [31:0] channel [2][4];
  logic [47:0] cross_current;
  logic [33:0] power_current;
  logic [47:0] cross_sum;
  logic [33:0] power_sum;
  logic [31:0] phase [2][2];
  logic [31:0] psi [2];

  read_t      read_kind;
  logic [2:0] read_index;
  logic       read_lane;
  logic       read_macro;
  read_t      capture_kind;
  logic [2:0] capture_index;
  logic       capture_lane;
  logic       capture_macro;

  logic       channel_read;
  logic       phase_read [2];
  logic       psi_read [2];
  logic [7:0] channel_slot;

  // Lane 0 reloads the estimates as it opens a subcarrier. Each register is
  // loaded after lane 1's last use for the previous subcarrier and before
  // lane 0's first use: component 1 at steps 3 and 5, component 2 at steps 9
  // and 11, the cross term and power at step 13.
  assign channel_read = lane_active[0] && !stall && re_valid[0] && lane_group[0] == 3'd0 && lane_step[0][0] && lane_step[0] >= 5'd3 && lane_step[0] <= 5'd13 && lane_step[0] != 5'd7;
  assign channel_slot = 8'(lane_subcarrier[0]);

  for (genvar j = 0; j < 2; j++) begin : g_phase_read
    assign phase_read[j] = lane_active[j] && !stall && re_valid[j] && lane_step[j] == 5'd7;
    assign psi_read[j]   = lane_active[j] && !stall && re_valid[j] && lane_step[j] == 5'd8;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      engine_ce[i]    = 1'b0;
      engine_we[i]    = 1'b0;
      engine_addr[i]  = '0;
      engine_wdata[i] = '0;
    end
    read_kind  = READ_NONE;
    read_index = '0;
    read_lane  = 1'b0;
    read_macro = 1'b0;

    case (state)
      LOAD: begin
        if (load_count < 3'd5) begin
          for (int i = 0; i < 2; i++) begin
            engine_ce[i]   = 1'b1;
            engine_addr[i] = load_count == 3'd4 ? coef_base + 8'd25 : coef_base + 8'(load_count);
          end
          read_kind  = READ_COEF;
          read_index = load_count;
        end
      end
      ESTIMATE: begin
        if (period >= 6'd1 && (cycle == 5'd3 || cycle == 5'd5)) begin
          for (int i = 0; i < 2; i++) begin
            engine_ce[i]    = 1'b1;
            engine_we[i]    = 1'b1;
            engine_addr[i]  = {written_slot[6:0], cycle == 5'd5};
            engine_wdata[i] = cycle == 5'd5 ? {estimate[i][3], estimate[i][2]} : {estimate[i][1], estimate[i][0]};
          end
        end
        if (period >= 6'd3 && cycle == 5'd4) begin
          engine_ce[1]    = 1'b1;
          engine_we[1]    = 1'b1;
          engine_addr[1]  = CROSS_WORD + crossed_slot;
          engine_wdata[1] = 64'(power_sum);
        end
        if (period >= 6'd3 && cycle == 5'd7) begin
          engine_ce[0]    = 1'b1;
          engine_we[0]    = 1'b1;
          engine_addr[0]  = CROSS_WORD + crossed_slot;
          engine_wdata[0] = 64'(cross_sum);
        end
      end
      EQUALIZE: begin
        if (channel_read) begin
          if (lane_step[0] == 5'd13) begin
            for (int i = 0; i < 2; i++) begin
              engine_ce[i]   = 1'b1;
              engine_addr[i] = CROSS_WORD + channel_slot;
            end
            read_kind = READ_CROSS;
          end else begin
            read_macro              = lane_step[0] >= 5'd9;
            read_index              = {2'b0, lane_step[0] == 5'd5 || lane_step[0] == 5'd11};
            engine_ce[read_macro]   = 1'b1;
            engine_addr[read_macro] = {channel_slot[6:0], read_index[0]};
            read_kind               = READ_CHANNEL;
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (phase_read[j]) begin
            for (int i = 0; i < 2; i++) begin
              engine_ce[i]   = 1'b1;
              engine_addr[i] = coef_base + 8'd4 + 8'(lane_symbol[j]);
            end
            read_kind = READ_PHASE;
            read_lane = 1'(j);
          end
          if (psi_read[j]) begin
            read_macro = lane_symbol[j] >= 4'd7;
            engine_ce[read_macro]   = 1'b1;
            engine_addr[read_macro] = read_macro ? coef_base + 8'd11 + 8'(lane_symbol[j]) : coef_base + 8'd18 + 8'(lane_symbol[j]);
            read_kind = READ_PSI;
            read_lane = 1'(j);
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_kind <= READ_NONE;
    end else begin
      capture_kind <= read_kind;
    end
    capture_index <= read_index;
    capture_lane  <= read_lane;
    capture_macro <= read_macro;
  end

  // Weights and leakage change once a tile
  for (genvar e = 0; e < 5; e++) begin : g_coef
    logic        coef_clk;
    logic [31:0] entry [2];

    ulrx_icg u_coef_gate (
      .clk         (clk),
      .enable      (capture_kind == READ_COEF && capture_index == e),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      entry[0] <= estimate_rdata[0][31:0];
      entry[1] <= estimate_rdata[1][31:0];
    end

    for (genvar i = 0; i < 2; i++) begin : g_component
      if (e == 4) begin : g_leak
        assign leak[i] = entry[i];
      end else begin : g_weight
        assign weight[i][e] = entry[i];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_channel
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic channel_clk;

      ulrx_icg u_channel_gate (
        .clk         (clk),
        .enable      (capture_kind == READ_CHANNEL && capture_macro == m && capture_index[0] == h),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
      );

      logic [63:0] pair;

      always_ff @(posedge channel_clk) begin
        pair <= estimate_rdata[m];
      end

      assign channel[m][2 * h]     = pair[31:0];
      assign channel[m][2 * h + 1] = pair[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_kind == READ_CROSS) begin
      cross_current <= estimate_rdata[0][47:0];
      power_current <= estimate_rdata[1][33:0];
    end
    if (capture_kind == READ_PHASE) begin
      phase[capture_lane][0] <= estimate_rdata[0][31:0];
      phase[capture_lane][1] <= estimate_rdata[1][31:0];
    end
    if (capture_kind == READ_PSI) begin
      psi[capture_lane] <= estimate_rdata[capture_macro][31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane issue
  // ---------------------------------------------------------------------------
  op_t                lane_op [2];
  logic               lane_component [2];
  logic [1:0]         lane_antenna [2];
  logic               lane_last [2];
  logic               issue_first;
  logic               issue_flag;
  logic signed [15:0] operand_a_re [2];
  logic signed [15:0] operand_a_im [2];
  logic signed [23:0] operand_b_re [2];
  logic signed [23:0] operand_b_im [2];
  logic               operand_conj [2];

  logic signed [34:0] sum_re [2][2];
  logic signed [34:0] sum_im [2][2];
  logic signed [15:0] cleaned_re [2][2][4];
  logic signed [15:0] cleaned_im [2][2][4];

  // Both lanes estimate and form cross terms in step, so one pair of flags
  // marks the first and last term of their sums
  always_comb begin
    issue_first = 1'b0;
    issue_flag  = 1'b0;
    if (estimating && cycle >= 5'd2) begin
      issue_first = estimate_m == 2'd0;
      issue_flag  = estimate_m == 2'd3;
    end else if (cross_issue) begin
      issue_first = cycle == 5'd0;
      issue_flag  = cycle == 5'd1;
    end
  end

  // A stall can only meet the lane programs, never estimation
  for (genvar j = 0; j < 2; j++) begin : g_issue
    always_comb begin
      lane_op[j]        = select_op[j];
      lane_component[j] = select_component[j];
      lane_antenna[j]   = select_antenna[j];
      lane_last[j]      = select_last[j];

      if (stall) begin
        lane_op[j]        = OP_NONE;
        lane_component[j] = 1'(j);
        lane_antenna[j]   = '0;
        lane_last[j]      = 1'b0;
      end
    end

    // Operand select
    always_comb begin
      logic [31:0] a_word;
      logic [31:0] b_word;

      a_word          = '0;
      b_word          = '0;
      operand_b_re[j] = '0;
      operand_b_im[j] = '0;
      operand_conj[j] = 1'b0;

      case (select_op[j])
        OP_ESTIMATE: begin
          a_word          = weight[j][select_m];
          b_word          = sample_word[0][32 * select_antenna[j] +: 32];
          operand_b_re[j] = 24'($signed(b_word[15:0]));
          operand_b_im[j] = 24'($signed(b_word[31:16]));
        end
        OP_CROSS: begin
          a_word          = estimate[1][select_antenna[j]];
          b_word          = estimate[0][select_antenna[j]];
          operand_b_re[j] = 24'($signed(b_word[15:0]));
          operand_b_im[j] = 24'($signed(b_word[31:16]));
          operand_conj[j] = 1'b1;
        end
        OP_LEAK: begin
          a_word          = leak[select_component[j]];
          operand_b_re[j] = 24'(difference_re[j][select_antenna[j]]);
          operand_b_im[j] = 24'(difference_im[j][select_antenna[j]]);
        end
        OP_COMBINE: begin
          a_word          = channel[select_component[j]][select_antenna[j]];
          operand_b_re[j] = 24'(cleaned_re[j][select_component[j]][select_antenna[j]]);
          operand_b_im[j] = 24'(cleaned_im[j][select_component[j]][select_antenna[j]]);
          operand_conj[j] = 1'b1;
        end
        OP_ROTATE: begin
          a_word          = phase[j][select_component[j]];
          operand_b_re[j] = 24'(sum_re[j][select_component[j]] >>> 11);
          operand_b_im[j] = 24'(sum_im[j][select_component[j]] >>> 11);
          operand_conj[j] = 1'b1;
        end
        OP_GAIN: begin
          a_word          = psi[j];
          operand_b_re[j] = cross_current[23:0];
          operand_b_im[j] = cross_current[47:24];
        end
        default: begin
        end
      endcase

      operand_a_re[j] = a_word[15:0];
      operand_a_im[j] = a_word[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic signed [40:0] product_re [2];
  logic signed [40:0] product_im [2];
  op_t                tag_op [2][3];
  logic               tag_component [2][3];
  logic [1:0]         tag_antenna [2][3];
  logic               tag_last [2][3];
  logic [2:0]         tag_first;
  logic [2:0]         tag_flag;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ulrx_part_cmul #(
      .B_WIDTH (24)
    ) u_cmul (
      .clk    (clk),
      .a_re   (operand_a_re[j]),
      .a_im   (operand_a_im[j]),
      .b_re   (operand_b_re[j]),
      .b_im   (operand_b_im[j]),
      .conj_a (operand_conj[j]),
      .p_re   (product_re[j]),
      .p_im   (product_im[j])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < 3; s++) begin
          tag_op[j][s] <= OP_NONE;
        end
      end else begin
        tag_op[j][0] <= lane_op[j];
        for (int s = 1; s < 3; s++) begin
          tag_op[j][s] <= tag_op[j][s - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      tag_component[j][0] <= lane_component[j];
      tag_antenna[j][0]   <= lane_antenna[j];
      tag_last[j][0]      <= lane_last[j];
      for (int s = 1; s < 3; s++) begin
        tag_component[j][s] <= tag_component[j][s - 1];
        tag_antenna[j][s]   <= tag_antenna[j][s - 1];
        tag_last[j][s]      <= tag_last[j][s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[1:0], issue_first};
    tag_flag  <= {tag_flag[1:0], issue_flag};
  end

  // ---------------------------------------------------------------------------
  // Estimation results
  // ---------------------------------------------------------------------------
  logic               estimate_final;
  logic [1:0]         estimate_final_antenna;
  logic signed [34:0] cross_part_re [2];
  logic signed [34:0] cross_part_im [2];
  logic               cross_final;

  for (genvar j = 0; j < 2; j++) begin : g_estimate_result
    logic [1:0] a;

    assign a = tag_antenna[j][2];

    for (genvar k = 0; k < 4; k++) begin : g_antenna
      logic sum_clk;
      logic estimate_clk;

      ulrx_icg u_sum_gate (
        .clk         (clk),
        .enable      (tag_op[j][2] == OP_ESTIMATE && a == k),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      logic signed [34:0] total_re;
      logic signed [34:0] total_im;

      always_ff @(posedge sum_clk) begin
        total_re <= tag_first[2] ? 35'(product_re[j]) : total_re + 35'(product_re[j]);
        total_im <= tag_first[2] ? 35'(product_im[j]) : total_im + 35'(product_im[j]);
      end


      ulrx_icg u_estimate_gate (
        .clk         (clk),
        .enable      (estimate_final && estimate_final_antenna == k),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
      );

      logic [31:0] value;

      always_ff @(posedge estimate_clk) begin
        value <= {saturate16(27'(total_im >>> 13)), saturate16(27'(total_re >>> 13))};
      end

      assign estimate[j][k] = value;
    end

    always_ff @(posedge clk) begin
      if (tag_op[j][2] == OP_CROSS) begin
        cross_part_re[j] <= tag_first[2] ? 35'(product_re[j]) : cross_part_re[j] + 35'(product_re[j]);
        cross_part_im[j] <= tag_first[2] ? 35'(product_im[j]) : cross_part_im[j] + 35'(product_im[j]);
      end
    end
  end

  // Lane 0's tags stand for both lanes, which estimate in step. The shifted
  // cross sums fit 24 bits, so no saturation is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_final <= 1'b0;
      cross_final    <= 1'b0;
    end else begin
      estimate_final <= tag_op[0][2] == OP_ESTIMATE && tag_flag[2];
      cross_final    <= tag_op[0][2] == OP_CROSS && tag_flag[2];
    end
    estimate_final_antenna <= tag_antenna[0][2];
    if (cross_final) begin
      cross_sum <= {24'((cross_part_im[0] + cross_part_im[1]) >>> 11), 24'((cross_part_re[0] + cross_part_re[1]) >>> 11)};
    end
  end

  // ---------------------------------------------------------------------------
  // Channel power
  // ---------------------------------------------------------------------------
  logic [31:0] square_sample;
  logic [15:0] square_value;
  logic [30:0] square;
  logic        square_valid [3];
  logic        square_first [3];

  assign square_sample = estimate[square_index[1]][square_index[3:2]];
  assign square_value  = square_index[0] ? square_sample[31:16] : square_sample[15:0];

  ulrx_part_square u_square (
    .clk    (clk),
    .value  (square_value),
    .square (square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        square_valid[s] <= 1'b0;
      end
    end else begin
      square_valid[0] <= square_issue;
      square_valid[1] <= square_valid[0];
      square_valid[2] <= square_valid[1];
    end
    square_first[0] <= square_index == 4'd0;
    square_first[1] <= square_first[0];
    square_first[2] <= square_first[1];
    if (square_valid[2]) begin
      power_sum <= square_first[2] ? 34'(square) : power_sum + 34'(square);
    end
  end

  // ---------------------------------------------------------------------------
  // Equalization results
  // ---------------------------------------------------------------------------
  logic signed [40:0] rotated_re [2];
  logic signed [40:0] rotated_im [2];
  logic signed [25:0] q_re [2];
  logic signed [25:0] q_im [2];
  logic               q_valid [2];
  logic               q_last [2];
  logic [33:0]        lane_power [2];
  logic signed [32:0] gain_full [2];
  logic               gain_full_valid [2];
  logic [31:0]        gain [2];

  for (genvar j = 0; j < 2; j++) begin : g_equalize_result
    logic [1:0]         a;
    logic               i;
    logic signed [26:0] sample_re;
    logic signed [26:0] sample_im;
    logic signed [41:0] q_sum_re;
    logic signed [41:0] q_sum_im;
    logic signed [36:0] gain_sum;

    assign a         = tag_antenna[j][2];
    assign i         = tag_component[j][2];
    assign sample_re = 27'($signed(sample_word[j][32 * a +: 16])) - 27'(product_re[j] >>> 15);
    assign sample_im = 27'($signed(sample_word[j][32 * a + 16 +: 16])) - 27'(product_im[j] >>> 15);
    assign q_sum_re  = 42'(rotated_re[j]) + 42'(product_re[j]);
    assign q_sum_im  = 42'(rotated_im[j]) + 42'(product_im[j]);
    assign gain_sum  = $signed({3'b0, lane_power[j]}) + 37'(product_re[j] >>> 3);

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic combine_clk;

      for (genvar k = 0; k < 4; k++) begin : g_antenna
        logic cleaned_clk;

        ulrx_icg u_cleaned_gate (
          .clk         (clk),
          .enable      (tag_op[j][2] == OP_LEAK && i == c && a == k),
          .test_enable (scan_en),
          .gated_clk   (cleaned_clk)
        );

        logic [15:0] value_re;
        logic [15:0] value_im;

        always_ff @(posedge cleaned_clk) begin
          value_re <= saturate16(sample_re);
          value_im <= saturate16(sample_im);
        end

        assign cleaned_re[j][c][k] = value_re;
        assign cleaned_im[j][c][k] = value_im;
      end

      ulrx_icg u_combine_gate (
        .clk         (clk),
        .enable      (tag_op[j][2] == OP_COMBINE && i == c),
        .test_enable (scan_en),
        .gated_clk   (combine_clk)
      );

      logic signed [34:0] total_re;
      logic signed [34:0] total_im;

      always_ff @(posedge combine_clk) begin
        total_re <= a == 2'd0 ? 35'(product_re[j]) : total_re + 35'(product_re[j]);
        total_im <= a == 2'd0 ? 35'(product_im[j]) : total_im + 35'(product_im[j]);
      end

      assign sum_re[j][c] = total_re;
      assign sum_im[j][c] = total_im;
    end

    always_ff @(posedge clk) begin
      if (tag_op[j][2] == OP_ROTATE && !i) begin
        rotated_re[j] <= product_re[j];
        rotated_im[j] <= product_im[j];
      end
      if (tag_op[j][2] == OP_ROTATE && i) begin
        q_re[j]   <= 26'(q_sum_re >>> 15);
        q_im[j]   <= 26'(q_sum_im >>> 15);
        q_last[j] <= tag_last[j][2];
      end
      if (lane_op[j] == OP_GAIN) begin
        lane_power[j] <= power_current;
      end
      // The sum's four fraction bits only carry into the gain, so they are
      // not stored
      if (tag_op[j][2] == OP_GAIN) begin
        gain_full[j] <= gain_sum[36:4];
      end
      if (gain_full_valid[j]) begin
        gain[j] <= gain_full[j] < 0 ? 32'd0 : 32'(gain_full[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q_valid[j]         <= 1'b0;
        gain_full_valid[j] <= 1'b0;
      end else begin
        q_valid[j]         <= tag_op[j][2] == OP_ROTATE && i;
        gain_full_valid[j] <= tag_op[j][2] == OP_GAIN;
      end
    end

    ulrx_part_divider u_divider (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (q_valid[j]),
      .q_re         (q_re[j]),
      .q_im         (q_im[j]),
      .gain         (gain[j]),
      .last_in      (q_last[j]),
      .result_valid (symbol_valid[j]),
      .result       (symbol_word[j]),
      .result_last  (symbol_last[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Result credit
  // ---------------------------------------------------------------------------
  // An RE starts only when the queue has room for every RE in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 5'(re_start[0] && !stall) + 5'(re_start[1] && !stall) - 5'(symbol_valid[0]) - 5'(symbol_valid[1]);
    end
  end

endmodule
