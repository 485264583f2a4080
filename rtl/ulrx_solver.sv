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
  output logic [15:0]         loop_cycles,
  input  logic                shared_enable,
  input  logic signed [17:0]  shared_a,
  input  logic signed [17:0]  shared_b,
  output logic signed [36:0]  shared_product
);

  localparam logic signed [15:0] START_THETA = 16'sd10533;     // 3 x START_OFFSET (3511)
  localparam logic signed [17:0] UNIT        = 18'sd9949;      // 2^14 over the CORDIC gain
  localparam logic signed [17:0] THIRD       = 18'sd21845;
  localparam logic [15:0]        FLOOR_MIN   = 16'h1000;       // 2.0, keeps every weight below 4
  localparam logic [15:0]        DET_MAX     = 16'h7FFF;       // just below 16.0
  localparam int                 LAST_CYCLE  = 31;
  localparam int                 LAST_LAG    = 8;

  typedef enum logic [1:0] {IDLE, PREPARE, ITERATE, FINISH} phase_t;

  phase_t      phase;
  logic [3:0]  prepare_count;
  logic [1:0]  finish_count;
  logic [2:0]  iteration;
  logic [8:0]  loop_count;
  logic [15:0] floor_hold;

  logic signed [15:0] result_theta_1;
  logic signed [15:0] result_theta_2;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // The iteration cycle is a registered one-hot ring, and every multiplexer
  // select below is a register loaded from the ring one cycle ahead, so no
  // counter decode sits in front of the shared units.
  logic [31:0] at_cycle;
  logic [31:0] ring_next;
  logic        iteration_begin;
  logic        last_iteration;

  assign last_iteration  = iteration == 3'(ITERATIONS - 1);
  assign iteration_begin = (phase == PREPARE && prepare_count == 4'(LAST_LAG))
                        || (at_cycle[LAST_CYCLE] && !last_iteration);
  assign ring_next       = {at_cycle[30:0], iteration_begin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_cycle <= '0;
    end else begin
      at_cycle <= ring_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      prepare_count <= '0;
      finish_count  <= '0;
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
          prepare_count <= prepare_count + 4'd1;
          if (prepare_count == 4'(LAST_LAG)) begin
            phase      <= ITERATE;
            iteration  <= '0;
            loop_count <= '0;
          end
        end
        ITERATE: begin
          loop_count <= loop_count + 9'd1;
          if (at_cycle[LAST_CYCLE]) begin
            iteration <= iteration + 3'd1;
            if (last_iteration) begin
              phase        <= FINISH;
              finish_count <= '0;
            end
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
  // Lags, one component a cycle
  // ---------------------------------------------------------------------------
  // Cycle j of the preparation adds the words of lag component j (0 is rho_0,
  // then re and im of rho_1 to rho_3), cycle j + 1 applies its weight and
  // cycle j + 2 shifts it by the amount that rho_0 sets.
  function automatic logic signed [49:0] word(input int i);
    word = 50'(signed'(corr_sum[i]));
  endfunction

  function automatic logic [5:0] length_54(input logic signed [53:0] value);
    logic [53:0] magnitude;
    magnitude = value[53] ? ~value : value;
    length_54 = '0;
    for (int i = 0; i < 54; i++) begin
      if (magnitude[i]) begin
        length_54 = 6'(i + 1);
      end
    end
  endfunction

  logic signed [49:0] lag_sum;
  logic signed [53:0] lag_scaled;
  logic [2:0]         lag_kind;
  logic [5:0]         lag_shift;
  logic signed [17:0] rho_re [1:3];
  logic signed [17:0] rho_im [1:3];
  logic [5:0]         lag_length;
  logic signed [49:0] lag_word [0:3];
  logic [1:0]         lag_low;
  logic [1:0]         lag_high;

  logic signed [17:0] lag_normalized;

  assign lag_length     = length_54(lag_scaled);
  assign lag_normalized = 18'(lag_scaled >>> lag_shift);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lag_word[k] = '0;
    end
    case (prepare_count)
      4'd0: begin
        lag_word[0] = word(0);
        lag_word[1] = word(1);
        lag_word[2] = word(2);
        lag_word[3] = word(3);
      end
      4'd1: begin
        lag_word[0] = word(4);
        lag_word[1] = word(10);
        lag_word[2] = word(14);
      end
      4'd2: begin
        lag_word[0] = word(5);
        lag_word[1] = word(11);
        lag_word[2] = word(15);
      end
      4'd3: begin
        lag_word[0] = word(6);
        lag_word[1] = word(12);
      end
      4'd4: begin
        lag_word[0] = word(7);
        lag_word[1] = word(13);
      end
      4'd5:    lag_word[0] = word(8);
      default: lag_word[0] = word(9);
    endcase
  end

  // weights 3, 4, 6 and 12 as two shifted copies
  always_comb begin
    case (lag_kind)
      3'd0: begin
        lag_low  = 2'd0;
        lag_high = 2'd1;
      end
      3'd1, 3'd2: begin
        lag_low  = 2'd1;
        lag_high = 2'd1;
      end
      3'd3, 3'd4: begin
        lag_low  = 2'd1;
        lag_high = 2'd2;
      end
      default: begin
        lag_low  = 2'd2;
        lag_high = 2'd3;
      end
    endcase
  end

  // The sum and its weighting run freely, since each feeds only the next
  // cycle of the preparation.
  always_ff @(posedge clk) begin
    lag_sum    <= lag_word[0] + lag_word[1] + lag_word[2] + lag_word[3];
    lag_kind   <= 3'(prepare_count);
    lag_scaled <= (54'(lag_sum) <<< lag_low) + (54'(lag_sum) <<< lag_high);
  end

  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      case (prepare_count)
        4'd2:    lag_shift <= (lag_length > 6'd15) ? lag_length - 6'd15 : 6'd0;
        4'd3:    rho_re[1] <= lag_normalized;
        4'd4:    rho_im[1] <= lag_normalized;
        4'd5:    rho_re[2] <= lag_normalized;
        4'd6:    rho_im[2] <= lag_normalized;
        4'd7:    rho_re[3] <= lag_normalized;
        4'd8:    rho_im[3] <= lag_normalized;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets and CORDIC angles
  // ---------------------------------------------------------------------------
  // One angle register walks through Delta, 2 Delta, 3 Delta, then -3 theta_1
  // to -theta_1 and -3 theta_2 to -theta_2, adding its step every cycle. The
  // lags go in the order 3, 2, 1 so that the sum of d times the rotated lags
  // is the sum of the running sums. The CORDIC registers its input, so it is
  // given the angle's next value a cycle ahead of its use.
  logic signed [15:0] theta_1;
  logic signed [15:0] theta_2;
  logic signed [15:0] angle;
  logic signed [15:0] angle_step;
  logic signed [15:0] angle_next;
  logic signed [15:0] difference_next;

  logic               cordic_vector;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic signed [15:0] cordic_z;
  logic signed [17:0] cordic_x_out;
  logic signed [17:0] cordic_y_out;
  logic signed [15:0] cordic_z_out;

  assign difference_next = cordic_z_out - theta_1;

  always_comb begin
    if (phase == PREPARE) begin
      angle_next = -(START_THETA <<< 1);
    end else if (at_cycle[2]) begin
      angle_next = -(theta_1 + (theta_1 <<< 1));
    end else if (at_cycle[5]) begin
      angle_next = -(theta_2 + (theta_2 <<< 1));
    end else if (at_cycle[31]) begin
      angle_next = difference_next;
    end else begin
      angle_next = angle + angle_step;
    end
  end

  always_ff @(posedge clk) begin
    angle <= angle_next;
    if (phase == PREPARE) begin
      theta_1    <= START_THETA;
      theta_2    <= -START_THETA;
      angle_step <= -(START_THETA <<< 1);
    end else if (at_cycle[2]) begin
      angle_step <= theta_1;
    end else if (at_cycle[5]) begin
      angle_step <= theta_2;
    end else if (at_cycle[30]) begin
      theta_1 <= cordic_z_out;
    end else if (at_cycle[31]) begin
      theta_2    <= cordic_z_out;
      angle_step <= difference_next;
    end
  end

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------
  // Input selects, each active in the cycle before the old issue cycle
  logic pick_unit;                         // Delta rotations, cycles 31, 0, 1
  logic pick_lag_3;                        // rho_3, cycles 2 and 5
  logic pick_lag_2;                        // rho_2, cycles 3 and 6
  logic pick_lag_1;                        // rho_1, cycles 4 and 7
  logic pick_single;                       // angle of rho_1, cycle 9
  logic pick_vector;                       // Newton steps, cycles 23 and 24

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_unit   <= 1'b0;
      pick_lag_1  <= 1'b0;
      pick_lag_2  <= 1'b0;
      pick_lag_3  <= 1'b0;
      pick_single <= 1'b0;
      pick_vector <= 1'b0;
    end else begin
      pick_unit   <= (phase == PREPARE && prepare_count == 4'(LAST_LAG - 1))
                  || ring_next[0] || ring_next[1] || ring_next[31];
      pick_lag_3  <= ring_next[2] || ring_next[5];
      pick_lag_2  <= ring_next[3] || ring_next[6];
      pick_lag_1  <= ring_next[4] || ring_next[7];
      pick_single <= ring_next[9];
      pick_vector <= ring_next[23] || ring_next[24];
    end
  end

  logic signed [17:0] vector_x;
  logic signed [17:0] vector_y;

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    pick18 = select ? value : '0;
  endfunction

  assign cordic_vector = pick_single || pick_vector;
  assign cordic_x      = pick18(pick_unit, UNIT)
                       | pick18(pick_lag_1 || pick_single, rho_re[1])
                       | pick18(pick_lag_2, rho_re[2])
                       | pick18(pick_lag_3, rho_re[3])
                       | pick18(pick_vector, vector_x);
  assign cordic_y      = pick18(pick_lag_1 || pick_single, rho_im[1])
                       | pick18(pick_lag_2, rho_im[2])
                       | pick18(pick_lag_3, rho_im[3])
                       | pick18(pick_vector, vector_y);

  always_comb begin
    if (pick_single) begin
      cordic_z = '0;
    end else if (at_cycle[23]) begin
      cordic_z = theta_1;
    end else if (at_cycle[24]) begin
      cordic_z = theta_2;
    end else begin
      cordic_z = angle_next;
    end
  end

  ulrx_cordic #(.STAGES(12), .WIDTH(18), .PER_CYCLE(2)) u_cordic (
    .clk       (clk),
    .vectoring (cordic_vector),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .z_in      (cordic_z),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .z_out     (cordic_z_out)
  );

  logic signed [15:0] single_theta;

  always_ff @(posedge clk) begin
    if (at_cycle[16] && iteration == 3'd0) begin
      single_theta <= cordic_z_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Terms of the offset difference
  // ---------------------------------------------------------------------------
  logic signed [17:0] sum_re;              // s3 = sum of exp(j d Delta), Q2.14
  logic signed [17:0] sum_im;
  logic signed [17:0] moment_re;           // t = sum of d exp(j d Delta)
  logic signed [17:0] moment_im;
  logic [15:0]        det_fit;             // 9 - |s3|^2, Q5.11
  logic [15:0]        det_gram;            // 16 - |1 + s3|^2, Q5.11
  logic signed [19:0] curvature_part;      // 78 - 48 cos Delta - 30 cos 2 Delta, Q9
  logic [15:0]        det;                 // clamped fit determinant D, Q5.11
  logic signed [17:0] bend;                // 14 D - curvature_part, Q9

  function automatic logic [15:0] to_q11(input logic signed [22:0] value);
    logic signed [22:0] scaled;
    scaled = value >>> 3;
    if (scaled < 0) begin
      to_q11 = '0;
    end else if (scaled > 23'sd65535) begin
      to_q11 = 16'hFFFF;
    end else begin
      to_q11 = 16'(scaled);
    end
  endfunction

  // The sums run over the CORDIC outputs of cycles 6 to 8. At cycle 7 the sum
  // holds exp(j Delta); at cycle 8 the terms 6 cos Delta + 4 cos 2 Delta are
  // 8 Re(s) - 2 Re(t) of the two terms summed so far.
  logic signed [22:0] det_fit_full;
  logic signed [22:0] det_gram_full;
  logic signed [25:0] curvature_full;
  logic [15:0]        det_floored;
  logic signed [19:0] bend_full;

  assign det_fit_full   = 23'sd98304 - (23'(sum_re) <<< 2) - (23'(cordic_x_out) <<< 1);
  assign det_gram_full  = 23'sd196608 - (23'(sum_re) <<< 3) + (23'(moment_re) <<< 1)
                        - (23'(cordic_x_out) <<< 1);
  assign curvature_full = 26'sd1277952 - 26'(sum_re) * 48 - 26'(cordic_x_out) * 30;
  assign det_floored    = (det_fit > floor_hold) ? det_fit : floor_hold;
  assign bend_full      = 20'((21'(det) * 14) >>> 2) - curvature_part;

  always_ff @(posedge clk) begin
    if (at_cycle[6]) begin
      sum_re    <= cordic_x_out;
      sum_im    <= cordic_y_out;
      moment_re <= cordic_x_out;
      moment_im <= cordic_y_out;
    end
    if (at_cycle[7]) begin
      sum_re         <= sum_re + cordic_x_out;
      sum_im         <= sum_im + cordic_y_out;
      moment_re      <= moment_re + (cordic_x_out <<< 1);
      moment_im      <= moment_im + (cordic_y_out <<< 1);
      det_fit        <= to_q11(det_fit_full);
      curvature_part <= 20'(curvature_full >>> 5);
    end
    if (at_cycle[8]) begin
      sum_re    <= sum_re + cordic_x_out;
      sum_im    <= sum_im + cordic_y_out;
      moment_re <= moment_re + cordic_x_out + (cordic_x_out <<< 1);
      moment_im <= moment_im + cordic_y_out + (cordic_y_out <<< 1);
      det_gram  <= to_q11(det_gram_full);
      det       <= (det_floored > DET_MAX) ? DET_MAX : det_floored;
    end
    if (at_cycle[9]) begin
      bend <= (bend_full < 0) ? '0 : 18'(bend_full);
    end
  end

  // ---------------------------------------------------------------------------
  // Projections of the rotated lags
  // ---------------------------------------------------------------------------
  logic signed [19:0] project_re;          // running sum of rotated lags
  logic signed [19:0] project_im;
  logic signed [20:0] weighted_re;         // running sum of d times rotated lags
  logic signed [20:0] weighted_im;
  logic signed [17:0] project_1_re;        // b_1, half the sum
  logic signed [17:0] project_1_im;
  logic signed [17:0] weighted_1_re;       // beta_1, a quarter of the sum
  logic signed [17:0] weighted_1_im;
  logic signed [17:0] project_2_re;
  logic signed [17:0] project_2_im;
  logic signed [17:0] weighted_2_re;
  logic signed [17:0] weighted_2_im;

  always_ff @(posedge clk) begin
    if (at_cycle[9] || at_cycle[12]) begin
      project_re <= 20'(cordic_x_out);
      project_im <= 20'(cordic_y_out);
    end else if (at_cycle[10] || at_cycle[11] || at_cycle[13] || at_cycle[14]) begin
      project_re <= project_re + 20'(cordic_x_out);
      project_im <= project_im + 20'(cordic_y_out);
    end
    if (at_cycle[10] || at_cycle[13]) begin
      weighted_re <= 21'(project_re);
      weighted_im <= 21'(project_im);
    end else if (at_cycle[11] || at_cycle[12] || at_cycle[14] || at_cycle[15]) begin
      weighted_re <= weighted_re + 21'(project_re);
      weighted_im <= weighted_im + 21'(project_im);
    end
    if (at_cycle[12]) begin
      project_1_re <= 18'(project_re >>> 1);
      project_1_im <= 18'(project_im >>> 1);
    end
    if (at_cycle[13]) begin
      weighted_1_re <= 18'(weighted_re >>> 2);
      weighted_1_im <= 18'(weighted_im >>> 2);
    end
  end

  assign project_2_re  = 18'(project_re >>> 1);
  assign project_2_im  = 18'(project_im >>> 1);
  assign weighted_2_re = 18'(weighted_re >>> 2);
  assign weighted_2_im = 18'(weighted_im >>> 2);

  // ---------------------------------------------------------------------------
  // Dot-product unit
  // ---------------------------------------------------------------------------
  logic signed [17:0] dot_a [0:3];
  logic signed [17:0] dot_b [0:3];
  logic               subtract_a;
  logic               subtract_b;
  logic signed [36:0] sum_a;
  logic signed [36:0] sum_b;

  // The coefficient generator uses product 0 while the solver is idle, since
  // a solve and a coefficient transfer never overlap in the hub.
  ulrx_solver_mult u_dot (
    .clk        (clk),
    .enable     (busy || shared_enable),
    .a_0        (dot_a[0]),
    .b_0        (dot_b[0]),
    .a_1        (dot_a[1]),
    .b_1        (dot_b[1]),
    .subtract_a (subtract_a),
    .a_2        (dot_a[2]),
    .b_2        (dot_b[2]),
    .a_3        (dot_a[3]),
    .b_3        (dot_b[3]),
    .subtract_b (subtract_b),
    .sum_a      (sum_a),
    .sum_b      (sum_b)
  );

  assign shared_product = sum_a;

  // ---------------------------------------------------------------------------
  // Adjugate rows n_1 = 3 b_1 - s3 b_2 and n_2 = 3 b_2 - conj(s3) b_1
  // ---------------------------------------------------------------------------
  logic signed [23:0] cross_1_re;          // sum of s3 times rotated lags of theta_2
  logic signed [23:0] cross_1_im;
  logic signed [23:0] cross_2_re;          // sum of conj(s3) times rotated lags of theta_1
  logic signed [23:0] cross_2_im;
  logic signed [17:0] adjugate_1_re;
  logic signed [17:0] adjugate_1_im;
  logic signed [17:0] adjugate_2_re;
  logic signed [17:0] adjugate_2_im;
  logic signed [23:0] product_re;
  logic signed [23:0] product_im;

  assign product_re = 24'(sum_a >>> 15);
  assign product_im = 24'(sum_b >>> 15);

  always_ff @(posedge clk) begin
    if (at_cycle[11]) begin
      cross_2_re <= product_re;
      cross_2_im <= product_im;
    end else if (at_cycle[12] || at_cycle[13]) begin
      cross_2_re <= cross_2_re + product_re;
      cross_2_im <= cross_2_im + product_im;
    end
    if (at_cycle[14]) begin
      cross_1_re <= product_re;
      cross_1_im <= product_im;
    end else if (at_cycle[15] || at_cycle[16]) begin
      cross_1_re <= cross_1_re + product_re;
      cross_1_im <= cross_1_im + product_im;
    end
  end

  // 3 b - products as one carry-save step and one carry-propagate add
  function automatic logic signed [17:0] adjugate(input logic signed [17:0] project,
                                                  input logic signed [23:0] products);
    logic signed [24:0] single;
    logic signed [24:0] double;
    logic signed [24:0] negated;
    logic signed [24:0] partial;
    logic signed [24:0] carries;
    logic signed [24:0] difference;
    single     = 25'(project);
    double     = 25'(project) <<< 1;
    negated    = ~25'(products);
    partial    = single ^ double ^ negated;
    carries    = ((single & double) | (single & negated) | (double & negated)) <<< 1;
    difference = (partial + carries + 25'sd1) >>> 2;
    if (difference > 25'sd131071) begin
      adjugate = 18'sd131071;
    end else if (difference < -25'sd131072) begin
      adjugate = -18'sd131072;
    end else begin
      adjugate = 18'(difference);
    end
  endfunction

  // Cycle 15 forms n_2 and cycle 17 n_1 through the same adders.
  logic signed [17:0] adjugate_re;
  logic signed [17:0] adjugate_im;

  assign adjugate_re = adjugate(at_cycle[15] ? project_2_re : project_1_re,
                                at_cycle[15] ? cross_2_re : cross_1_re);
  assign adjugate_im = adjugate(at_cycle[15] ? project_2_im : project_1_im,
                                at_cycle[15] ? cross_2_im : cross_1_im);

  always_ff @(posedge clk) begin
    if (at_cycle[15]) begin
      adjugate_2_re <= adjugate_re;
      adjugate_2_im <= adjugate_im;
    end
    if (at_cycle[17]) begin
      adjugate_1_re <= adjugate_re;
      adjugate_1_im <= adjugate_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Slope and curvature terms
  // ---------------------------------------------------------------------------
  logic signed [17:0] det_square;          // D^2, Q7
  logic signed [17:0] along_2;             // Im(conj(n_2) beta_2)
  logic signed [17:0] mixed;               // Im(conj(n_1) n_2 t)
  logic signed [17:0] power_1;             // |n_i|^2
  logic signed [17:0] power_2;
  logic signed [34:0] fit;
  logic signed [17:0] fit_high;
  logic signed [17:0] fit_low;
  logic signed [17:0] best_high;
  logic signed [17:0] best_low;
  logic signed [34:0] best_fit;
  logic [15:0]        best_det;

  logic signed [17:0] spread_re;           // w = n_2 t, straight from the unit
  logic signed [17:0] spread_im;
  logic signed [17:0] along_1;

  assign spread_re = 18'(sum_a >>> 16);
  assign spread_im = 18'(sum_b >>> 16);
  assign along_1   = 18'(sum_a >>> 15);
  assign fit_high  = 18'(fit >>> 17);
  assign fit_low   = {1'b0, fit[16:0]};
  assign best_high = 18'(best_fit >>> 17);
  assign best_low  = {1'b0, best_fit[16:0]};

  // Operand selects, registered from the ring one cycle ahead
  logic pick_cross;                        // s3 or conj(s3) times rotated lags, 9 to 14
  logic pick_square;                       // D^2, 15
  logic pick_spread;                       // n_2 t, 16
  logic pick_along_2;                      // n_2 beta_2 and abs(n_2)^2, 17
  logic pick_mixed;                        // n_1 w and abs(n_1)^2, 18
  logic pick_along_1;                      // n_1 beta_1, 19
  logic pick_fit;                          // fit power terms, 20
  logic pick_slope;                        // slope and curvature, 21 and 22
  logic pick_slope_1;                      // 21
  logic pick_compare;                      // fit comparison, 23
  logic pick_third;                        // theta / 3, second finish cycle
  logic pick_shared;                       // coefficient generator, solver idle
  logic minus_a;
  logic minus_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_cross   <= 1'b0;
      pick_square  <= 1'b0;
      pick_spread  <= 1'b0;
      pick_along_2 <= 1'b0;
      pick_mixed   <= 1'b0;
      pick_along_1 <= 1'b0;
      pick_fit     <= 1'b0;
      pick_slope   <= 1'b0;
      pick_slope_1 <= 1'b0;
      pick_compare <= 1'b0;
      pick_third   <= 1'b0;
      pick_shared  <= 1'b1;
      minus_a      <= 1'b0;
      minus_b      <= 1'b0;
    end else begin
      pick_cross   <= |ring_next[14:9];
      pick_square  <= ring_next[15];
      pick_spread  <= ring_next[16];
      pick_along_2 <= ring_next[17];
      pick_mixed   <= ring_next[18];
      pick_along_1 <= ring_next[19];
      pick_fit     <= ring_next[20];
      pick_slope   <= ring_next[21] || ring_next[22];
      pick_slope_1 <= ring_next[21];
      pick_compare <= ring_next[23];
      pick_third   <= phase == FINISH && finish_count == 2'd0;
      pick_shared  <= (phase == IDLE && !start) || (phase == FINISH && finish_count == 2'd3);
      minus_a      <= (|ring_next[14:12]) || (|ring_next[19:16]) || ring_next[21] || ring_next[23];
      minus_b      <= (|ring_next[11:9]) || ring_next[23];
    end
  end

  assign subtract_a = minus_a;
  assign subtract_b = minus_b;

  // products 0 and 1 give sum_a, products 2 and 3 sum_b
  assign dot_a[0] = pick18(pick_cross, sum_re)
                  | pick18(pick_spread || pick_along_2, adjugate_2_re)
                  | pick18(pick_mixed || pick_along_1 || pick_fit, adjugate_1_re)
                  | pick18(pick_slope, det_square)
                  | pick18(pick_compare, fit_high)
                  | pick18(pick_third, 18'(result_theta_1))
                  | pick18(pick_shared, shared_a);
  assign dot_b[0] = pick18(pick_cross, cordic_x_out)
                  | pick18(pick_spread, moment_re)
                  | pick18(pick_along_2, weighted_2_im)
                  | pick18(pick_mixed, spread_im)
                  | pick18(pick_along_1, weighted_1_im)
                  | pick18(pick_fit, project_1_re)
                  | pick18(pick_slope_1, along_1)
                  | pick18(pick_slope && !pick_slope_1, along_2)
                  | pick18(pick_compare, 18'(best_det))
                  | pick18(pick_third, THIRD)
                  | pick18(pick_shared, shared_b);
  assign dot_a[1] = pick18(pick_cross, sum_im)
                  | pick18(pick_spread || pick_along_2, adjugate_2_im)
                  | pick18(pick_mixed || pick_along_1 || pick_fit, adjugate_1_im)
                  | pick18(pick_slope, 18'(det))
                  | pick18(pick_compare, best_high);
  assign dot_b[1] = pick18(pick_cross, cordic_y_out)
                  | pick18(pick_spread, moment_im)
                  | pick18(pick_along_2, weighted_2_re)
                  | pick18(pick_mixed, spread_re)
                  | pick18(pick_along_1, weighted_1_re)
                  | pick18(pick_fit, project_1_im)
                  | pick18(pick_slope, mixed)
                  | pick18(pick_compare, 18'(det));
  assign dot_a[2] = pick18(pick_cross, sum_re)
                  | pick18(pick_square, 18'(det))
                  | pick18(pick_spread || pick_along_2, adjugate_2_re)
                  | pick18(pick_mixed, adjugate_1_re)
                  | pick18(pick_fit, adjugate_2_re)
                  | pick18(pick_slope, bend)
                  | pick18(pick_compare, fit_low)
                  | pick18(pick_third, 18'(result_theta_2));
  assign dot_b[2] = pick18(pick_cross, cordic_y_out)
                  | pick18(pick_square, 18'(det))
                  | pick18(pick_spread, moment_im)
                  | pick18(pick_along_2, adjugate_2_re)
                  | pick18(pick_mixed, adjugate_1_re)
                  | pick18(pick_fit, project_2_re)
                  | pick18(pick_slope_1, power_1)
                  | pick18(pick_slope && !pick_slope_1, power_2)
                  | pick18(pick_compare, 18'(best_det))
                  | pick18(pick_third, THIRD);
  assign dot_a[3] = pick18(pick_cross, sum_im)
                  | pick18(pick_spread || pick_along_2, adjugate_2_im)
                  | pick18(pick_mixed, adjugate_1_im)
                  | pick18(pick_fit, adjugate_2_im)
                  | pick18(pick_compare, best_low);
  assign dot_b[3] = pick18(pick_cross, cordic_x_out)
                  | pick18(pick_spread, moment_re)
                  | pick18(pick_along_2, adjugate_2_im)
                  | pick18(pick_mixed, adjugate_1_im)
                  | pick18(pick_fit, project_2_im)
                  | pick18(pick_compare, 18'(det));

  always_ff @(posedge clk) begin
    if (at_cycle[17]) begin
      det_square <= 18'(sum_b >>> 15);
    end
    if (at_cycle[19]) begin
      along_2 <= 18'(sum_a >>> 15);
      power_2 <= 18'(sum_b >>> 16);
    end
    if (at_cycle[20]) begin
      mixed   <= 18'(sum_a >>> 16);
      power_1 <= 18'(sum_b >>> 16);
    end
    if (at_cycle[22]) begin
      fit <= 35'((38'(sum_a) + 38'(sum_b)) >>> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization of the vectoring input
  // ---------------------------------------------------------------------------
  // The larger bit length of curvature and slope is that of the OR of their
  // magnitudes, so one leading-one search serves both.
  logic signed [36:0] norm_slope;
  logic signed [36:0] norm_curve;
  logic [36:0]        norm_bits;
  logic [5:0]         norm_top;
  logic [5:0]         norm_shift;

  assign norm_slope = sum_a;
  assign norm_curve = sum_b;
  assign norm_bits  = (norm_slope[36] ? ~norm_slope : norm_slope)
                    | (norm_curve[36] ? ~norm_curve : norm_curve);

  // leading one, a tree of 64 leaves
  logic [63:0]      lead_valid [0:6];
  logic [63:0][5:0] lead_position [0:6];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      lead_valid[0][i]    = i < 37 ? norm_bits[i] : 1'b0;
      lead_position[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        lead_valid[level][i]    = 1'b0;
        lead_position[level][i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        lead_valid[level][i] = lead_valid[level-1][2*i+1] | lead_valid[level-1][2*i];
        if (lead_valid[level-1][2*i+1]) begin
          lead_position[level][i] = lead_position[level-1][2*i+1] | 6'(1 << (level - 1));
        end else begin
          lead_position[level][i] = lead_position[level-1][2*i];
        end
      end
    end
    norm_top = lead_valid[6][0] ? lead_position[6][0] + 6'd1 : 6'd0;
  end

  assign norm_shift = (norm_top > 6'd15) ? norm_top - 6'd15 : 6'd0;
  assign vector_x   = 18'(norm_curve >>> norm_shift);
  assign vector_y   = 18'(norm_slope >>> norm_shift);

  // ---------------------------------------------------------------------------
  // Best offsets
  // ---------------------------------------------------------------------------
  logic               better;
  logic signed [15:0] best_theta_1;
  logic signed [15:0] best_theta_2;
  logic [15:0]        best_gram;

  always_ff @(posedge clk) begin
    if (at_cycle[25]) begin
      better <= ((55'(sum_a) <<< 17) + 55'(sum_b)) > 55'sd0;
    end
    if (at_cycle[26] && (iteration == 3'd0 || better)) begin
      best_fit     <= fit;
      best_det     <= det;
      best_theta_1 <= theta_1;
      best_theta_2 <= theta_2;
      best_gram    <= det_gram;
    end
  end

  // ---------------------------------------------------------------------------
  // Result and fallback
  // ---------------------------------------------------------------------------
  logic fallback_next;

  assign fallback_next = best_gram < floor_hold;

  always_ff @(posedge clk) begin
    if (phase == FINISH && finish_count == 2'd0) begin
      result_theta_1 <= fallback_next ? single_theta : best_theta_1;
      result_theta_2 <= fallback_next ? 16'sd0 : best_theta_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      omega_1  <= '0;
      omega_2  <= '0;
      fallback <= 1'b0;
    end else if (phase == FINISH && finish_count == 2'd3) begin
      omega_1  <= 16'((sum_a + 37'sd32768) >>> 16);
      omega_2  <= 16'((sum_b + 37'sd32768) >>> 16);
      fallback <= fallback_next;
    end
  end

endmodule
