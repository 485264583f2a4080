// =============================================================================
// ulrx_solver.sv : joint least-squares solver for two Doppler offsets
// =============================================================================

module ulrx_solver
  import ulrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output logic                corr_read,
  output logic [3:0]          corr_index,
  input  logic [49:0]         corr_word,
  input  logic [15:0]         det_floor,
  input  logic [8:0]          num_prb,
  output logic                busy,
  output logic                done,
  output logic signed [15:0]  omega_1,
  output logic signed [15:0]  omega_2,
  output logic                fallback,
  output logic [7:0]          iteration_cycles,
  output logic [15:0]         loop_cycles,
  input  logic                shared_enable,
  input  logic signed [17:0]  shared_a,
  input  logic signed [17:0]  shared_b,
  input  logic signed [17:0]  shared_c,
  input  logic signed [17:0]  shared_d,
  input  logic                shared_subtract,
  output logic signed [36:0]  shared_product,
  input  logic [15:0]         shared_value,
  output logic [16:0]         shared_recip,
  input  logic [15:0]         shared_angle,
  output logic signed [15:0]  shared_cosine,
  output logic signed [15:0]  shared_sine
);

  localparam logic [15:0]        FLOOR_MIN   = 16'h1000;       // 2.0, keeps every weight below 4
  localparam logic signed [17:0] ONE         = 18'sd16384;     // 1.0 in Q14
  localparam logic signed [17:0] THREE_ONE   = 18'sd49152;
  localparam logic signed [17:0] THIRD       = 18'sd21845;
  localparam logic signed [21:0] STEP_CAP    = 22'sd1048576;
  localparam int                 LAST_CYCLE  = 31;
  localparam int                 LAST_ROUND  = 11;
  localparam int                 LAST_GRID   = 139;
  localparam int                 LAST_PAIR   = 31;
  localparam int                 LAST_RESULT = 5;

  typedef enum logic [2:0] {IDLE, LAGS, GRID, PEAK, ROTATE, ITERATE, RESULT} phase_t;

  phase_t      phase;
  logic [7:0]  count;
  logic [2:0]  iteration;
  logic [8:0]  loop_count;
  logic [15:0] floor_hold;

  // sums of the multiplier unit, lanes a and b, and the real projection sum
  logic signed [36:0] sum_a;
  logic signed [36:0] sum_b;
  logic signed [36:0] real_total;

  // results of the two shared shifters
  logic signed [21:0] shift_result;
  logic signed [16:0] shift_b_result;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // Each grid pass takes counts 0 to 139 of its phase, the last of which loads
  // the next phases. The iteration cycle is a registered one-hot ring, and
  // every multiplexer select below is a register loaded from the ring one
  // cycle ahead, so no counter decode sits in front of the shared units. The
  // peak search and the rotation run the ring's first 12 cycles only, which
  // project the lags onto theta_1.
  logic [31:0] at_cycle;
  logic [31:0] ring_next;
  logic        short_round;
  logic        round_end;
  logic        grid_last;
  logic        grid_second;
  logic        iteration_begin;
  logic        last_iteration;
  logic        lags_done;
  logic        rotate_done;
  logic [11:0] peak_bit;

  assign short_round     = phase == PEAK || phase == ROTATE;
  assign round_end       = at_cycle[LAST_ROUND] && short_round;
  assign rotate_done     = round_end && phase == ROTATE;
  assign grid_last       = phase == GRID && count == 8'(LAST_GRID);
  assign last_iteration  = iteration == 3'(ITERATIONS - 1);
  assign iteration_begin = grid_last || (round_end && phase == PEAK) || (at_cycle[LAST_CYCLE] && !last_iteration);
  assign ring_next       = {at_cycle[30:12], at_cycle[11] && !short_round, at_cycle[10:0], iteration_begin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_cycle <= '0;
    end else begin
      at_cycle <= ring_next;
    end
  end

  // Registers written in one cycle of the ring load through a clock gate
  // enabled by that cycle, which saves a hold multiplexer on every bit.
  localparam logic [31:0] CYCLE_GATES = 32'h5E7F_FE41;

  logic [31:0] cycle_clk;

  for (genvar i = 0; i < 32; i++) begin : gen_cycle_gate
    if (CYCLE_GATES[i]) begin : gen_gate
      ulrx_icg u_gate (
        .clk         (clk),
        .enable      (at_cycle[i]),
        .test_enable (scan_en),
        .gated_clk   (cycle_clk[i])
      );
    end else begin : gen_none
      assign cycle_clk[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      count      <= '0;
      iteration  <= '0;
      loop_count <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done  <= 1'b0;
      count <= count + 8'd1;
      case (phase)
        IDLE: begin
          count <= '0;
          if (start) begin
            phase <= LAGS;
            busy  <= 1'b1;
          end
        end
        LAGS: begin
          if (lags_done) begin
            phase <= GRID;
            count <= '0;
          end
        end
        GRID: begin
          if (grid_last && !grid_second) begin
            phase <= PEAK;
          end else if (grid_last) begin
            phase      <= ITERATE;
            iteration  <= '0;
            loop_count <= '0;
          end
        end
        PEAK: begin
          if (round_end && peak_bit[0]) begin
            phase <= ROTATE;
          end
        end
        ROTATE: begin
          if (round_end) begin
            phase <= GRID;
            count <= '0;
          end
        end
        ITERATE: begin
          count      <= '0;
          loop_count <= loop_count + 9'd1;
          if (at_cycle[LAST_CYCLE]) begin
            iteration <= iteration + 3'd1;
            if (last_iteration) begin
              phase <= RESULT;
            end
          end
        end
        RESULT: begin
          if (count == 8'(LAST_RESULT)) begin
            phase <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_cycles <= '0;
      loop_cycles      <= '0;
    end else if (at_cycle[LAST_CYCLE]) begin
      if (iteration == 3'd0) begin
        iteration_cycles <= 8'(loop_count + 9'd1);
      end
      if (last_iteration) begin
        loop_cycles <= 16'(loop_count + 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      floor_hold <= (det_floor < FLOOR_MIN) ? FLOOR_MIN : det_floor;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit lengths
  // ---------------------------------------------------------------------------
  // Bit length of a value without its sign bits, by a tree of 64 leaves. A
  // negative value v is looked at as -v - 1, so no negation is needed.
  function automatic logic [6:0] length_64(input logic [63:0] bits);
    logic [63:0]      valid    [0:6];
    logic [63:0][5:0] position [0:6];
    for (int i = 0; i < 64; i++) begin
      valid[0][i]    = bits[i];
      position[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        valid[level][i]    = 1'b0;
        position[level][i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        valid[level][i] = valid[level-1][2*i+1] | valid[level-1][2*i];
        if (valid[level-1][2*i+1]) begin
          position[level][i] = position[level-1][2*i+1] | 6'(1 << (level - 1));
        end else begin
          position[level][i] = position[level-1][2*i];
        end
      end
    end
    length_64 = valid[6][0] ? 7'(position[6][0]) + 7'd1 : 7'd0;
  endfunction

  function automatic logic [6:0] signed_length(input logic signed [63:0] value);
    signed_length = length_64(value[63] ? ~value : value);
  endfunction

  // ---------------------------------------------------------------------------
  // Lags 1 to 3, one term at a time
  // ---------------------------------------------------------------------------
  // Parts 0 to 5 are the real and imaginary parts of rho_1, rho_2 and rho_3,
  // each a sum of shifted terms: 4 x for rho_1, 4 x + 2 x for rho_2 and
  // 8 x + 4 x for rho_3. A term takes three cycles: its shifted value is
  // loaded, then added to the accumulator in a low and a high half of 27
  // bits. After the last term of a part one cycle takes its bit length
  // (first pass) or shifts it by the common amount (second pass), and one
  // cycle between the passes forms that amount.
  //
  // The values are read through the correlation summer's own read select,
  // which is idle while the lags are formed. The summer adds the words of
  // each part into one 50-bit sum as they arrive: sum 0 holds rho_0, and
  // sums 4 to 9 the words of parts 0 to 5 before their weights. A part
  // therefore takes its sum as its first term (and for rho_2 and rho_3 its
  // second), and its other terms read sum 1, which is always zero, so the
  // schedule and the lag values are those of the word-by-word form. The
  // summer's index is a register, so each index is given one cycle ahead:
  // a term's sum for the cycle that loads it and sum 0 for lag count 1,
  // where no term is loaded.
  function automatic logic [3:0] term_index(input logic [2:0] part, input logic [1:0] term);
    if ((part < 3'd2 && term != 2'd0) || (part < 3'd4 && term[1])) begin
      term_index = 4'd1;
    end else begin
      term_index = 4'(part) + 4'd4;
    end
  endfunction

  logic signed [49:0] word_value;
  logic [2:0]         lag_part;
  logic [1:0]         lag_term;
  logic [1:0]         lag_sub;
  logic               lag_pass;
  logic               lag_between;
  logic               lag_last_term;
  logic [1:0]         term_shift;
  logic signed [53:0] lag_operand;
  logic [53:0]        lag_sum;
  logic               lag_carry;
  logic [27:0]        lag_low;
  logic [6:0]         lag_length;
  logic [6:0]         lag_largest;
  logic signed [15:0] rho_re [1:3];
  logic signed [15:0] rho_im [1:3];

  assign word_value = signed'(corr_word);

  // shift and last term of part p
  always_comb begin
    term_shift    = 2'd2;
    lag_last_term = 1'b0;
    case (lag_part)
      3'd0, 3'd1: begin
        lag_last_term = lag_term == 2'd2;
      end
      3'd2, 3'd3: begin
        term_shift    = lag_term[0] ? 2'd1 : 2'd2;
        lag_last_term = lag_term == 2'd3;
      end
      default: begin
        term_shift    = lag_term[0] ? 2'd2 : 2'd3;
        lag_last_term = lag_term == 2'd1;
      end
    endcase
  end

  assign lags_done = lag_pass && lag_part == 3'd5 && lag_sub == 2'd3;

  // Index for the next cycle: the next term after lag_sub 2, the next part's
  // first term after lag_sub 3, the first term before each pass and the
  // diagonal total otherwise.
  logic [2:0] next_part;
  logic       first_term;

  assign next_part  = (lag_part == 3'd5) ? 3'd0 : lag_part + 3'd1;
  assign first_term = phase != LAGS || lag_between;
  assign corr_read  = (phase == IDLE && start) || phase == LAGS;

  always_comb begin
    if (lag_sub == 2'd2) begin
      corr_index = term_index(lag_part, lag_term + 2'd1);
    end else if (lag_sub == 2'd3) begin
      corr_index = term_index(next_part, 2'd0);
    end else if (first_term) begin
      corr_index = term_index(lag_part, lag_term);
    end else begin
      corr_index = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase != LAGS) begin
      lag_part    <= '0;
      lag_term    <= '0;
      lag_sub     <= '0;
      lag_pass    <= 1'b0;
      lag_between <= 1'b0;
    end else if (lag_between) begin
      lag_between <= 1'b0;
      lag_pass    <= 1'b1;
    end else if (lag_sub != 2'd2) begin
      lag_sub <= lag_sub + 2'd1;
    end else if (!lag_last_term) begin
      lag_sub  <= '0;
      lag_term <= lag_term + 2'd1;
    end else begin
      lag_sub <= 2'd3;
    end
    if (phase == LAGS && lag_sub == 2'd3) begin
      lag_sub  <= '0;
      lag_term <= '0;
      lag_part <= (lag_part == 3'd5) ? 3'd0 : lag_part + 3'd1;
      if (lag_part == 3'd5 && !lag_pass) begin
        lag_between <= 1'b1;
      end
    end
  end

  // The high half takes the carry of the low half from the cycle before
  assign lag_low = 28'(lag_sum[26:0]) + 28'(lag_operand[26:0]);

  logic operand_load_clk;

  ulrx_icg u_lag_gate (
    .clk         (clk),
    .enable      (phase == LAGS && lag_sub == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (operand_load_clk)
  );

  always_ff @(posedge operand_load_clk) begin
    lag_operand <= 54'(word_value) <<< term_shift;
  end

  always_ff @(posedge clk) begin
    if (phase != LAGS || lag_sub == 2'd3) begin
      lag_sum <= '0;
    end else if (lag_sub == 2'd1) begin
      lag_sum[26:0] <= lag_low[26:0];
      lag_carry     <= lag_low[27];
    end else if (lag_sub == 2'd2) begin
      lag_sum[53:27] <= lag_sum[53:27] + lag_operand[53:27] + 27'(lag_carry);
    end
  end

  assign lag_length = signed_length(64'(signed'(lag_sum)));

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      lag_largest <= '0;
    end else if (phase == LAGS && lag_sub == 2'd3 && !lag_pass && lag_length > lag_largest) begin
      lag_largest <= lag_length;
    end
  end

  // Each part loads through its own gate, in the second pass or in the
  // rotation by the peak, once its projection has arrived. The imaginary
  // parts come from lane a in cycles 7, 8 and 10, the real parts of lags 1
  // and 3 from the two lane b halves in cycles 8 and 11 and that of lag 2
  // from lane a in cycle 9.
  logic               rotating;
  logic [3:1]         rotate_re;
  logic [3:1]         rotate_im;
  logic [5:0]         part_write;
  logic signed [36:0] rotated_re [1:3];

  assign rotating      = phase == ROTATE;
  assign rotate_re[1]  = rotating && at_cycle[8];
  assign rotate_re[2]  = rotating && at_cycle[9];
  assign rotate_re[3]  = rotating && at_cycle[11];
  assign rotate_im[1]  = rotating && at_cycle[7];
  assign rotate_im[2]  = rotating && at_cycle[8];
  assign rotate_im[3]  = rotating && at_cycle[10];
  assign rotated_re[1] = real_total;
  assign rotated_re[2] = sum_a;
  assign rotated_re[3] = real_total;

  for (genvar i = 0; i < 6; i++) begin : gen_part_write
    assign part_write[i] = phase == LAGS && lag_sub == 2'd3 && lag_pass && lag_part == 3'(i);
  end

  for (genvar d = 1; d <= 3; d++) begin : gen_lag
    logic               re_clk;
    logic               im_clk;
    logic signed [15:0] re_value;
    logic signed [15:0] im_value;

    ulrx_icg u_re_gate (
      .clk         (clk),
      .enable      (part_write[2*d-2] || rotate_re[d]),
      .test_enable (scan_en),
      .gated_clk   (re_clk)
    );

    ulrx_icg u_im_gate (
      .clk         (clk),
      .enable      (part_write[2*d-1] || rotate_im[d]),
      .test_enable (scan_en),
      .gated_clk   (im_clk)
    );

    always_ff @(posedge re_clk) begin
      re_value <= rotating ? 16'(rotated_re[d] >>> 15) : 16'(signed'(shift_result[14:0]));
    end

    always_ff @(posedge im_clk) begin
      im_value <= rotating ? 16'(sum_a >>> 15) : 16'(signed'(shift_result[14:0]));
    end

    assign rho_re[d] = re_value;
    assign rho_im[d] = im_value;
  end

  // ---------------------------------------------------------------------------
  // Start grid tables
  // ---------------------------------------------------------------------------
  // Written by model/solver_tables.py from the model's COS_GRID, C_GRID and
  // INVD_GRID. The sine of grid point j is the cosine of j - 8.
  function automatic logic signed [17:0] grid_cosine(input logic [4:0] i);
    case (i)
      5'd0:   grid_cosine = 18'sd16384;
      5'd1:   grid_cosine = 18'sd16069;
      5'd2:   grid_cosine = 18'sd15137;
      5'd3:   grid_cosine = 18'sd13623;
      5'd4:   grid_cosine = 18'sd11585;
      5'd5:   grid_cosine = 18'sd9102;
      5'd6:   grid_cosine = 18'sd6270;
      5'd7:   grid_cosine = 18'sd3196;
      5'd8:   grid_cosine = 18'sd0;
      5'd9:   grid_cosine = -18'sd3196;
      5'd10:  grid_cosine = -18'sd6270;
      5'd11:  grid_cosine = -18'sd9102;
      5'd12:  grid_cosine = -18'sd11585;
      5'd13:  grid_cosine = -18'sd13623;
      5'd14:  grid_cosine = -18'sd15137;
      5'd15:  grid_cosine = -18'sd16069;
      5'd16:  grid_cosine = -18'sd16384;
      5'd17:  grid_cosine = -18'sd16069;
      5'd18:  grid_cosine = -18'sd15137;
      5'd19:  grid_cosine = -18'sd13623;
      5'd20:  grid_cosine = -18'sd11585;
      5'd21:  grid_cosine = -18'sd9102;
      5'd22:  grid_cosine = -18'sd6270;
      5'd23:  grid_cosine = -18'sd3196;
      5'd24:  grid_cosine = 18'sd0;
      5'd25:  grid_cosine = 18'sd3196;
      5'd26:  grid_cosine = 18'sd6270;
      5'd27:  grid_cosine = 18'sd9102;
      5'd28:  grid_cosine = 18'sd11585;
      5'd29:  grid_cosine = 18'sd13623;
      5'd30:  grid_cosine = 18'sd15137;
      5'd31:  grid_cosine = 18'sd16069;
      default: grid_cosine = '0;
    endcase
  endfunction

  function automatic logic signed [17:0] grid_c(input logic [4:0] i);
    case (i)
      5'd0:   grid_c = 18'sd98304;
      5'd1:   grid_c = 18'sd89658;
      5'd2:   grid_c = 18'sd65984;
      5'd3:   grid_c = 18'sd33393;
      5'd4:   grid_c = 18'sd0;
      5'd5:   grid_c = -18'sd26473;
      5'd6:   grid_c = -18'sd40904;
      5'd7:   grid_c = -18'sd42086;
      5'd8:   grid_c = -18'sd32768;
      5'd9:   grid_c = -18'sd18461;
      5'd10:  grid_c = -18'sd5437;
      5'd11:  grid_c = 18'sd1394;
      5'd12:  grid_c = 18'sd0;
      5'd13:  grid_c = -18'sd8313;
      5'd14:  grid_c = -18'sd19643;
      5'd15:  grid_c = -18'sd29110;
      5'd16:  grid_c = -18'sd32768;
      5'd17:  grid_c = -18'sd29110;
      5'd18:  grid_c = -18'sd19643;
      5'd19:  grid_c = -18'sd8313;
      5'd20:  grid_c = 18'sd0;
      5'd21:  grid_c = 18'sd1394;
      5'd22:  grid_c = -18'sd5437;
      5'd23:  grid_c = -18'sd18461;
      5'd24:  grid_c = -18'sd32768;
      5'd25:  grid_c = -18'sd42086;
      5'd26:  grid_c = -18'sd40904;
      5'd27:  grid_c = -18'sd26473;
      5'd28:  grid_c = 18'sd0;
      5'd29:  grid_c = 18'sd33393;
      5'd30:  grid_c = 18'sd65984;
      5'd31:  grid_c = 18'sd89658;
      default: grid_c = '0;
    endcase
  endfunction

  function automatic logic signed [17:0] grid_inverse(input logic [4:0] i);
    case (i)
      5'd0:   grid_inverse = 18'sd0;
      5'd1:   grid_inverse = 18'sd86598;
      5'd2:   grid_inverse = 18'sd26505;
      5'd3:   grid_inverse = 18'sd16463;
      5'd4:   grid_inverse = 18'sd14564;
      5'd5:   grid_inverse = 18'sd15702;
      5'd6:   grid_inverse = 18'sd17613;
      5'd7:   grid_inverse = 18'sd17832;
      5'd8:   grid_inverse = 18'sd16384;
      5'd9:   grid_inverse = 18'sd15096;
      5'd10:  grid_inverse = 18'sd14608;
      5'd11:  grid_inverse = 18'sd14566;
      5'd12:  grid_inverse = 18'sd14564;
      5'd13:  grid_inverse = 18'sd14668;
      5'd14:  grid_inverse = 18'sd15169;
      5'd15:  grid_inverse = 18'sd15963;
      5'd16:  grid_inverse = 18'sd16384;
      5'd17:  grid_inverse = 18'sd15963;
      5'd18:  grid_inverse = 18'sd15169;
      5'd19:  grid_inverse = 18'sd14668;
      5'd20:  grid_inverse = 18'sd14564;
      5'd21:  grid_inverse = 18'sd14566;
      5'd22:  grid_inverse = 18'sd14608;
      5'd23:  grid_inverse = 18'sd15096;
      5'd24:  grid_inverse = 18'sd16384;
      5'd25:  grid_inverse = 18'sd17832;
      5'd26:  grid_inverse = 18'sd17613;
      5'd27:  grid_inverse = 18'sd15702;
      5'd28:  grid_inverse = 18'sd14564;
      5'd29:  grid_inverse = 18'sd16463;
      5'd30:  grid_inverse = 18'sd26505;
      5'd31:  grid_inverse = 18'sd86598;
      default: grid_inverse = '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Start grid
  // ---------------------------------------------------------------------------
  // Both passes run the pairs (0, 1) to (0, 31) and then (1, 31). The first
  // pass, on the lags as formed, keeps the grid point of the largest b. The
  // second, on the lags rotated by the peak, keeps the pair of the largest
  // fit, skipping pairs one grid step apart.
  //
  // Pair p = (k, l) enters every 4 cycles and leaves 14 cycles later, so a
  // frame of 4 cycles holds four pairs at different steps. Slot s of the
  // frame is step s, s + 4, s + 8 and s + 12 of the pairs entered in this
  // frame and the three before it. Lane a takes the sums of two products and
  // lane b the single products:
  //   slot 0: Re rho_1 projection and cb_k b_l; n_k and n_l
  //   slot 1: Re rho_3 projection and C_m b_k; b_l; fit and the best pair
  //   slot 2: b_k^2 + b_l^2 and C_m b_l; partial b_l, power, peak
  //   slot 3: Re rho_2 projection and power x INVD_m; partial b_l, cb_k
  // Values that outlive a frame move down a register chain once a frame.
  logic [3:0]         slot;
  logic [3:0]         slot_next;
  logic               grid_setup;
  logic [4:0]         next_k;
  logic [4:0]         next_l;
  logic [4:0]         pair_k;
  logic [4:0]         pair_l;
  logic [4:0]         pair_m;
  logic               pair_live;
  logic               pair_valid;
  logic [5:0]         pairs_left;
  logic [4:0]         follow_k;
  logic [4:0]         follow_l;
  logic [4:0]         table_l;

  logic signed [17:0] b_outer;
  logic signed [17:0] b_next;
  logic signed [17:0] b_inner;
  logic signed [17:0] cb_k;
  logic signed [17:0] cb_k_late;
  logic signed [17:0] b_k_1;
  logic signed [17:0] b_k_2;
  logic [4:0]         m_1;
  logic [4:0]         m_2;
  logic [4:0]         m_3;
  logic [5:0]         kl_1;
  logic [5:0]         kl_2;
  logic [5:0]         kl_3;
  logic               live_1;
  logic               live_2;
  logic               valid_1;
  logic               valid_2;
  logic               positive_1;
  logic               positive_2;
  logic signed [36:0] grid_squares;
  logic signed [17:0] grid_power;
  logic signed [17:0] grid_cb_l;
  logic signed [19:0] grid_n_k;
  logic signed [19:0] grid_n_l;

  logic signed [17:0] grid_cos_a;
  logic signed [17:0] grid_sin_a;
  logic signed [17:0] grid_cos_b;
  logic signed [17:0] grid_late;

  logic               found;
  logic signed [36:0] best_grid;
  logic [4:0]         best_k;
  logic [4:0]         best_l;
  logic signed [17:0] peak_b;
  logic [4:0]         peak_index;
  logic               grid_init;
  logic signed [17:0] real_parts;

  assign grid_setup = phase == GRID && count == 8'd0;
  assign slot_next  = grid_setup ? 4'b0001 : {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    if (!rst_n || phase != GRID || grid_last) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  // registers written in one slot of the frame, each slot behind a gate
  logic [3:0] slot_clk;

  for (genvar i = 0; i < 4; i++) begin : gen_slot_gate
    ulrx_icg u_gate (
      .clk         (clk),
      .enable      (slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );
  end

  // next pair, (1, 31) after (0, 31)
  always_comb begin
    if (next_l == 5'd31) begin
      follow_k = next_k + 5'd1;
      follow_l = 5'd31;
    end else begin
      follow_k = next_k;
      follow_l = next_l + 5'd1;
    end
  end

  assign grid_init = lags_done || rotate_done;

  always_ff @(posedge clk) begin
    if (!rst_n || lags_done) begin
      grid_second <= 1'b0;
    end else if (rotate_done) begin
      grid_second <= 1'b1;
    end
  end

  // b_0 is the sum of the real parts, since COS[0] is exactly 2^14
  assign real_parts = 18'(rho_re[1]) + 18'(rho_re[2]) + 18'(rho_re[3]);

  always_ff @(posedge clk) begin
    if (grid_init) begin
      next_k     <= 5'd0;
      next_l     <= 5'd1;
      pairs_left <= 6'(LAST_PAIR + 1);
    end
    if (grid_setup) begin
      b_outer <= real_parts;
    end
    if (grid_setup || slot[3]) begin
      pair_k     <= next_k;
      pair_l     <= next_l;
      pair_m     <= next_l - next_k;
      pair_live  <= pairs_left != 6'd0;
      pair_valid <= pairs_left != 6'd0 && grid_second
                    && next_l - next_k != 5'd1 && next_l - next_k != 5'd31;
      if (pairs_left != 6'd0) begin
        pairs_left <= pairs_left - 6'd1;
        next_k     <= follow_k;
        next_l     <= follow_l;
      end
    end
    if (slot[3] && next_k != pair_k) begin
      b_outer <= b_next;
    end
  end

  // Operand registers, loaded the cycle before their use. Each table is read
  // once a cycle, its index chosen by the slot.
  logic [4:0]         lookup_l;
  logic [4:0]         lookup_m;
  logic signed [17:0] lookup_c;
  logic               operand_clk;
  logic               late_clk;

  // lane a reads l for slot 0, 3 l for slot 1 and 2 l for slot 3
  assign table_l  = pair_l + (pair_l <<< 1);
  assign lookup_l = slot[0] ? table_l : slot[2] ? pair_l <<< 1 : next_l;
  assign lookup_m = slot[0] ? pair_m : m_1;
  assign lookup_c = grid_c(lookup_m);

  ulrx_icg u_operand_gate (
    .clk         (clk),
    .enable      (grid_setup || slot[0] || slot[2] || slot[3]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ulrx_icg u_late_gate (
    .clk         (clk),
    .enable      (slot[1] || slot[2]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge operand_clk) begin
    grid_cos_a <= grid_cosine(lookup_l);
    grid_sin_a <= grid_cosine(lookup_l - 5'd8);
  end

  always_ff @(posedge slot_clk[0]) begin
    grid_cos_b <= lookup_c;
  end

  always_ff @(posedge late_clk) begin
    grid_late <= slot[1] ? lookup_c : grid_inverse(m_3);
  end

  // chains, moved once a frame in slot 1
  always_ff @(posedge clk) begin
    if (grid_setup) begin
      live_1  <= 1'b0;
      live_2  <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (slot[1]) begin
      live_1  <= pair_live;
      live_2  <= live_1;
      valid_1 <= pair_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    b_k_1 <= b_outer;
    b_k_2 <= b_k_1;
    m_1   <= pair_m;
    m_2   <= m_1;
    m_3   <= m_2;
    kl_1  <= {pair_k[0], pair_l};
    kl_2  <= kl_1;
    kl_3  <= kl_2;
  end

  // slots 2 and 3: partial b_l and cb_k; slot 1: b_l of the pair entered a
  // frame ago, kept for the next k when l = k + 1
  logic next_pair;
  logic next_clk;

  always_ff @(posedge slot_clk[3]) begin
    next_pair <= pair_l == pair_k + 5'd1;
  end

  ulrx_icg u_next_gate (
    .clk         (clk),
    .enable      (slot[1] && next_pair),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge slot_clk[3]) begin
    cb_k      <= 18'(sum_b >>> 16);
    cb_k_late <= cb_k;
  end

  // The partial sums of b_l use the accumulator of the iteration's real
  // projections, which is idle in the grid passes.
  always_ff @(posedge slot_clk[1]) begin
    b_inner <= 18'(real_total >>> 14);
  end

  always_ff @(posedge next_clk) begin
    b_next <= 18'(real_total >>> 14);
  end

  // slot 2: largest b of the first pass, from the pair entered a frame ago
  always_ff @(posedge clk) begin
    if (grid_setup) begin
      peak_b     <= real_parts;
      peak_index <= '0;
    end else if (slot[2] && live_2 && !grid_second && b_inner > peak_b) begin
      peak_b     <= b_inner;
      peak_index <= kl_2[4:0];
    end
  end

  // slot 0: amplitude signs of the pair entered two frames ago
  assign grid_cb_l = 18'(sum_b >>> 16);
  assign grid_n_k  = 20'(b_k_2) + 20'(b_k_2 <<< 1) - 20'(grid_cb_l <<< 1);
  assign grid_n_l  = 20'(b_inner) + 20'(b_inner <<< 1) - 20'(cb_k_late <<< 1);

  always_ff @(posedge clk) begin
    if (grid_setup) begin
      positive_1 <= 1'b0;
      positive_2 <= 1'b0;
    end else if (slot[0]) begin
      positive_1 <= valid_2 && grid_n_k > 20'sd0 && grid_n_l > 20'sd0;
      positive_2 <= positive_1;
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    grid_squares <= sum_a;
  end

  // slot 2: power of the pair entered two frames ago; slot 1: fit of the
  // pair entered three frames ago
  always_ff @(posedge slot_clk[2]) begin
    grid_power <= 18'(((grid_squares <<< 1) + grid_squares - (sum_b <<< 2)) >>> 17);
  end

  always_ff @(posedge clk) begin
    if (grid_setup) begin
      found     <= 1'b0;
      best_grid <= '0;
      best_k    <= '0;
      best_l    <= '0;
    end else if (slot[1]) begin
      if (positive_2 && (!found || sum_b > best_grid)) begin
        found     <= 1'b1;
        best_grid <= sum_b;
        best_k    <= {4'd0, kl_3[5]};
        best_l    <= kl_3[4:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step weight tables
  // ---------------------------------------------------------------------------
  // Written by model/solver_tables.py from the model's ALPHA_TABLE and
  // BETA_TABLE, indexed by abs(Delta) >> 9.
  function automatic logic signed [17:0] alpha_entry(input logic [5:0] i);
    case (i)
      6'd0:   alpha_entry = 18'sd13906;
      6'd1:   alpha_entry = 18'sd13895;
      6'd2:   alpha_entry = 18'sd13872;
      6'd3:   alpha_entry = 18'sd13839;
      6'd4:   alpha_entry = 18'sd13794;
      6'd5:   alpha_entry = 18'sd13739;
      6'd6:   alpha_entry = 18'sd13672;
      6'd7:   alpha_entry = 18'sd13595;
      6'd8:   alpha_entry = 18'sd13506;
      6'd9:   alpha_entry = 18'sd13407;
      6'd10:  alpha_entry = 18'sd13298;
      6'd11:  alpha_entry = 18'sd13178;
      6'd12:  alpha_entry = 18'sd13048;
      6'd13:  alpha_entry = 18'sd12908;
      6'd14:  alpha_entry = 18'sd12758;
      6'd15:  alpha_entry = 18'sd12599;
      6'd16:  alpha_entry = 18'sd12431;
      6'd17:  alpha_entry = 18'sd12255;
      6'd18:  alpha_entry = 18'sd12070;
      6'd19:  alpha_entry = 18'sd11878;
      6'd20:  alpha_entry = 18'sd11680;
      6'd21:  alpha_entry = 18'sd11475;
      6'd22:  alpha_entry = 18'sd11265;
      6'd23:  alpha_entry = 18'sd11051;
      6'd24:  alpha_entry = 18'sd10833;
      6'd25:  alpha_entry = 18'sd10615;
      6'd26:  alpha_entry = 18'sd10395;
      6'd27:  alpha_entry = 18'sd10177;
      6'd28:  alpha_entry = 18'sd9963;
      6'd29:  alpha_entry = 18'sd9754;
      6'd30:  alpha_entry = 18'sd9552;
      6'd31:  alpha_entry = 18'sd9362;
      6'd32:  alpha_entry = 18'sd9185;
      6'd33:  alpha_entry = 18'sd9025;
      6'd34:  alpha_entry = 18'sd8887;
      6'd35:  alpha_entry = 18'sd8775;
      6'd36:  alpha_entry = 18'sd8693;
      6'd37:  alpha_entry = 18'sd8648;
      6'd38:  alpha_entry = 18'sd8646;
      6'd39:  alpha_entry = 18'sd8693;
      6'd40:  alpha_entry = 18'sd8799;
      6'd41:  alpha_entry = 18'sd8972;
      6'd42:  alpha_entry = 18'sd9222;
      6'd43:  alpha_entry = 18'sd9559;
      6'd44:  alpha_entry = 18'sd9997;
      6'd45:  alpha_entry = 18'sd10548;
      6'd46:  alpha_entry = 18'sd11226;
      6'd47:  alpha_entry = 18'sd12047;
      6'd48:  alpha_entry = 18'sd13027;
      6'd49:  alpha_entry = 18'sd14181;
      6'd50:  alpha_entry = 18'sd15524;
      6'd51:  alpha_entry = 18'sd17069;
      6'd52:  alpha_entry = 18'sd18826;
      6'd53:  alpha_entry = 18'sd20797;
      6'd54:  alpha_entry = 18'sd22975;
      6'd55:  alpha_entry = 18'sd25340;
      6'd56:  alpha_entry = 18'sd27853;
      6'd57:  alpha_entry = 18'sd30452;
      6'd58:  alpha_entry = 18'sd33050;
      6'd59:  alpha_entry = 18'sd35535;
      6'd60:  alpha_entry = 18'sd37772;
      6'd61:  alpha_entry = 18'sd39620;
      6'd62:  alpha_entry = 18'sd40943;
      6'd63:  alpha_entry = 18'sd41634;
      default: alpha_entry = '0;
    endcase
  endfunction

  function automatic logic signed [17:0] beta_entry(input logic [5:0] i);
    case (i)
      6'd0:   beta_entry = 18'sd10215;
      6'd1:   beta_entry = 18'sd10196;
      6'd2:   beta_entry = 18'sd10157;
      6'd3:   beta_entry = 18'sd10100;
      6'd4:   beta_entry = 18'sd10024;
      6'd5:   beta_entry = 18'sd9930;
      6'd6:   beta_entry = 18'sd9819;
      6'd7:   beta_entry = 18'sd9691;
      6'd8:   beta_entry = 18'sd9548;
      6'd9:   beta_entry = 18'sd9391;
      6'd10:  beta_entry = 18'sd9222;
      6'd11:  beta_entry = 18'sd9044;
      6'd12:  beta_entry = 18'sd8859;
      6'd13:  beta_entry = 18'sd8672;
      6'd14:  beta_entry = 18'sd8486;
      6'd15:  beta_entry = 18'sd8309;
      6'd16:  beta_entry = 18'sd8146;
      6'd17:  beta_entry = 18'sd8006;
      6'd18:  beta_entry = 18'sd7900;
      6'd19:  beta_entry = 18'sd7840;
      6'd20:  beta_entry = 18'sd7841;
      6'd21:  beta_entry = 18'sd7919;
      6'd22:  beta_entry = 18'sd8097;
      6'd23:  beta_entry = 18'sd8397;
      6'd24:  beta_entry = 18'sd8849;
      6'd25:  beta_entry = 18'sd9483;
      6'd26:  beta_entry = 18'sd10336;
      6'd27:  beta_entry = 18'sd11449;
      6'd28:  beta_entry = 18'sd12864;
      6'd29:  beta_entry = 18'sd14628;
      6'd30:  beta_entry = 18'sd16788;
      6'd31:  beta_entry = 18'sd19385;
      6'd32:  beta_entry = 18'sd22458;
      6'd33:  beta_entry = 18'sd26030;
      6'd34:  beta_entry = 18'sd30101;
      6'd35:  beta_entry = 18'sd34645;
      6'd36:  beta_entry = 18'sd39595;
      6'd37:  beta_entry = 18'sd44838;
      6'd38:  beta_entry = 18'sd50213;
      6'd39:  beta_entry = 18'sd55511;
      6'd40:  beta_entry = 18'sd60494;
      6'd41:  beta_entry = 18'sd64914;
      6'd42:  beta_entry = 18'sd68542;
      6'd43:  beta_entry = 18'sd71201;
      6'd44:  beta_entry = 18'sd72784;
      6'd45:  beta_entry = 18'sd73271;
      6'd46:  beta_entry = 18'sd72718;
      6'd47:  beta_entry = 18'sd71248;
      6'd48:  beta_entry = 18'sd69025;
      6'd49:  beta_entry = 18'sd66233;
      6'd50:  beta_entry = 18'sd63055;
      6'd51:  beta_entry = 18'sd59658;
      6'd52:  beta_entry = 18'sd56188;
      6'd53:  beta_entry = 18'sd52764;
      6'd54:  beta_entry = 18'sd49481;
      6'd55:  beta_entry = 18'sd46411;
      6'd56:  beta_entry = 18'sd43607;
      6'd57:  beta_entry = 18'sd41106;
      6'd58:  beta_entry = 18'sd38933;
      6'd59:  beta_entry = 18'sd37107;
      6'd60:  beta_entry = 18'sd35638;
      6'd61:  beta_entry = 18'sd34532;
      6'd62:  beta_entry = 18'sd33793;
      6'd63:  beta_entry = 18'sd33423;
      default: beta_entry = '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Peak of the one-component fit
  // ---------------------------------------------------------------------------
  // Successive approximation from one grid step below the largest b: each
  // round projects the lags onto the trial theta_1 = peak_theta + bit and
  // keeps the trial when the slope, the d-weighted imaginary sum, is not
  // negative.
  logic signed [15:0] theta_1;
  logic signed [15:0] peak_theta;
  logic signed [15:0] peak_kept;
  logic signed [15:0] peak_start;
  logic signed [15:0] peak_trial;
  logic               peak_step;
  logic               slope_up;

  assign peak_start = signed'({peak_index, 11'd0});
  assign peak_step  = round_end && phase == PEAK;
  assign peak_kept  = slope_up ? theta_1 : peak_theta;
  assign peak_trial = peak_kept + signed'({4'd0, peak_bit >> 1});

  always_ff @(posedge clk) begin
    if (grid_last && !grid_second) begin
      peak_theta <= signed'({peak_index - 5'd1, 11'd0});
      peak_bit   <= 12'h800;
    end
    if (peak_step) begin
      peak_theta <= peak_kept;
      peak_bit   <= peak_bit >> 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phases and phasors
  // ---------------------------------------------------------------------------
  // The phasor unit reads its table in cycles 0, 1, 2, 4, 5, 7 and 8 for the
  // angles Delta >> 1, theta_1, 2 theta_1, 3 theta_1, theta_2, 2 theta_2 and
  // 3 theta_2, and each phasor appears 4 cycles later. An angle held for more
  // than one cycle gives its phasor again, so 2 theta_1 appears in cycles 6
  // and 7, theta_2 in 9 and 10 and 3 theta_2 from 12. The hold register keeps
  // theta_1, 3 theta_1 and 2 theta_2 for their last products.
  logic signed [15:0] theta_2;
  logic signed [15:0] delta;
  logic [15:0]        phasor_angle;
  logic signed [15:0] phasor_cos;
  logic signed [15:0] phasor_sin;
  logic signed [11:0] limited_1;
  logic signed [11:0] limited_2;
  logic signed [15:0] delta_next;
  logic [14:0]        delta_magnitude;
  logic [15:0]        tripled_angle;

  assign delta_next      = delta + 16'(limited_2) - 16'(limited_1);
  assign delta_magnitude = delta[15] ? ~delta[14:0] : delta[14:0];

  // The angle register holds 2 theta_i in cycles 3 and 7, so one adder
  // forms both 3 theta_1 and 3 theta_2.
  assign tripled_angle   = phasor_angle + (at_cycle[3] ? theta_1 : theta_2);

  always_ff @(posedge clk) begin
    if (grid_last && !grid_second) begin
      theta_1 <= peak_start;
    end
    if (peak_step) begin
      theta_1 <= peak_trial;
    end
    if (grid_last && grid_second) begin
      theta_1      <= signed'({best_k, 11'd0});
      theta_2      <= signed'({best_l, 11'd0});
      delta        <= signed'({best_l - best_k, 11'd0});
      phasor_angle <= 16'(signed'({best_l - best_k, 11'd0}) >>> 1);
    end
    if (at_cycle[0]) begin
      phasor_angle <= theta_1;
    end
    if (at_cycle[1]) begin
      phasor_angle <= theta_1 <<< 1;
    end
    if (at_cycle[3]) begin
      phasor_angle <= tripled_angle;
    end
    if (at_cycle[4]) begin
      phasor_angle <= theta_2;
    end
    if (at_cycle[6]) begin
      phasor_angle <= theta_2 <<< 1;
    end
    if (at_cycle[7]) begin
      phasor_angle <= tripled_angle;
    end
    if (at_cycle[31]) begin
      theta_1      <= theta_1 + 16'(limited_1);
      theta_2      <= theta_2 + 16'(limited_2);
      delta        <= delta_next;
      phasor_angle <= 16'(delta_next >>> 1);
    end
    if (!busy && shared_enable) begin
      phasor_angle <= shared_angle;
    end
  end

  // While the solver is idle the unit serves the coefficient generator. The
  // angle register then takes the generator's angle, and the unit advances
  // with the multiplier.
  ulrx_solver_phasor u_phasor (
    .clk         (clk),
    .enable      (busy || shared_enable),
    .test_enable (scan_en),
    .angle       (phasor_angle),
    .cosine      (phasor_cos),
    .sine        (phasor_sin)
  );

  assign shared_cosine = phasor_cos;
  assign shared_sine   = phasor_sin;

  logic signed [15:0] hold_cos;
  logic signed [15:0] hold_sin;
  logic               hold_clk;

  ulrx_icg u_hold_gate (
    .clk         (clk),
    .enable      (at_cycle[5] || at_cycle[8] || at_cycle[11]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cos <= phasor_cos;
    hold_sin <= phasor_sin;
  end

  // ---------------------------------------------------------------------------
  // Terms of the offset difference, Q14
  // ---------------------------------------------------------------------------
  logic signed [17:0] alpha;
  logic signed [17:0] beta_weight;
  logic signed [17:0] u;
  logic signed [17:0] t;
  logic signed [17:0] sine;
  logic signed [17:0] t_2;
  logic signed [17:0] t_2_now;
  logic signed [17:0] u_2_norm;
  logic [4:0]         u_2_shift;
  logic [4:0]         u_2_amount;
  logic [6:0]         u_2_length;
  logic signed [17:0] a_poly;
  logic signed [17:0] s_poly;
  logic signed [17:0] d4_poly;
  logic signed [17:0] t_plus;
  logic signed [17:0] t_2_minus;
  logic signed [17:0] p_poly;
  logic signed [17:0] u_a;
  logic signed [17:0] c;
  logic signed [17:0] s1;
  logic signed [17:0] det;
  logic [15:0]        det4;
  logic signed [17:0] w_minus;

  assign t_2_now    = 18'(sum_b >>> 14);
  assign u_2_length = length_64(64'(sum_b[31:0]));
  assign u_2_amount = (u_2_length > 7'd17) ? 5'(u_2_length - 7'd17) : 5'd0;

  always_ff @(posedge cycle_clk[0]) begin
    alpha       <= alpha_entry(delta_magnitude[14:9]);
    beta_weight <= beta_entry(delta_magnitude[14:9]);
  end

  always_ff @(posedge cycle_clk[6]) begin
    u    <= 18'(sum_a >>> 15);
    t    <= ONE - 18'(sum_a >>> 15);
    sine <= 18'(sum_b >>> 15);
  end

  // u u is formed in cycles 15 and 16, so its bit length is taken in cycle
  // 17 and its shift in cycle 18, off the multiplier's output path.
  always_ff @(posedge cycle_clk[17]) begin
    u_2_shift <= u_2_amount;
  end

  always_ff @(posedge cycle_clk[18]) begin
    u_2_norm <= 18'(shift_result);
  end

  always_ff @(posedge cycle_clk[9]) begin
    t_2       <= t_2_now;
    a_poly    <= (t_2_now <<< 1) + t + (t <<< 1) + (ONE <<< 1);
    s_poly    <= 18'(((20'(t_2_now) <<< 3) + (20'(t_2_now) <<< 2) + (20'(t) <<< 2)
                      - (20'(ONE) <<< 1)) >>> 1);
    d4_poly   <= t_2_now + (t <<< 1) + (ONE <<< 1);
    t_plus    <= (t <<< 1) + ONE;
    t_2_minus <= (t_2_now <<< 1) - ONE;
  end

  always_ff @(posedge cycle_clk[12]) begin
    p_poly <= 18'(sum_b >>> 14) + 18'(sum_b >>> 14) + t_2 - t + ONE;
  end

  always_ff @(posedge cycle_clk[13]) begin
    u_a <= 18'(sum_b >>> 14);
  end

  always_ff @(posedge cycle_clk[14]) begin
    c <= 18'(sum_b >>> 14);
  end

  always_ff @(posedge cycle_clk[15]) begin
    s1 <= 18'(sum_b >>> 13);
  end

  always_ff @(posedge cycle_clk[16]) begin
    det <= 18'(sum_b >>> 13);
  end

  always_ff @(posedge cycle_clk[20]) begin
    w_minus <= 18'(sum_b >>> 16);
  end

  always_ff @(posedge cycle_clk[19]) begin
    det4 <= 16'(sum_b >>> 14);
  end

  // ---------------------------------------------------------------------------
  // Projections of the rotated lags
  // ---------------------------------------------------------------------------
  // The imaginary projections are sums of lane a, those of theta_1 arriving
  // in cycles 7, 8 and 10 and those of theta_2 in 12, 15 and 16, weighted by
  // d. The real projection of theta_1 arrives in five parts, from lane b in
  // cycles 7, 8, 10 and 11 and from lane a in cycle 9, and that of theta_2
  // from lane a in cycles 11, 13 and 14. The slope sign for the peak search
  // is used in the next cycle.
  logic signed [36:0] real_sum;
  logic signed [36:0] imag_sum;
  logic signed [17:0] b_1;
  logic signed [17:0] b_2;
  logic signed [17:0] beta_1;
  logic signed [17:0] beta_2;
  logic signed [36:0] real_part;
  logic signed [38:0] imag_total;
  logic               real_first;
  logic               imag_first;
  logic               real_clk;
  logic               imag_clk;

  assign real_part  = (at_cycle[9] || at_cycle[13] || at_cycle[14] || slot[1] || slot[3]) ? sum_a : sum_b;
  assign real_total = real_sum + real_part;
  assign imag_total = 39'(imag_sum) + 39'(sum_a) + (39'(sum_a) <<< 1);
  assign real_first = at_cycle[7] || at_cycle[11] || slot[2];
  assign imag_first = at_cycle[7] || at_cycle[12];

  ulrx_icg u_real_gate (
    .clk         (clk),
    .enable      (real_first || at_cycle[8] || at_cycle[9] || at_cycle[10] || at_cycle[13]
                  || slot[3]),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  ulrx_icg u_imag_gate (
    .clk         (clk),
    .enable      (imag_first || at_cycle[8] || at_cycle[15]),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  // Cycle 11 closes b_1 with lane b and opens b_2 with lane a. The rotation
  // takes the real part of lag 3 alone, from cycle 10.
  always_ff @(posedge real_clk) begin
    real_sum <= real_first ? sum_a : real_total;
    if (at_cycle[7] || (rotating && at_cycle[10])) begin
      real_sum <= sum_b;
    end
  end

  always_ff @(posedge imag_clk) begin
    imag_sum <= imag_first ? sum_a : imag_sum + (sum_a <<< 1);
  end

  always_ff @(posedge cycle_clk[10]) begin
    slope_up <= !imag_total[38];
    beta_1   <= 18'(imag_total >>> 17);
  end

  always_ff @(posedge cycle_clk[11]) begin
    b_1 <= 18'(real_total >>> 16);
  end

  always_ff @(posedge cycle_clk[14]) begin
    b_2 <= 18'(real_total >>> 16);
  end

  always_ff @(posedge cycle_clk[16]) begin
    beta_2 <= 18'(imag_total >>> 17);
  end

  // ---------------------------------------------------------------------------
  // Amplitudes, gradient terms and fit
  // ---------------------------------------------------------------------------
  logic signed [17:0] n_now;
  logic signed [17:0] n_1;
  logic signed [17:0] n_2;
  logic signed [17:0] n_abs_1;
  logic signed [17:0] n_abs_2;
  logic signed [36:0] gradient_1;
  logic signed [36:0] gradient_2;
  logic [6:0]         gradient_length;
  logic [4:0]         e_shift;
  logic signed [16:0] e_1;
  logic signed [16:0] e_2;
  logic signed [17:0] e_sum;
  logic signed [17:0] e_difference;
  logic signed [17:0] fit_now;
  logic signed [17:0] fit;

  // n_2 arrives in cycle 17 and n_1 in cycle 18, g_1 in 19 and g_2 in 20
  assign n_now           = 18'(sum_a >>> 16);
  // The larger bit length of the two is that of the OR of their magnitudes
  logic [36:0] gradient_bits;

  assign gradient_bits   = (gradient_1[36] ? ~gradient_1 : gradient_1) | (sum_a[36] ? ~sum_a : sum_a);
  assign gradient_length = length_64(64'(gradient_bits));
  assign fit_now         = 18'(sum_a >>> 15);

  always_ff @(posedge cycle_clk[17]) begin
    n_2     <= n_now;
    n_abs_2 <= n_now[17] ? -n_now : n_now;
  end

  always_ff @(posedge cycle_clk[18]) begin
    n_1     <= n_now;
    n_abs_1 <= n_now[17] ? -n_now : n_now;
  end

  always_ff @(posedge cycle_clk[19]) begin
    gradient_1 <= sum_a;
  end

  always_ff @(posedge cycle_clk[20]) begin
    gradient_2 <= sum_a;
    e_shift    <= (gradient_length > 7'd16) ? 5'(gradient_length - 7'd16) : 5'd0;
  end

  always_ff @(posedge cycle_clk[21]) begin
    e_1 <= 17'(shift_result);
    e_2 <= shift_b_result;
  end

  always_ff @(posedge cycle_clk[22]) begin
    e_sum        <= 18'(e_1) + 18'(e_2);
    e_difference <= 18'(e_1) - 18'(e_2);
    fit          <= fit_now;
  end

  // ---------------------------------------------------------------------------
  // Pivots u^2 abs(n_i), normalized for the reciprocal
  // ---------------------------------------------------------------------------
  // The pivots arrive in cycles 21 and 22 and share one leading-one search
  // and one shifter, each a cycle behind the other. The mantissa register
  // feeds the reciprocal in cycles 23 and 24.
  logic [34:0]       pivot;
  logic [6:0]        pivot_length;
  logic [15:0]       mantissa;
  logic              pivot_zero_1;
  logic              pivot_zero_2;
  logic signed [7:0] amount_1;
  logic signed [7:0] amount_2;
  logic signed [7:0] amount_now;
  logic [15:0]       inverse;
  logic [34:0]       pivot_in;

  assign pivot_in     = sum_b[34:0];
  assign amount_now   = 8'(e_shift) - 8'(u_2_shift) - 8'(pivot_length) + 8'sd12;

  // While the solver is idle the unit serves the coefficient generator. Its
  // Q5.11 determinant, raised to 1.0, is normalized here, so the unit always
  // sees a mantissa, and its result is shifted back by the exponent.
  logic [15:0] shared_clamped;
  logic [15:0] shared_mantissa;
  logic [2:0]  shared_exponent;
  logic [2:0]  exponent;

  always_comb begin
    shared_clamped = (shared_value < 16'd2048) ? 16'd2048 : shared_value;
    if (shared_clamped[15]) begin
      shared_exponent = 3'd4;
      shared_mantissa = shared_clamped;
    end else if (shared_clamped[14]) begin
      shared_exponent = 3'd3;
      shared_mantissa = {shared_clamped[14:0], 1'b0};
    end else if (shared_clamped[13]) begin
      shared_exponent = 3'd2;
      shared_mantissa = {shared_clamped[13:0], 2'b0};
    end else if (shared_clamped[12]) begin
      shared_exponent = 3'd1;
      shared_mantissa = {shared_clamped[12:0], 3'b0};
    end else begin
      shared_exponent = 3'd0;
      shared_mantissa = {shared_clamped[11:0], 4'b0};
    end
  end

  logic pivot_clk;
  logic mantissa_clk;

  ulrx_icg u_pivot_gate (
    .clk         (clk),
    .enable      (at_cycle[21] || at_cycle[22]),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  ulrx_icg u_mantissa_gate (
    .clk         (clk),
    .enable      (!busy || at_cycle[22] || at_cycle[23]),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot        <= pivot_in;
    pivot_length <= length_64(64'(pivot_in));
  end

  always_ff @(posedge mantissa_clk) begin
    mantissa <= busy ? 16'(shift_result) : shared_mantissa;
  end

  always_ff @(posedge cycle_clk[22]) begin
    pivot_zero_1 <= pivot_length == 7'd0;
    amount_1     <= amount_now;
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      exponent <= shared_exponent;
    end
    if (at_cycle[23]) begin
      pivot_zero_2 <= pivot_length == 7'd0;
      amount_2     <= amount_now;
    end
  end

  ulrx_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa),
    .exponent   (exponent),
    .reciprocal (shared_recip),
    .inverse    (inverse)
  );

  // ---------------------------------------------------------------------------
  // Newton steps and their limit
  // ---------------------------------------------------------------------------
  // A raw step is the numerator times the reciprocal, negated with n_i by the
  // multiplier's subtraction, and is scaled by 2^amount. The shift distance
  // and the overflow mask are set up the cycle before the raw step arrives:
  // the step saturates at +-2^20 when any raw bit above position 20 - amount
  // differs from the sign, and the shift is one right shift of the value
  // moved up by 40.
  logic               sign_up_1;
  logic               sign_up_2;
  logic signed [21:0] step_1;
  logic signed [21:0] step_2;
  logic [4:0]         limit_shift;
  logic [6:0]         step_length;
  logic [5:0]         scale_shift;
  logic [36:0]        scale_mask;
  logic               scale_zero;
  logic               scale_up;
  logic               scale_wide;
  logic signed [7:0]  scale_amount;
  logic               scale_overflow;
  logic signed [21:0] scaled_step;

  // bits 20 - amount and up, for an amount of at most 20
  function automatic logic [36:0] overflow_mask(input logic signed [7:0] amount);
    logic [7:0] lowest;
    lowest        = 8'(8'sd20 - amount);
    overflow_mask = (lowest > 8'd36) ? '0 : ~37'd0 << lowest[5:0];
  endfunction

  assign scale_amount   = at_cycle[26] ? amount_1 : amount_2;
  // Beyond a left shift of 20 every nonzero raw step saturates, -1 included
  assign scale_overflow = scale_wide ? sum_a != 37'sd0 : |((sum_a[36] ? ~sum_a : sum_a) & scale_mask);

  always_comb begin
    if (scale_zero) begin
      scaled_step = scale_up ? STEP_CAP : -STEP_CAP;
    end else if (scale_overflow) begin
      scaled_step = sum_a[36] ? -STEP_CAP : STEP_CAP;
    end else begin
      scaled_step = shift_result;
    end
  end

  // The larger bit length of the two steps is that of the OR of their
  // magnitudes.
  logic [21:0] step_bits;

  assign step_bits   = (step_1[21] ? ~step_1 : step_1) | (step_2[21] ? ~step_2 : step_2);
  assign step_length = length_64(64'(step_bits));

  // A zero pivot steps by +-2^20 with the sign of the numerator after the
  // negation by n_i.
  logic scale_clk;

  ulrx_icg u_scale_gate (
    .clk         (clk),
    .enable      (at_cycle[26] || at_cycle[27]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // The numerators arrive in cycles 25 and 26
  always_ff @(posedge cycle_clk[25]) begin
    sign_up_1 <= n_1[17] ? (sum_a >>> 16) <= 37'sd0 : (sum_a >>> 16) >= 37'sd0;
  end

  always_ff @(posedge cycle_clk[26]) begin
    sign_up_2 <= n_2[17] ? (sum_a >>> 16) <= 37'sd0 : (sum_a >>> 16) >= 37'sd0;
  end

  always_ff @(posedge scale_clk) begin
    scale_shift    <= (scale_amount > 8'sd20) ? 6'd0 : 6'(8'sd20 - scale_amount);
    scale_mask     <= overflow_mask(scale_amount);
    scale_wide     <= scale_amount > 8'sd20;
    scale_zero     <= at_cycle[26] ? pivot_zero_1 : pivot_zero_2;
    scale_up       <= at_cycle[26] ? sign_up_1 : sign_up_2;
  end

  always_ff @(posedge cycle_clk[27]) begin
    step_1 <= scaled_step;
  end

  always_ff @(posedge cycle_clk[28]) begin
    step_2 <= scaled_step;
  end

  always_ff @(posedge clk) begin
    if (at_cycle[29]) begin
      limit_shift <= (step_length > 7'd11) ? 5'(step_length - 7'd11) : 5'd0;
    end
  end

  always_ff @(posedge cycle_clk[30]) begin
    limited_1 <= 12'(shift_result);
    limited_2 <= 12'(shift_b_result);
  end

  // ---------------------------------------------------------------------------
  // Shared shifters
  // ---------------------------------------------------------------------------
  // Every normalizing shift of the solve is one right shift of a value placed
  // in a 68-bit word, and no two fall in one cycle but e_i and the limited
  // steps, whose second halves take the smaller shifter b. The sources and
  // their cycles:
  //   lag part << 14 by its largest bit length    lags, second pass
  //   u^2 by its bit length less 17               cycle 18
  //   g_1 and g_2 by e_shift                      cycle 21
  //   pivot << 16 by its bit length               cycles 22 and 23
  //   raw step << 20 by 20 less its amount        cycles 27 and 28
  //   step_1 and step_2 by limit_shift            cycle 30
  // The selects are registered from the ring one cycle ahead.
  logic               shift_pick_lag;
  logic               shift_pick_square;
  logic               shift_pick_gradient;
  logic               shift_pick_pivot;
  logic               shift_pick_step;
  logic               shift_pick_limit;
  logic               shift_b_pick_limit;
  logic signed [67:0] shift_value;
  logic [5:0]         shift_amount;
  logic signed [36:0] shift_b_value;
  logic [4:0]         shift_b_amount;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_pick_lag      <= 1'b0;
      shift_pick_square   <= 1'b0;
      shift_pick_gradient <= 1'b0;
      shift_pick_pivot    <= 1'b0;
      shift_pick_step     <= 1'b0;
      shift_pick_limit    <= 1'b0;
      shift_b_pick_limit  <= 1'b0;
    end else begin
      shift_pick_lag      <= phase == LAGS;
      shift_pick_square   <= ring_next[18];
      shift_pick_gradient <= ring_next[21];
      shift_pick_pivot    <= ring_next[22] || ring_next[23];
      shift_pick_step     <= ring_next[27] || ring_next[28];
      shift_pick_limit    <= ring_next[30];
      shift_b_pick_limit  <= ring_next[30];
    end
  end

  function automatic logic signed [67:0] pick68(input logic select, input logic signed [67:0] value);
    pick68 = select ? value : '0;
  endfunction

  assign shift_value  = pick68(shift_pick_lag, 68'(signed'(lag_sum)) <<< 14)
                      | pick68(shift_pick_square, 68'(sum_b[31:0]))
                      | pick68(shift_pick_gradient, 68'(gradient_1))
                      | pick68(shift_pick_pivot, 68'(pivot) <<< 16)
                      | pick68(shift_pick_step, 68'(sum_a) <<< 20)
                      | pick68(shift_pick_limit, 68'(step_1));
  assign shift_amount = (shift_pick_lag ? 6'(lag_largest) : 6'd0)
                      | (shift_pick_square ? 6'(u_2_shift) : 6'd0)
                      | (shift_pick_gradient ? 6'(e_shift) : 6'd0)
                      | (shift_pick_pivot ? 6'(pivot_length) : 6'd0)
                      | (shift_pick_step ? scale_shift : 6'd0)
                      | (shift_pick_limit ? 6'(limit_shift) : 6'd0);
  assign shift_result = 22'(shift_value >>> shift_amount);

  assign shift_b_value  = shift_b_pick_limit ? 37'(step_2) : gradient_2;
  assign shift_b_amount = shift_b_pick_limit ? limit_shift : e_shift;
  assign shift_b_result = 17'(shift_b_value >>> shift_b_amount);

  // ---------------------------------------------------------------------------
  // Keep rule
  // ---------------------------------------------------------------------------
  // F D_kept against F_kept D, both products from the multiplier. The later
  // iterate is kept unless its fit is lower by more than 2^-10.
  logic               have_best;
  logic               better;
  logic signed [15:0] kept_theta_1;
  logic signed [15:0] kept_theta_2;
  logic signed [17:0] kept_fit;
  logic signed [17:0] kept_det;
  logic [15:0]        kept_det4;
  logic signed [17:0] kept_n_1;
  logic signed [17:0] kept_n_2;

  logic keep;
  logic kept_clk;

  assign keep = at_cycle[25] && n_1 > 18'sd0 && n_2 > 18'sd0 && (better || !have_best);

  ulrx_icg u_kept_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge clk) begin
    if (grid_last) begin
      have_best <= 1'b0;
    end
    if (at_cycle[24]) begin
      better <= 39'(sum_a) - 39'(sum_b) + 39'(sum_b >>> 10) >= 39'sd0;
    end
    if (keep) begin
      have_best <= 1'b1;
    end
  end

  always_ff @(posedge kept_clk) begin
    kept_theta_1 <= theta_1;
    kept_theta_2 <= theta_2;
    kept_fit     <= fit;
    kept_det     <= det;
    kept_det4    <= det4;
    kept_n_1     <= n_1;
    kept_n_2     <= n_2;
  end

  // ---------------------------------------------------------------------------
  // Noise test operands
  // ---------------------------------------------------------------------------
  // The noise scale 11 floor(sqrt(P 2^16)) is 2^10 sqrt(48 P) / 2.52. The
  // root is taken one bit a round in lag counts 1 to 13, from the two bits
  // of P 2^16 that each round brings down.
  logic [9:0]  root_source;
  logic [12:0] root;
  logic [15:0] root_remainder;
  logic [15:0] root_next;
  logic [15:0] root_trial;
  logic        root_clk;

  assign root_next  = {root_remainder[13:0], root_source[9:8]};
  assign root_trial = {1'b0, root, 2'b01};

  ulrx_icg u_root_gate (
    .clk         (clk),
    .enable      (phase == LAGS && count < 8'd14),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (count == 8'd0) begin
      root_source    <= {1'b0, num_prb};
      root           <= '0;
      root_remainder <= '0;
    end else begin
      root_source <= {root_source[7:0], 2'b00};
      if (root_next >= root_trial) begin
        root           <= {root[11:0], 1'b1};
        root_remainder <= root_next - root_trial;
      end else begin
        root           <= {root[11:0], 1'b0};
        root_remainder <= root_next;
      end
    end
  end

  // rho_0 << 8 is loaded from the summer's diagonal total in lag count 1 and
  // then shifted right one bit a cycle in the first grid pass, by the
  // largest lag bit length (s + 14), which replaces a barrel shifter.
  logic [57:0] rho_work;
  logic [5:0]  rho_steps;
  logic        rho_loading;
  logic        rho_shifting;
  logic [16:0] rho_scaled;
  logic [15:0] noise_scale;
  logic        rho_clk;

  assign rho_loading  = phase == LAGS && count == 8'd1;
  assign rho_shifting = phase == GRID && rho_steps != '0;

  ulrx_icg u_rho_gate (
    .clk         (clk),
    .enable      (rho_loading || rho_shifting),
    .test_enable (scan_en),
    .gated_clk   (rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    if (rho_loading) begin
      rho_work[57:8] <= corr_word;
      rho_work[7:0]  <= '0;
    end else begin
      rho_work <= {rho_work[57], rho_work[57:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (lag_between) begin
      rho_steps <= 6'(lag_largest);
    end else if (rho_shifting) begin
      rho_steps <= rho_steps - 6'd1;
    end
  end

  // The scaled rho_0 and the noise scale follow their inputs on the
  // free-running clock, since rho_work and root hold still from the first
  // grid pass until done.
  always_ff @(posedge clk) begin
    noise_scale <= 16'({root, 3'b000}) + 16'({root, 1'b0}) + 16'(root);
    if (rho_work[57]) begin
      rho_scaled <= '0;
    end else if (rho_work[56:17] != '0) begin
      rho_scaled <= '1;
    end else begin
      rho_scaled <= rho_work[16:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Result and fallback
  // ---------------------------------------------------------------------------
  // The amplitude ratio and the noise test are formed on lane a in the last
  // iteration, which leaves it idle from cycle 27, once the kept amplitudes
  // are final. Cycles 27 and 28 form n_2 2^16 - n_1 AMP_RATIO and n_1 2^16 -
  // n_2 AMP_RATIO, and cycle 30 keeps the sign of the one with the smaller
  // amplitude first. Cycles 29 and 30 form rho_scaled D - n_i noise_scale,
  // whose signs arrive in cycle 31 and result count 0. Result count 0 orders
  // the kept amplitudes and tests the floor, count 2 picks the phases and adds
  // the peak to them, counts 3 to 4 divide them by three on both lanes and
  // count 5 writes the offsets.
  logic signed [15:0] larger_theta;
  logic               below_floor;
  logic               below_ratio;
  logic               below_noise;
  logic               fallback_next;
  logic signed [15:0] result_theta_1;
  logic signed [15:0] result_theta_2;

  // A noise margin of zero or more fails the test, so only the sign bits
  // of the multiplier's sums are kept.
  logic ratio_sign;
  logic noise_fail;

  logic order_clk;
  logic pick_clk;

  ulrx_icg u_order_gate (
    .clk         (clk),
    .enable      (phase == RESULT && count == 8'd0),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  ulrx_icg u_pick_gate (
    .clk         (clk),
    .enable      (phase == RESULT && count == 8'd2),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge order_clk) begin
    larger_theta <= ((kept_n_1 >= kept_n_2) ? kept_theta_1 : kept_theta_2) + peak_theta;
    below_floor  <= kept_det4 < floor_hold;
    below_noise  <= noise_fail || !sum_a[36];
  end

  always_ff @(posedge clk) begin
    if (phase == ITERATE && last_iteration && at_cycle[29]) begin
      ratio_sign <= sum_a[36];
    end
    if (phase == ITERATE && last_iteration && at_cycle[30]) begin
      below_ratio <= (kept_n_1 >= kept_n_2) ? ratio_sign : sum_a[36];
    end
    if (phase == ITERATE && last_iteration && at_cycle[31]) begin
      noise_fail <= !sum_a[36];
    end
  end

  always_ff @(posedge pick_clk) begin
    if (!found || !have_best || below_floor) begin
      result_theta_1 <= peak_theta;
      result_theta_2 <= '0;
      fallback_next  <= 1'b1;
    end else if (below_ratio || below_noise) begin
      result_theta_1 <= larger_theta;
      result_theta_2 <= '0;
      fallback_next  <= 1'b1;
    end else begin
      result_theta_1 <= kept_theta_1 + peak_theta;
      result_theta_2 <= kept_theta_2 + peak_theta;
      fallback_next  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      omega_1  <= '0;
      omega_2  <= '0;
      fallback <= 1'b0;
    end else if (phase == RESULT && count == 8'(LAST_RESULT)) begin
      omega_1  <= 16'(sum_a >>> 16);
      omega_2  <= 16'(sum_b >>> 16);
      fallback <= fallback_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier unit
  // ---------------------------------------------------------------------------
  // Lane a is a_0 b_0 +- a_1 b_1 and lane b is a_2 b_2, both two cycles after
  // their operands. The coefficient generator uses lane a while the solver
  // is idle.
  logic signed [17:0] dot_a [0:2];
  logic signed [17:0] dot_b [0:2];
  logic               subtract_a;
  logic               round_b;

  ulrx_solver_mult u_dot (
    .clk         (clk),
    .enable      (busy || shared_enable),
    .test_enable (scan_en),
    .a_0         (dot_a[0]),
    .b_0         (dot_b[0]),
    .a_1         (dot_a[1]),
    .b_1         (dot_b[1]),
    .subtract_a  (subtract_a),
    .a_2         (dot_a[2]),
    .b_2         (dot_b[2]),
    .round_b     (round_b),
    .sum_a       (sum_a),
    .sum_b       (sum_b)
  );

  assign shared_product = sum_a;

  // Operand selects, registered from the ring and the grid slot one cycle
  // ahead of their use
  // Each lane has its own copy of a select, one qualified by busy and one by
  // the phase, so that synthesis keeps them apart from each other and from
  // the ring, and each drives half the operands.
  logic pick_amplitude_a;                  // n_2 and n_1, 15 and 16
  logic pick_amplitude_1_a;
  logic pick_amplitude_2_a;
  logic pick_b_1_a;
  logic pick_compare_a;                    // F D_kept and F_kept D, 22
  logic pick_fit_a;                        // F, 20
  logic pick_gradient_a;                   // g_1 and g_2, 17 and 18
  logic pick_gradient_1_a;
  logic pick_gradient_2_a;
  logic pick_half_a;                       // sh sh and sh ch, 4
  logic pick_held_a;                       // projections on the held phasor
  logic pick_imag_1_a;                     // imaginary projections
  logic pick_imag_2_a;
  logic pick_imag_3_a;
  logic pick_live_a;                       // projections on the live phasor
  logic pick_noise_a;                      // noise margins, last 29 and 30
  logic pick_noise_1_a;
  logic pick_noise_2_a;
  logic pick_numerator_a;                  // numerators, 23 and 24
  logic pick_ratio_a;                      // ratio margins, last 27 and 28
  logic pick_ratio_1_a;
  logic pick_ratio_2_a;
  logic pick_raw_a;                        // raw steps, 25 and 26
  logic pick_real_1_a;                     // real projections, grid and ring
  logic pick_real_2_a;
  logic pick_real_3_a;
  logic pick_shared;                       // coefficient generator, solver idle
  logic pick_squares_a;                    // b_k^2 + b_l^2, grid slot 2
  logic pick_table_a;                      // grid slots 0, 1 and 3
  logic pick_third_a;                      // theta / 3, result count 3
  logic pick_compare_b;
  logic pick_cos_1_b;                      // real projection halves, 5 and 8
  logic pick_cos_3_b;
  logic pick_cube_b;                       // t^2 t, 10
  logic pick_det_b;                        // uA P, 14
  logic pick_det4_b;                       // u (t^2 + 2t + 2), 17
  logic pick_gram_b;                       // c, 12
  logic pick_grid_0_b;                     // cb_k b_l
  logic pick_grid_1_b;                     // C_m b_k
  logic pick_grid_2_b;                     // C_m b_l
  logic pick_grid_3_b;                     // power x INVD_m
  logic pick_half_b;
  logic pick_pivot_1_b;                    // u^2 abs(n_i), 19 and 20
  logic pick_pivot_2_b;
  logic pick_sin_1_b;                      // real projection halves, 6 and 9
  logic pick_sin_3_b;
  logic pick_sine_b;                       // s1, 13
  logic pick_square_b;                     // t t, 7
  logic pick_third_b;
  logic pick_u_b;
  logic pick_ua_b;                         // u A, 11
  logic pick_uu_b;                         // u u, 15
  logic pick_w_b;                          // u beta, 16
  logic grid_next;
  logic last_next;
  logic shared_next;
  logic third_next;

  assign grid_next   = phase == GRID && !grid_last;
  assign last_next   = phase == ITERATE && last_iteration;
  assign shared_next = (phase == IDLE && !start) || (phase == RESULT && count == 8'(LAST_RESULT));
  assign third_next  = phase == RESULT && count == 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_amplitude_a   <= 1'b0;
      pick_amplitude_1_a <= 1'b0;
      pick_amplitude_2_a <= 1'b0;
      pick_b_1_a         <= 1'b0;
      pick_compare_a     <= 1'b0;
      pick_fit_a         <= 1'b0;
      pick_gradient_a    <= 1'b0;
      pick_gradient_1_a  <= 1'b0;
      pick_gradient_2_a  <= 1'b0;
      pick_half_a        <= 1'b0;
      pick_held_a        <= 1'b0;
      pick_imag_1_a      <= 1'b0;
      pick_imag_2_a      <= 1'b0;
      pick_imag_3_a      <= 1'b0;
      pick_live_a        <= 1'b0;
      pick_noise_a       <= 1'b0;
      pick_noise_1_a     <= 1'b0;
      pick_noise_2_a     <= 1'b0;
      pick_numerator_a   <= 1'b0;
      pick_ratio_a       <= 1'b0;
      pick_ratio_1_a     <= 1'b0;
      pick_ratio_2_a     <= 1'b0;
      pick_raw_a         <= 1'b0;
      pick_real_1_a      <= 1'b0;
      pick_real_2_a      <= 1'b0;
      pick_real_3_a      <= 1'b0;
      pick_shared        <= 1'b1;
      pick_squares_a     <= 1'b0;
      pick_table_a       <= 1'b0;
      pick_third_a       <= 1'b0;
      pick_compare_b     <= 1'b0;
      pick_cos_1_b       <= 1'b0;
      pick_cos_3_b       <= 1'b0;
      pick_cube_b        <= 1'b0;
      pick_det_b         <= 1'b0;
      pick_det4_b        <= 1'b0;
      pick_gram_b        <= 1'b0;
      pick_grid_0_b      <= 1'b0;
      pick_grid_1_b      <= 1'b0;
      pick_grid_2_b      <= 1'b0;
      pick_grid_3_b      <= 1'b0;
      pick_half_b        <= 1'b0;
      pick_pivot_1_b     <= 1'b0;
      pick_pivot_2_b     <= 1'b0;
      pick_sin_1_b       <= 1'b0;
      pick_sin_3_b       <= 1'b0;
      pick_sine_b        <= 1'b0;
      pick_square_b      <= 1'b0;
      pick_third_b       <= 1'b0;
      pick_u_b           <= 1'b0;
      pick_ua_b          <= 1'b0;
      pick_uu_b          <= 1'b0;
      pick_w_b           <= 1'b0;
      round_b            <= 1'b0;
    end else begin
      pick_amplitude_a   <= (ring_next[15] || ring_next[16]) && busy;
      pick_amplitude_1_a <= ring_next[16] && busy;
      pick_amplitude_2_a <= ring_next[15] && busy;
      pick_b_1_a         <= (ring_next[16] || ring_next[20]) && busy;
      pick_compare_a     <= ring_next[22] && busy;
      pick_fit_a         <= ring_next[20] && busy;
      pick_gradient_a    <= (ring_next[17] || ring_next[18]) && busy;
      pick_gradient_1_a  <= ring_next[17] && busy;
      pick_gradient_2_a  <= ring_next[18] && busy;
      pick_half_a        <= ring_next[4] && busy;
      pick_held_a        <= ring_next[13] && busy;
      pick_imag_1_a      <= (ring_next[5] || ring_next[10]) && busy;
      pick_imag_2_a      <= (ring_next[6] || ring_next[13]) && busy;
      pick_imag_3_a      <= (ring_next[8] || ring_next[14]) && busy;
      pick_live_a        <= (|ring_next[12:5] || ring_next[14]) && busy;
      pick_noise_a       <= last_next && (ring_next[29] || ring_next[30]) && busy;
      pick_noise_1_a     <= last_next && ring_next[29] && busy;
      pick_noise_2_a     <= last_next && ring_next[30] && busy;
      pick_numerator_a   <= (ring_next[23] || ring_next[24]) && busy;
      pick_ratio_a       <= last_next && (ring_next[27] || ring_next[28]) && busy;
      pick_ratio_1_a     <= last_next && ring_next[27] && busy;
      pick_ratio_2_a     <= last_next && ring_next[28] && busy;
      pick_raw_a         <= (ring_next[25] || ring_next[26]) && busy;
      pick_real_1_a      <= ((grid_next && slot_next[0]) || ring_next[9]) && busy;
      pick_real_2_a      <= ((grid_next && slot_next[3]) || ring_next[7] || ring_next[11]) && busy;
      pick_real_3_a      <= ((grid_next && slot_next[1]) || ring_next[12]) && busy;
      pick_shared        <= shared_next;
      pick_squares_a     <= grid_next && slot_next[2] && busy;
      pick_table_a       <= grid_next && (slot_next[0] || slot_next[1] || slot_next[3]) && busy;
      pick_third_a       <= third_next && busy;
      pick_compare_b     <= ring_next[22] && phase != IDLE;
      pick_cos_1_b       <= ring_next[5] && phase != IDLE;
      pick_cos_3_b       <= ring_next[8] && phase != IDLE;
      pick_cube_b        <= ring_next[10] && phase != IDLE;
      pick_det_b         <= ring_next[14] && phase != IDLE;
      pick_det4_b        <= ring_next[17] && phase != IDLE;
      pick_gram_b        <= ring_next[12] && phase != IDLE;
      pick_grid_0_b      <= grid_next && slot_next[0] && phase != IDLE;
      pick_grid_1_b      <= grid_next && slot_next[1] && phase != IDLE;
      pick_grid_2_b      <= grid_next && slot_next[2] && phase != IDLE;
      pick_grid_3_b      <= grid_next && slot_next[3] && phase != IDLE;
      pick_half_b        <= ring_next[4] && phase != IDLE;
      pick_pivot_1_b     <= ring_next[19] && phase != IDLE;
      pick_pivot_2_b     <= ring_next[20] && phase != IDLE;
      pick_sin_1_b       <= ring_next[6] && phase != IDLE;
      pick_sin_3_b       <= ring_next[9] && phase != IDLE;
      pick_sine_b        <= ring_next[13] && phase != IDLE;
      pick_square_b      <= ring_next[7] && phase != IDLE;
      pick_third_b       <= third_next && phase != IDLE;
      pick_u_b           <= (ring_next[11] || ring_next[15] || ring_next[16] || ring_next[17]
                             || ring_next[18])
                            && phase != IDLE;
      pick_ua_b          <= ring_next[11] && phase != IDLE;
      pick_uu_b          <= (ring_next[15] || ring_next[16]) && phase != IDLE;
      pick_w_b           <= ring_next[18] && phase != IDLE;
      round_b            <= third_next;
    end
  end

  // The subtractions of the imaginary projections, n_i, g_1, the second
  // numerator, a negative n_i in the raw steps, the margins and those of the
  // coefficient generator
  logic minus_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minus_a <= 1'b0;
    end else begin
      minus_a <= ring_next[5] || ring_next[6] || ring_next[8] || ring_next[10] || ring_next[13]
              || ring_next[14] || ring_next[15] || ring_next[16] || ring_next[17] || ring_next[24]
              || (ring_next[25] && n_1[17]) || (ring_next[26] && n_2[17])
              || (last_next && (ring_next[27] || ring_next[28] || ring_next[29] || ring_next[30]))
              || (shared_next && shared_subtract);
    end
  end

  assign subtract_a = minus_a;

  ulrx_solver_operands u_operands (
    .pick_amplitude_a   (pick_amplitude_a),
    .pick_amplitude_1_a (pick_amplitude_1_a),
    .pick_amplitude_2_a (pick_amplitude_2_a),
    .pick_b_1_a         (pick_b_1_a),
    .pick_compare_a     (pick_compare_a),
    .pick_fit_a         (pick_fit_a),
    .pick_gradient_a    (pick_gradient_a),
    .pick_gradient_1_a  (pick_gradient_1_a),
    .pick_gradient_2_a  (pick_gradient_2_a),
    .pick_half_a        (pick_half_a),
    .pick_held_a        (pick_held_a),
    .pick_imag_1_a      (pick_imag_1_a),
    .pick_imag_2_a      (pick_imag_2_a),
    .pick_imag_3_a      (pick_imag_3_a),
    .pick_live_a        (pick_live_a),
    .pick_noise_a       (pick_noise_a),
    .pick_noise_1_a     (pick_noise_1_a),
    .pick_noise_2_a     (pick_noise_2_a),
    .pick_numerator_a   (pick_numerator_a),
    .pick_ratio_a       (pick_ratio_a),
    .pick_ratio_1_a     (pick_ratio_1_a),
    .pick_ratio_2_a     (pick_ratio_2_a),
    .pick_raw_a         (pick_raw_a),
    .pick_real_1_a      (pick_real_1_a),
    .pick_real_2_a      (pick_real_2_a),
    .pick_real_3_a      (pick_real_3_a),
    .pick_shared        (pick_shared),
    .pick_squares_a     (pick_squares_a),
    .pick_table_a       (pick_table_a),
    .pick_third_a       (pick_third_a),
    .pick_compare_b     (pick_compare_b),
    .pick_cos_1_b       (pick_cos_1_b),
    .pick_cos_3_b       (pick_cos_3_b),
    .pick_cube_b        (pick_cube_b),
    .pick_det_b         (pick_det_b),
    .pick_det4_b        (pick_det4_b),
    .pick_gram_b        (pick_gram_b),
    .pick_grid_0_b      (pick_grid_0_b),
    .pick_grid_1_b      (pick_grid_1_b),
    .pick_grid_2_b      (pick_grid_2_b),
    .pick_grid_3_b      (pick_grid_3_b),
    .pick_half_b        (pick_half_b),
    .pick_pivot_1_b     (pick_pivot_1_b),
    .pick_pivot_2_b     (pick_pivot_2_b),
    .pick_sin_1_b       (pick_sin_1_b),
    .pick_sin_3_b       (pick_sin_3_b),
    .pick_sine_b        (pick_sine_b),
    .pick_square_b      (pick_square_b),
    .pick_third_b       (pick_third_b),
    .pick_u_b           (pick_u_b),
    .pick_ua_b          (pick_ua_b),
    .pick_uu_b          (pick_uu_b),
    .pick_w_b           (pick_w_b),
    .a_poly             (a_poly),
    .alpha              (alpha),
    .b_1                (b_1),
    .b_2                (b_2),
    .b_inner            (b_inner),
    .b_k_2              (b_k_2),
    .b_outer            (b_outer),
    .beta_1             (beta_1),
    .beta_2             (beta_2),
    .beta_weight        (beta_weight),
    .c                  (c),
    .cb_k_late          (cb_k_late),
    .d4_poly            (d4_poly),
    .det                (det),
    .e_difference       (e_difference),
    .e_sum              (e_sum),
    .fit_now            (fit_now),
    .grid_cos_a         (grid_cos_a),
    .grid_cos_b         (grid_cos_b),
    .grid_late          (grid_late),
    .grid_power         (grid_power),
    .grid_sin_a         (grid_sin_a),
    .hold_cos           (hold_cos),
    .hold_sin           (hold_sin),
    .inverse            (inverse),
    .kept_det           (kept_det),
    .kept_fit           (kept_fit),
    .kept_n_1           (kept_n_1),
    .kept_n_2           (kept_n_2),
    .n_1                (n_1),
    .n_2                (n_2),
    .n_abs_1            (n_abs_1),
    .n_abs_2            (n_abs_2),
    .n_now              (n_now),
    .noise_scale        (noise_scale),
    .p_poly             (p_poly),
    .phasor_cos         (phasor_cos),
    .phasor_sin         (phasor_sin),
    .result_theta_1     (result_theta_1),
    .result_theta_2     (result_theta_2),
    .rho_scaled         (rho_scaled),
    .rho_im             (rho_im),
    .rho_re             (rho_re),
    .s1                 (s1),
    .s_poly             (s_poly),
    .shared_a           (shared_a),
    .shared_b           (shared_b),
    .shared_c           (shared_c),
    .shared_d           (shared_d),
    .sine               (sine),
    .sum_a              (sum_a),
    .t                  (t),
    .t_2                (t_2),
    .t_2_minus          (t_2_minus),
    .t_plus             (t_plus),
    .u                  (u),
    .u_2_norm           (u_2_norm),
    .u_a                (u_a),
    .w_minus            (w_minus),
    .dot_a              (dot_a),
    .dot_b              (dot_b)
  );

endmodule
