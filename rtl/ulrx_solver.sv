// =============================================================================
// ulrx_solver.sv : joint least-squares solver for two Doppler offsets
// =============================================================================

module ulrx_solver
  import ulrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [15:0][47:0]   corr_sum,
  input  logic [15:0]         det_floor,
  output logic                busy,
  output logic                done,
  output logic signed [15:0]  omega_1,
  output logic signed [15:0]  omega_2,
  output logic                fallback,
  output logic [7:0]          iteration_cycles,
  output logic [15:0]         loop_cycles
);

  localparam logic signed [15:0] START_THETA   = 16'sd10533;     // 3 x START_OFFSET (3511)
  localparam logic signed [19:0] UNIT          = 20'sd9949;      // 2^14 over the CORDIC gain
  localparam logic signed [15:0] THIRD         = 16'sd21845;
  localparam int                 LAST_CYCLE    = 29;
  localparam logic [15:0]        FLOOR_MIN     = 16'h1000;       // 2.0, keeps every weight below 4

  typedef enum logic [1:0] {IDLE, PREPARE, ITERATE, FINISH} phase_t;

  phase_t      phase;
  logic [1:0]  prepare_count;
  logic [1:0]  finish_count;
  logic [4:0]  cycle;
  logic [2:0]  iteration;
  logic [15:0] loop_count;
  logic [15:0] floor_hold;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic at_cycle [0:31];

  for (genvar c = 0; c < 32; c++) begin : decode
    assign at_cycle[c] = (phase == ITERATE) && (cycle == 5'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      prepare_count <= '0;
      finish_count  <= '0;
      cycle         <= '0;
      iteration     <= '0;
      loop_count    <= '0;
      busy          <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= PREPARE;
            prepare_count <= '0;
            busy          <= 1'b1;
          end
        end
        PREPARE: begin
          prepare_count <= prepare_count + 2'd1;
          if (prepare_count == 2'd3) begin
            phase      <= ITERATE;
            cycle      <= '0;
            iteration  <= '0;
            loop_count <= '0;
          end
        end
        ITERATE: begin
          loop_count <= loop_count + 16'd1;
          if (cycle == 5'(LAST_CYCLE)) begin
            cycle     <= '0;
            iteration <= iteration + 3'd1;
            if (iteration == 3'(ITERATIONS - 1)) begin
              phase        <= FINISH;
              finish_count <= '0;
            end
          end else begin
            cycle <= cycle + 5'd1;
          end
        end
        FINISH: begin
          finish_count <= finish_count + 2'd1;
          if (finish_count == 2'd3) begin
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
        iteration_cycles <= 8'(loop_count + 16'd1);
      end
      if (iteration == 3'(ITERATIONS - 1)) begin
        loop_cycles <= loop_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lags and block normalization
  // ---------------------------------------------------------------------------
  function automatic logic signed [53:0] word(input int i);
    word = 54'(signed'(corr_sum[i]));
  endfunction

  function automatic logic [5:0] bit_length(input logic [53:0] value);
    bit_length = '0;
    for (int i = 0; i < 54; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  logic signed [53:0] lag_raw [0:6];       // rho_0, then re and im of rho_1 to rho_3
  logic [5:0]         lag_shift;
  logic signed [17:0] rho_re  [1:3];
  logic signed [17:0] rho_im  [1:3];

  logic [53:0] lag_zero_magnitude;
  logic [5:0]  lag_zero_length;

  assign lag_zero_magnitude = lag_raw[0][53] ? 54'(-lag_raw[0]) : 54'(lag_raw[0]);
  assign lag_zero_length    = bit_length(lag_zero_magnitude);

  always_ff @(posedge clk) begin
    if (phase == PREPARE && prepare_count == 2'd0) begin
      lag_raw[0] <= 54'sd3 * (word(0) + word(1) + word(2) + word(3));
      lag_raw[1] <= 54'sd4 * (word(4) + word(10) + word(14));
      lag_raw[2] <= 54'sd4 * (word(5) + word(11) + word(15));
      lag_raw[3] <= 54'sd6 * (word(6) + word(12));
      lag_raw[4] <= 54'sd6 * (word(7) + word(13));
      lag_raw[5] <= 54'sd12 * word(8);
      lag_raw[6] <= 54'sd12 * word(9);
      floor_hold <= (det_floor < FLOOR_MIN) ? FLOOR_MIN : det_floor;
    end
    if (phase == PREPARE && prepare_count == 2'd1) begin
      lag_shift <= (lag_zero_length > 6'd15) ? lag_zero_length - 6'd15 : 6'd0;
    end
    if (phase == PREPARE && prepare_count == 2'd2) begin
      for (int d = 1; d <= 3; d++) begin
        rho_re[d] <= 18'(lag_raw[2*d-1] >>> lag_shift);
        rho_im[d] <= 18'(lag_raw[2*d] >>> lag_shift);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets and their multiples
  // ---------------------------------------------------------------------------
  logic signed [15:0] theta_1;
  logic signed [15:0] theta_2;
  logic signed [15:0] delta;
  logic signed [15:0] delta_2;
  logic signed [15:0] delta_3;
  logic signed [15:0] twice_1;
  logic signed [15:0] twice_2;

  assign delta   = theta_2 - theta_1;
  assign delta_2 = delta <<< 1;
  assign delta_3 = delta + delta_2;
  assign twice_1 = theta_1 <<< 1;
  assign twice_2 = theta_2 <<< 1;

  // ---------------------------------------------------------------------------
  // CORDIC lanes
  // ---------------------------------------------------------------------------
  logic               lane_a_vector;
  logic signed [19:0] lane_a_x;
  logic signed [19:0] lane_a_y;
  logic signed [15:0] lane_a_z;
  logic signed [19:0] lane_a_x_out;
  logic signed [19:0] lane_a_y_out;
  logic signed [15:0] lane_a_z_out;
  logic               lane_b_vector;
  logic signed [19:0] lane_b_x;
  logic signed [19:0] lane_b_y;
  logic signed [15:0] lane_b_z;
  logic signed [19:0] lane_b_x_out;
  logic signed [19:0] lane_b_y_out;
  logic signed [15:0] lane_b_z_out;

  logic signed [19:0] vector_1_x;
  logic signed [19:0] vector_1_y;
  logic signed [19:0] vector_2_x;
  logic signed [19:0] vector_2_y;

  always_comb begin
    lane_a_vector = 1'b0;
    lane_a_x      = '0;
    lane_a_y      = '0;
    lane_a_z      = '0;
    if (phase == PREPARE && prepare_count == 2'd3) begin
      lane_a_vector = 1'b1;
      lane_a_x      = 20'(rho_re[1]);
      lane_a_y      = 20'(rho_im[1]);
    end else if (at_cycle[0]) begin
      lane_a_x = UNIT;
      lane_a_z = delta;
    end else if (at_cycle[1]) begin
      lane_a_x = UNIT;
      lane_a_z = delta_3;
    end else if (at_cycle[2]) begin
      lane_a_x = 20'(rho_re[1]);
      lane_a_y = 20'(rho_im[1]);
      lane_a_z = -theta_1;
    end else if (at_cycle[3]) begin
      lane_a_x = 20'(rho_re[2]);
      lane_a_y = 20'(rho_im[2]);
      lane_a_z = -twice_1;
    end else if (at_cycle[4]) begin
      lane_a_x = 20'(rho_re[3]);
      lane_a_y = 20'(rho_im[3]);
      lane_a_z = -(twice_1 + theta_1);
    end else if (at_cycle[22]) begin
      lane_a_vector = 1'b1;
      lane_a_x      = vector_1_x;
      lane_a_y      = vector_1_y;
      lane_a_z      = theta_1;
    end
  end

  always_comb begin
    lane_b_vector = 1'b0;
    lane_b_x      = '0;
    lane_b_y      = '0;
    lane_b_z      = '0;
    if (at_cycle[0]) begin
      lane_b_x = UNIT;
      lane_b_z = delta_2;
    end else if (at_cycle[1]) begin
      lane_b_x = 20'(rho_re[1]);
      lane_b_y = 20'(rho_im[1]);
      lane_b_z = -theta_2;
    end else if (at_cycle[2]) begin
      lane_b_x = 20'(rho_re[2]);
      lane_b_y = 20'(rho_im[2]);
      lane_b_z = -twice_2;
    end else if (at_cycle[3]) begin
      lane_b_x = 20'(rho_re[3]);
      lane_b_y = 20'(rho_im[3]);
      lane_b_z = -(twice_2 + theta_2);
    end else if (at_cycle[22]) begin
      lane_b_vector = 1'b1;
      lane_b_x      = vector_2_x;
      lane_b_y      = vector_2_y;
      lane_b_z      = theta_2;
    end
  end

  ulrx_cordic #(.STAGES(12), .WIDTH(20), .PER_CYCLE(2)) u_lane_a (
    .clk       (clk),
    .advance   (1'b1),
    .vectoring (lane_a_vector),
    .x_in      (lane_a_x),
    .y_in      (lane_a_y),
    .z_in      (lane_a_z),
    .x_out     (lane_a_x_out),
    .y_out     (lane_a_y_out),
    .z_out     (lane_a_z_out)
  );

  ulrx_cordic #(.STAGES(12), .WIDTH(20), .PER_CYCLE(2)) u_lane_b (
    .clk       (clk),
    .advance   (1'b1),
    .vectoring (lane_b_vector),
    .x_in      (lane_b_x),
    .y_in      (lane_b_y),
    .z_in      (lane_b_z),
    .x_out     (lane_b_x_out),
    .y_out     (lane_b_y_out),
    .z_out     (lane_b_z_out)
  );

  // ---------------------------------------------------------------------------
  // Lane results
  // ---------------------------------------------------------------------------
  logic signed [19:0] phase_re [1:3];      // exp(j k delta), Q2.14
  logic signed [19:0] phase_im [1:3];
  logic signed [19:0] turn_1_re [1:3];     // rho_d rotated by -d theta_1
  logic signed [19:0] turn_1_im [1:3];
  logic signed [19:0] turn_2_re [1:3];
  logic signed [19:0] turn_2_im [1:3];
  logic signed [15:0] single_theta;

  always_ff @(posedge clk) begin
    if (at_cycle[6] && iteration == 3'd0) begin
      single_theta <= lane_a_z_out;
    end
    if (at_cycle[7]) begin
      phase_re[1] <= lane_a_x_out;
      phase_im[1] <= lane_a_y_out;
      phase_re[2] <= lane_b_x_out;
      phase_im[2] <= lane_b_y_out;
    end
    if (at_cycle[8]) begin
      phase_re[3]  <= lane_a_x_out;
      phase_im[3]  <= lane_a_y_out;
      turn_2_re[1] <= lane_b_x_out;
      turn_2_im[1] <= lane_b_y_out;
    end
    if (at_cycle[9]) begin
      turn_1_re[1] <= lane_a_x_out;
      turn_1_im[1] <= lane_a_y_out;
      turn_2_re[2] <= lane_b_x_out;
      turn_2_im[2] <= lane_b_y_out;
    end
    if (at_cycle[10]) begin
      turn_1_re[2] <= lane_a_x_out;
      turn_1_im[2] <= lane_a_y_out;
      turn_2_re[3] <= lane_b_x_out;
      turn_2_im[3] <= lane_b_y_out;
    end
    if (at_cycle[11]) begin
      turn_1_re[3] <= lane_a_x_out;
      turn_1_im[3] <= lane_a_y_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Gram terms of the offset difference
  // ---------------------------------------------------------------------------
  logic signed [17:0] sum_re;              // s3 = sum of exp(j d delta), d = 1 to 3
  logic signed [17:0] sum_im;
  logic signed [18:0] moment_re;           // t = sum of d exp(j d delta)
  logic signed [18:0] moment_im;
  logic [15:0]        det_fit;             // 9 - |s3|^2, Q5.11
  logic [15:0]        det_gram;            // 16 - |1 + s3|^2, Q5.11

  function automatic logic [15:0] to_q11(input logic signed [25:0] value);
    logic signed [25:0] scaled;
    scaled = value >>> 3;
    if (scaled < 0) begin
      to_q11 = '0;
    end else if (scaled > 26'sd65535) begin
      to_q11 = 16'hFFFF;
    end else begin
      to_q11 = 16'(scaled);
    end
  endfunction

  logic signed [25:0] det_fit_full;
  logic signed [25:0] det_gram_full;

  assign det_fit_full  = 26'sd98304 - 26'(phase_re[1]) * 4 - 26'(phase_re[2]) * 2;
  assign det_gram_full = 26'sd196608 - 26'(phase_re[1]) * 6 - 26'(phase_re[2]) * 4
                       - 26'(phase_re[3]) * 2;

  always_ff @(posedge clk) begin
    if (at_cycle[9]) begin
      sum_re    <= 18'(phase_re[1] + phase_re[2] + phase_re[3]);
      sum_im    <= 18'(phase_im[1] + phase_im[2] + phase_im[3]);
      moment_re <= 19'(22'(phase_re[1]) + 22'(phase_re[2]) * 2 + 22'(phase_re[3]) * 3);
      moment_im <= 19'(22'(phase_im[1]) + 22'(phase_im[2]) * 2 + 22'(phase_im[3]) * 3);
      det_fit   <= to_q11(det_fit_full);
      det_gram  <= to_q11(det_gram_full);
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal of the clamped determinant
  // ---------------------------------------------------------------------------
  logic [15:0]        recip_in;
  logic [16:0]        recip_out;
  logic signed [17:0] recip;

  assign recip_in = (det_fit > floor_hold) ? det_fit : floor_hold;
  assign recip    = {1'b0, recip_out};

  ulrx_reciprocal u_reciprocal (
    .clk        (clk),
    .value      (recip_in),
    .reciprocal (recip_out)
  );

  // ---------------------------------------------------------------------------
  // Curvature of the fit
  // ---------------------------------------------------------------------------
  logic signed [37:0] moment_square_re;
  logic signed [37:0] moment_square_im;
  logic signed [36:0] cross_re;
  logic signed [36:0] cross_im;
  logic signed [35:0] recip_square;
  logic signed [36:0] moment_recip_re;
  logic signed [36:0] moment_recip_im;
  logic signed [41:0] recip_curvature;
  logic signed [43:0] curvature_recip;

  logic signed [23:0] curvature_part;      // 108 + 3 |t|^2 - 12 Re(s3 conj t), Q.14
  logic signed [24:0] curvature;           // kappa, Q.14
  logic signed [17:0] recip_2;             // r^2, Q1.15
  logic signed [25:0] curvature_2;         // kappa r^2, Q.14
  logic signed [18:0] gain_re;             // g = r t, Q.14
  logic signed [18:0] gain_im;

  // Four multipliers serve the curvature terms at cycles 10, 12, 13 and 16.
  logic signed [24:0] pool_a [0:3];
  logic signed [18:0] pool_b [0:3];
  logic signed [43:0] pool   [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pool_a[k] = '0;
      pool_b[k] = '0;
    end
    if (at_cycle[10]) begin
      pool_a[0] = 25'(moment_re);
      pool_b[0] = moment_re;
      pool_a[1] = 25'(moment_im);
      pool_b[1] = moment_im;
      pool_a[2] = 25'(sum_re);
      pool_b[2] = moment_re;
      pool_a[3] = 25'(sum_im);
      pool_b[3] = moment_im;
    end else if (at_cycle[12]) begin
      pool_a[0] = 25'(recip);
      pool_b[0] = 19'(recip);
      pool_a[1] = 25'(moment_re);
      pool_b[1] = 19'(recip);
      pool_a[2] = 25'(moment_im);
      pool_b[2] = 19'(recip);
    end else if (at_cycle[13]) begin
      pool_a[0] = 25'(curvature_part);
      pool_b[0] = 19'(recip);
    end else if (at_cycle[16]) begin
      pool_a[0] = curvature;
      pool_b[0] = 19'(recip_2);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : curvature_pool
    ulrx_solver_mult #(25, 19) u_mult (.clk(clk), .a(pool_a[k]), .b(pool_b[k]), .product(pool[k]));
  end

  assign moment_square_re = 38'(pool[0]);
  assign moment_square_im = 38'(pool[1]);
  assign cross_re         = 37'(pool[2]);
  assign cross_im         = 37'(pool[3]);
  assign recip_square     = 36'(pool[0]);
  assign moment_recip_re  = 37'(pool[1]);
  assign moment_recip_im  = 37'(pool[2]);
  assign recip_curvature  = 42'(pool[0]);
  assign curvature_recip  = 44'(pool[0]);

  logic signed [38:0] moment_power;
  logic signed [37:0] cross_sum;
  logic signed [27:0] curvature_wide;
  logic signed [41:0] curvature_full;

  assign moment_power   = (39'(moment_square_re) + 39'(moment_square_im)) >>> 14;
  assign cross_sum      = (38'(cross_re) + 38'(cross_im)) >>> 14;
  assign curvature_wide = 28'sd1769472 + 28'(moment_power) * 3 - 28'(cross_sum) * 12;
  assign curvature_full = 42'sd229376 - (recip_curvature >>> 15);

  always_ff @(posedge clk) begin
    if (at_cycle[12]) begin
      curvature_part <= 24'(curvature_wide);
    end
    if (at_cycle[14]) begin
      recip_2 <= 18'(recip_square >>> 15);
      gain_re <= 19'(moment_recip_re >>> 15);
      gain_im <= 19'(moment_recip_im >>> 15);
    end
    if (at_cycle[15]) begin
      curvature <= (curvature_full < 0) ? '0 : 25'(curvature_full);
    end
    if (at_cycle[18]) begin
      curvature_2 <= 26'(curvature_recip >>> 15);
    end
  end

  // ---------------------------------------------------------------------------
  // Projections of the lags
  // ---------------------------------------------------------------------------
  logic signed [21:0] project_1_re;        // b_i = sum of rotated lags
  logic signed [21:0] project_1_im;
  logic signed [21:0] project_2_re;
  logic signed [21:0] project_2_im;
  logic signed [22:0] weighted_1_re;       // beta_i = sum of d times rotated lags
  logic signed [22:0] weighted_1_im;
  logic signed [22:0] weighted_2_re;
  logic signed [22:0] weighted_2_im;

  always_ff @(posedge clk) begin
    if (at_cycle[11]) begin
      project_2_re  <= 22'(turn_2_re[1]) + 22'(turn_2_re[2]) + 22'(turn_2_re[3]);
      project_2_im  <= 22'(turn_2_im[1]) + 22'(turn_2_im[2]) + 22'(turn_2_im[3]);
      weighted_2_re <= 23'(turn_2_re[1]) + 23'(turn_2_re[2]) * 2 + 23'(turn_2_re[3]) * 3;
      weighted_2_im <= 23'(turn_2_im[1]) + 23'(turn_2_im[2]) * 2 + 23'(turn_2_im[3]) * 3;
    end
    if (at_cycle[12]) begin
      project_1_re  <= 22'(turn_1_re[1]) + 22'(turn_1_re[2]) + 22'(turn_1_re[3]);
      project_1_im  <= 22'(turn_1_im[1]) + 22'(turn_1_im[2]) + 22'(turn_1_im[3]);
      weighted_1_re <= 23'(turn_1_re[1]) + 23'(turn_1_re[2]) * 2 + 23'(turn_1_re[3]) * 3;
      weighted_1_im <= 23'(turn_1_im[1]) + 23'(turn_1_im[2]) * 2 + 23'(turn_1_im[3]) * 3;
    end
  end

  // ---------------------------------------------------------------------------
  // LS amplitudes through the 2x2 inverse
  // ---------------------------------------------------------------------------
  logic signed [17:0] mix_a_re;
  logic signed [17:0] mix_a_im;
  logic signed [21:0] mix_b_re;
  logic signed [21:0] mix_b_im;

  always_comb begin
    if (at_cycle[13]) begin
      mix_a_re = sum_re;
      mix_a_im = -sum_im;
      mix_b_re = project_1_re;
      mix_b_im = project_1_im;
    end else begin
      mix_a_re = sum_re;
      mix_a_im = sum_im;
      mix_b_re = project_2_re;
      mix_b_im = project_2_im;
    end
  end

  // One complex multiplier serves cycles 12 and 13 (s3 b_2, conj(s3) b_1),
  // 15 and 16 (n_1 conj(g), n_2 g) and 19 (the two Newton slopes).
  logic signed [24:0] unit_a_re;
  logic signed [24:0] unit_a_im;
  logic signed [25:0] unit_b_re;
  logic signed [25:0] unit_b_im;
  logic signed [24:0] unit_c_re;
  logic signed [24:0] unit_c_im;
  logic signed [25:0] unit_d_re;
  logic signed [25:0] unit_d_im;
  logic signed [50:0] unit_rr;
  logic signed [50:0] unit_ii;
  logic signed [50:0] unit_ri;
  logic signed [50:0] unit_ir;

  ulrx_solver_mult #(25, 26) u_unit_rr (.clk(clk), .a(unit_a_re), .b(unit_b_re), .product(unit_rr));
  ulrx_solver_mult #(25, 26) u_unit_ii (.clk(clk), .a(unit_a_im), .b(unit_b_im), .product(unit_ii));
  ulrx_solver_mult #(25, 26) u_unit_ri (.clk(clk), .a(unit_c_re), .b(unit_d_im), .product(unit_ri));
  ulrx_solver_mult #(25, 26) u_unit_ir (.clk(clk), .a(unit_c_im), .b(unit_d_re), .product(unit_ir));

  logic signed [39:0] mix_rr;
  logic signed [39:0] mix_ii;
  logic signed [39:0] mix_ri;
  logic signed [39:0] mix_ir;

  assign mix_rr = 40'(unit_rr);
  assign mix_ii = 40'(unit_ii);
  assign mix_ri = 40'(unit_ri);
  assign mix_ir = 40'(unit_ir);

  logic signed [40:0] mix_re;
  logic signed [40:0] mix_im;
  logic signed [21:0] own_re;
  logic signed [21:0] own_im;
  logic signed [27:0] numerator_re;
  logic signed [27:0] numerator_im;

  assign mix_re       = (41'(mix_rr) - 41'(mix_ii)) >>> 14;
  assign mix_im       = (41'(mix_ri) + 41'(mix_ir)) >>> 14;
  assign own_re       = at_cycle[14] ? project_1_re : project_2_re;
  assign own_im       = at_cycle[14] ? project_1_im : project_2_im;
  assign numerator_re = 28'(own_re) * 3 - 28'(mix_re);
  assign numerator_im = 28'(own_im) * 3 - 28'(mix_im);

  logic signed [24:0] adjugate_1_re;       // n_i = row i of adj(G) b
  logic signed [24:0] adjugate_1_im;
  logic signed [24:0] adjugate_2_re;
  logic signed [24:0] adjugate_2_im;

  always_ff @(posedge clk) begin
    if (at_cycle[14]) begin
      adjugate_1_re <= 25'(numerator_re);
      adjugate_1_im <= 25'(numerator_im);
    end
    if (at_cycle[15]) begin
      adjugate_2_re <= 25'(numerator_re);
      adjugate_2_im <= 25'(numerator_im);
    end
  end

  // Cycle 15 serves component 1 and cycle 16 component 2.
  logic signed [24:0] adjugate_re;
  logic signed [24:0] adjugate_im;
  logic signed [18:0] gain_sel_re;
  logic signed [18:0] gain_sel_im;

  always_comb begin
    if (at_cycle[16]) begin
      adjugate_re = adjugate_2_re;
      adjugate_im = adjugate_2_im;
      gain_sel_re = gain_re;
      gain_sel_im = gain_im;
    end else begin
      adjugate_re = adjugate_1_re;
      adjugate_im = adjugate_1_im;
      gain_sel_re = gain_re;
      gain_sel_im = -gain_im;
    end
  end

  logic signed [42:0] amplitude_re_full;
  logic signed [42:0] amplitude_im_full;
  logic signed [49:0] power_re_full;
  logic signed [49:0] power_im_full;
  logic signed [43:0] leak_rr;
  logic signed [43:0] leak_ii;
  logic signed [43:0] leak_ri;
  logic signed [43:0] leak_ir;

  ulrx_solver_mult #(25, 25) u_power_re (.clk(clk), .a(adjugate_re), .b(adjugate_re), .product(power_re_full));
  ulrx_solver_mult #(25, 25) u_power_im (.clk(clk), .a(adjugate_im), .b(adjugate_im), .product(power_im_full));

  assign leak_rr = 44'(unit_rr);
  assign leak_ii = 44'(unit_ii);
  assign leak_ri = 44'(unit_ri);
  assign leak_ir = 44'(unit_ir);

  logic signed [24:0] amplitude_1_re;      // c_i = n_i r
  logic signed [24:0] amplitude_1_im;
  logic signed [24:0] amplitude_2_re;
  logic signed [24:0] amplitude_2_im;
  logic signed [34:0] power_1;             // |n_i|^2 / 2^16
  logic signed [34:0] power_2;
  logic signed [25:0] residue_1_re;        // v_i = beta_i - n_j g
  logic signed [25:0] residue_1_im;
  logic signed [25:0] residue_2_re;
  logic signed [25:0] residue_2_im;

  logic signed [44:0] leak_re;
  logic signed [44:0] leak_im;
  logic signed [50:0] power_sum;

  assign leak_re   = (45'(leak_rr) - 45'(leak_ii)) >>> 14;
  assign leak_im   = (45'(leak_ri) + 45'(leak_ir)) >>> 14;
  assign power_sum = (51'(power_re_full) + 51'(power_im_full)) >>> 16;

  always_ff @(posedge clk) begin
    if (at_cycle[17]) begin
      amplitude_1_re <= 25'(amplitude_re_full >>> 15);
      amplitude_1_im <= 25'(amplitude_im_full >>> 15);
      power_1        <= 35'(power_sum);
      residue_2_re   <= 26'(45'(weighted_2_re) - leak_re);
      residue_2_im   <= 26'(45'(weighted_2_im) - leak_im);
    end
    if (at_cycle[18]) begin
      amplitude_2_re <= 25'(amplitude_re_full >>> 15);
      amplitude_2_im <= 25'(amplitude_im_full >>> 15);
      power_2        <= 35'(power_sum);
      residue_1_re   <= 26'(45'(weighted_1_re) - leak_re);
      residue_1_im   <= 26'(45'(weighted_1_im) - leak_im);
    end
  end

  // ---------------------------------------------------------------------------
  // Fit power and best offsets
  // ---------------------------------------------------------------------------
  logic signed [24:0] fit_a_re;
  logic signed [24:0] fit_a_im;
  logic signed [21:0] fit_b_re;
  logic signed [21:0] fit_b_im;
  logic signed [46:0] fit_re;
  logic signed [46:0] fit_im;

  always_comb begin
    if (at_cycle[19]) begin
      fit_a_re = amplitude_2_re;
      fit_a_im = amplitude_2_im;
      fit_b_re = project_2_re;
      fit_b_im = project_2_im;
    end else begin
      fit_a_re = amplitude_1_re;
      fit_a_im = amplitude_1_im;
      fit_b_re = project_1_re;
      fit_b_im = project_1_im;
    end
  end

  // Cycles 15 and 16 form c_i = n_i r, cycles 18 and 19 the fit power.
  logic signed [24:0] pair_a_re;
  logic signed [24:0] pair_a_im;
  logic signed [21:0] pair_b_re;
  logic signed [21:0] pair_b_im;
  logic signed [46:0] pair_re;
  logic signed [46:0] pair_im;

  always_comb begin
    if (at_cycle[15] || at_cycle[16]) begin
      pair_a_re = adjugate_re;
      pair_a_im = adjugate_im;
      pair_b_re = 22'(recip);
      pair_b_im = 22'(recip);
    end else begin
      pair_a_re = fit_a_re;
      pair_a_im = fit_a_im;
      pair_b_re = fit_b_re;
      pair_b_im = fit_b_im;
    end
  end

  ulrx_solver_mult #(25, 22) u_pair_re (.clk(clk), .a(pair_a_re), .b(pair_b_re), .product(pair_re));
  ulrx_solver_mult #(25, 22) u_pair_im (.clk(clk), .a(pair_a_im), .b(pair_b_im), .product(pair_im));

  assign fit_re            = pair_re;
  assign fit_im            = pair_im;
  assign amplitude_re_full = 43'(pair_re);
  assign amplitude_im_full = 43'(pair_im);

  logic signed [49:0] fit_1;
  logic signed [49:0] fit_total;
  logic signed [49:0] best_fit;
  logic signed [15:0] best_theta_1;
  logic signed [15:0] best_theta_2;
  logic [15:0]        best_det;

  assign fit_total = fit_1 + 50'(fit_re) + 50'(fit_im);

  always_ff @(posedge clk) begin
    if (at_cycle[20]) begin
      fit_1 <= 50'(fit_re) + 50'(fit_im);
    end
    if (at_cycle[21] && (iteration == 3'd0 || fit_total > best_fit)) begin
      best_fit     <= fit_total;
      best_theta_1 <= theta_1;
      best_theta_2 <= theta_2;
      best_det     <= det_gram;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared complex multiplier inputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (at_cycle[19]) begin
      unit_a_re = amplitude_1_re;
      unit_b_re = residue_1_im;
      unit_a_im = amplitude_1_im;
      unit_b_im = residue_1_re;
      unit_c_re = amplitude_2_re;
      unit_d_im = residue_2_im;
      unit_c_im = amplitude_2_im;
      unit_d_re = residue_2_re;
    end else if (at_cycle[15] || at_cycle[16]) begin
      unit_a_re = adjugate_re;
      unit_b_re = 26'(gain_sel_re);
      unit_a_im = adjugate_im;
      unit_b_im = 26'(gain_sel_im);
      unit_c_re = adjugate_re;
      unit_d_im = 26'(gain_sel_im);
      unit_c_im = adjugate_im;
      unit_d_re = 26'(gain_sel_re);
    end else begin
      unit_a_re = 25'(mix_a_re);
      unit_b_re = 26'(mix_b_re);
      unit_a_im = 25'(mix_a_im);
      unit_b_im = 26'(mix_b_im);
      unit_c_re = 25'(mix_a_re);
      unit_d_im = 26'(mix_b_im);
      unit_c_im = 25'(mix_a_im);
      unit_d_re = 26'(mix_b_re);
    end
  end

  // ---------------------------------------------------------------------------
  // Newton step of each offset
  // ---------------------------------------------------------------------------
  logic signed [50:0] slope_1_a;
  logic signed [50:0] slope_1_b;
  logic signed [50:0] slope_2_a;
  logic signed [50:0] slope_2_b;
  logic signed [60:0] bend_1;
  logic signed [60:0] bend_2;

  assign slope_1_a = unit_rr;
  assign slope_1_b = unit_ii;
  assign slope_2_a = unit_ri;
  assign slope_2_b = unit_ir;


  // Component 1 takes kappa r^2 straight from the pool at cycle 18, a cycle
  // before its register, so one multiplier serves both components.
  logic signed [25:0] bend_a;
  logic signed [34:0] bend_b;
  logic signed [60:0] bend;

  assign bend_a = at_cycle[18] ? 26'(curvature_recip >>> 15) : curvature_2;
  assign bend_b = at_cycle[18] ? power_1 : power_2;

  ulrx_solver_mult #(26, 35) u_bend (.clk(clk), .a(bend_a), .b(bend_b), .product(bend));

  always_ff @(posedge clk) begin
    if (at_cycle[20]) begin
      bend_1 <= bend;
    end
  end

  assign bend_2 = bend;

  logic signed [35:0] slope_1;
  logic signed [35:0] slope_2;
  logic signed [46:0] bend_1_scaled;
  logic signed [46:0] bend_2_scaled;

  assign slope_1       = 36'((52'(slope_1_a) - 52'(slope_1_b)) >>> 16);
  assign slope_2       = 36'((52'(slope_2_a) - 52'(slope_2_b)) >>> 16);
  assign bend_1_scaled = 47'(bend_1 >>> 14);
  assign bend_2_scaled = 47'(bend_2 >>> 14);

  function automatic logic [5:0] magnitude_length(input logic signed [46:0] value);
    logic [46:0] magnitude;
    magnitude = value[46] ? 47'(-value) : 47'(value);
    magnitude_length = '0;
    for (int i = 0; i < 47; i++) begin
      if (magnitude[i]) begin
        magnitude_length = 6'(i + 1);
      end
    end
  endfunction

  logic [5:0] top_1;
  logic [5:0] top_2;
  logic [5:0] scale_1;
  logic [5:0] scale_2;

  always_comb begin
    top_1   = magnitude_length(47'(slope_1));
    top_2   = magnitude_length(47'(slope_2));
    if (magnitude_length(bend_1_scaled) > top_1) begin
      top_1 = magnitude_length(bend_1_scaled);
    end
    if (magnitude_length(bend_2_scaled) > top_2) begin
      top_2 = magnitude_length(bend_2_scaled);
    end
    scale_1 = (top_1 > 6'd17) ? top_1 - 6'd17 : 6'd0;
    scale_2 = (top_2 > 6'd17) ? top_2 - 6'd17 : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (at_cycle[21]) begin
      vector_1_x <= 20'(bend_1_scaled >>> scale_1);
      vector_1_y <= 20'(47'(slope_1) >>> scale_1);
      vector_2_x <= 20'(bend_2_scaled >>> scale_2);
      vector_2_y <= 20'(47'(slope_2) >>> scale_2);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      theta_1 <= START_THETA;
      theta_2 <= -START_THETA;
    end else if (at_cycle[LAST_CYCLE]) begin
      theta_1 <= lane_a_z_out;
      theta_2 <= lane_b_z_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Result and fallback
  // ---------------------------------------------------------------------------
  logic               fallback_next;
  logic signed [15:0] result_theta_1;
  logic signed [15:0] result_theta_2;
  logic signed [31:0] omega_1_full;
  logic signed [31:0] omega_2_full;

  assign fallback_next = best_det < floor_hold;

  always_ff @(posedge clk) begin
    if (phase == FINISH && finish_count == 2'd0) begin
      result_theta_1 <= fallback_next ? single_theta : best_theta_1;
      result_theta_2 <= fallback_next ? 16'sd0 : best_theta_2;
    end
  end

  ulrx_solver_mult #(16, 16) u_omega_1 (.clk(clk), .a(result_theta_1), .b(THIRD), .product(omega_1_full));
  ulrx_solver_mult #(16, 16) u_omega_2 (.clk(clk), .a(result_theta_2), .b(THIRD), .product(omega_2_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      omega_1  <= '0;
      omega_2  <= '0;
      fallback <= 1'b0;
    end else if (phase == FINISH && finish_count == 2'd3) begin
      omega_1  <= 16'((omega_1_full + 32'sd32768) >>> 16);
      omega_2  <= 16'((omega_2_full + 32'sd32768) >>> 16);
      fallback <= fallback_next;
    end
  end

endmodule
