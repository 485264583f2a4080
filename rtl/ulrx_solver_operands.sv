// =============================================================================
// ulrx_solver_operands.sv : operand selects of the solver's multiplier unit
// =============================================================================

// The selects and most values are registers of the solver. The selection is a
// module of its own so that synthesis maps it as a plain AND-OR in front of
// the multiplier, apart from the register enables of the solver. Each lane
// has its own copy of the selects, which halves their fanout.
module ulrx_solver_operands
  import ulrx_pkg::*;
(
  input  logic                      pick_amplitude_a,
  input  logic                      pick_amplitude_1_a,
  input  logic                      pick_amplitude_2_a,
  input  logic                      pick_b_1_a,
  input  logic                      pick_compare_a,
  input  logic                      pick_fit_a,
  input  logic                      pick_gradient_a,
  input  logic                      pick_gradient_1_a,
  input  logic                      pick_gradient_2_a,
  input  logic                      pick_half_a,
  input  logic                      pick_held_a,
  input  logic                      pick_imag_1_a,
  input  logic                      pick_imag_2_a,
  input  logic                      pick_imag_3_a,
  input  logic                      pick_live_a,
  input  logic                      pick_noise_a,
  input  logic                      pick_noise_1_a,
  input  logic                      pick_noise_2_a,
  input  logic                      pick_numerator_a,
  input  logic                      pick_ratio_a,
  input  logic                      pick_ratio_1_a,
  input  logic                      pick_ratio_2_a,
  input  logic                      pick_raw_a,
  input  logic                      pick_real_1_a,
  input  logic                      pick_real_2_a,
  input  logic                      pick_real_3_a,
  input  logic                      pick_shared,
  input  logic                      pick_squares_a,
  input  logic                      pick_table_a,
  input  logic                      pick_third_a,
  input  logic                      pick_compare_b,
  input  logic                      pick_cos_1_b,
  input  logic                      pick_cos_3_b,
  input  logic                      pick_cube_b,
  input  logic                      pick_det_b,
  input  logic                      pick_det4_b,
  input  logic                      pick_gram_b,
  input  logic                      pick_grid_0_b,
  input  logic                      pick_grid_1_b,
  input  logic                      pick_grid_2_b,
  input  logic                      pick_grid_3_b,
  input  logic                      pick_half_b,
  input  logic                      pick_pivot_1_b,
  input  logic                      pick_pivot_2_b,
  input  logic                      pick_sin_1_b,
  input  logic                      pick_sin_3_b,
  input  logic                      pick_sine_b,
  input  logic                      pick_square_b,
  input  logic                      pick_third_b,
  input  logic                      pick_u_b,
  input  logic                      pick_ua_b,
  input  logic                      pick_uu_b,
  input  logic                      pick_w_b,
  input  logic signed [17:0]        a_poly,
  input  logic signed [17:0]        alpha,
  input  logic signed [17:0]        b_1,
  input  logic signed [17:0]        b_2,
  input  logic signed [17:0]        b_inner,
  input  logic signed [17:0]        b_k_2,
  input  logic signed [17:0]        b_outer,
  input  logic signed [17:0]        beta_1,
  input  logic signed [17:0]        beta_2,
  input  logic signed [17:0]        beta_weight,
  input  logic signed [17:0]        c,
  input  logic signed [17:0]        cb_k_late,
  input  logic signed [17:0]        d4_poly,
  input  logic signed [17:0]        det,
  input  logic signed [17:0]        e_difference,
  input  logic signed [17:0]        e_sum,
  input  logic signed [17:0]        fit_now,
  input  logic signed [17:0]        grid_cos_a,
  input  logic signed [17:0]        grid_cos_b,
  input  logic signed [17:0]        grid_late,
  input  logic signed [17:0]        grid_power,
  input  logic signed [17:0]        grid_sin_a,
  input  logic signed [15:0]        hold_cos,
  input  logic signed [15:0]        hold_sin,
  input  logic [15:0]               inverse,
  input  logic signed [17:0]        kept_det,
  input  logic signed [17:0]        kept_fit,
  input  logic signed [17:0]        kept_n_1,
  input  logic signed [17:0]        kept_n_2,
  input  logic signed [17:0]        n_1,
  input  logic signed [17:0]        n_2,
  input  logic signed [17:0]        n_abs_1,
  input  logic signed [17:0]        n_abs_2,
  input  logic signed [17:0]        n_now,
  input  logic [15:0]               noise_scale,
  input  logic signed [17:0]        p_poly,
  input  logic signed [15:0]        phasor_cos,
  input  logic signed [15:0]        phasor_sin,
  input  logic signed [15:0]        result_theta_1,
  input  logic signed [15:0]        result_theta_2,
  input  logic [16:0]               rho_scaled,
  input  logic signed [15:0]        rho_im [1:3],
  input  logic signed [15:0]        rho_re [1:3],
  input  logic signed [17:0]        s1,
  input  logic signed [17:0]        s_poly,
  input  logic signed [17:0]        shared_a,
  input  logic signed [17:0]        shared_b,
  input  logic signed [17:0]        shared_c,
  input  logic signed [17:0]        shared_d,
  input  logic signed [17:0]        sine,
  input  logic signed [36:0]        sum_a,
  input  logic signed [17:0]        t,
  input  logic signed [17:0]        t_2,
  input  logic signed [17:0]        t_2_minus,
  input  logic signed [17:0]        t_plus,
  input  logic signed [17:0]        u,
  input  logic signed [17:0]        u_2_norm,
  input  logic signed [17:0]        u_a,
  input  logic signed [17:0]        w_minus,
  output logic signed [17:0]        dot_a [0:2],
  output logic signed [17:0]        dot_b [0:2]
);

  localparam logic signed [17:0] ONE       = 18'sd16384;
  localparam logic signed [17:0] THREE_ONE = 18'sd49152;
  localparam logic signed [17:0] THIRD     = 18'sd21845;
  localparam logic signed [17:0] UNIT_16   = 18'sd65536;
  localparam logic signed [17:0] RATIO     = 18'(AMP_RATIO);

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    pick18 = select ? value : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane a, a_0 b_0 +- a_1 b_1
  // ---------------------------------------------------------------------------
  // A real projection is Re(rho_d) cos + Im(rho_d) sin and an imaginary one
  // Im(rho_d) cos - Re(rho_d) sin, each on the grid table, the live phasor or
  // the held one.
  logic signed [17:0] real_re_a;
  logic signed [17:0] real_im_a;
  logic signed [17:0] imag_re_a;
  logic signed [17:0] imag_im_a;

  assign real_re_a = pick18(pick_real_1_a, 18'(rho_re[1])) | pick18(pick_real_2_a, 18'(rho_re[2]))
                   | pick18(pick_real_3_a, 18'(rho_re[3]));
  assign real_im_a = pick18(pick_real_1_a, 18'(rho_im[1])) | pick18(pick_real_2_a, 18'(rho_im[2]))
                   | pick18(pick_real_3_a, 18'(rho_im[3]));
  assign imag_re_a = pick18(pick_imag_1_a, 18'(rho_re[1])) | pick18(pick_imag_2_a, 18'(rho_re[2]))
                   | pick18(pick_imag_3_a, 18'(rho_re[3]));
  assign imag_im_a = pick18(pick_imag_1_a, 18'(rho_im[1])) | pick18(pick_imag_2_a, 18'(rho_im[2]))
                   | pick18(pick_imag_3_a, 18'(rho_im[3]));

  assign dot_a[0] = real_re_a
                  | imag_im_a
                  | pick18(pick_squares_a, b_k_2)
                  | pick18(pick_half_a, 18'(phasor_sin))
                  | pick18(pick_amplitude_2_a, b_2)
                  | pick18(pick_b_1_a, b_1)
                  | pick18(pick_gradient_a, det)
                  | pick18(pick_compare_a, fit_now)
                  | pick18(pick_numerator_a, alpha)
                  | pick18(pick_ratio_1_a, kept_n_2)
                  | pick18(pick_ratio_2_a, kept_n_1)
                  | pick18(pick_noise_a, 18'(rho_scaled))
                  | pick18(pick_third_a, 18'(result_theta_1))
                  | pick18(pick_shared, shared_a);
  assign dot_b[0] = pick18(pick_table_a, grid_cos_a)
                  | pick18(pick_live_a, 18'(phasor_cos))
                  | pick18(pick_held_a, 18'(hold_cos))
                  | pick18(pick_squares_a, b_k_2)
                  | pick18(pick_half_a, 18'(phasor_sin))
                  | pick18(pick_amplitude_a, THREE_ONE)
                  | pick18(pick_gradient_1_a, beta_1)
                  | pick18(pick_gradient_2_a, beta_2)
                  | pick18(pick_fit_a, n_1)
                  | pick18(pick_compare_a, kept_det)
                  | pick18(pick_numerator_a, e_sum)
                  | pick18(pick_ratio_a, UNIT_16)
                  | pick18(pick_noise_a, kept_det)
                  | pick18(pick_third_a, THIRD)
                  | pick18(pick_shared, shared_b);
  assign dot_a[1] = real_im_a
                  | imag_re_a
                  | pick18(pick_squares_a, b_inner)
                  | pick18(pick_amplitude_a, c)
                  | pick18(pick_gradient_a, s1)
                  | pick18(pick_fit_a, b_2)
                  | pick18(pick_numerator_a, w_minus)
                  | pick18(pick_raw_a, 18'(sum_a >>> 16))
                  | pick18(pick_ratio_1_a || pick_noise_1_a, kept_n_1)
                  | pick18(pick_ratio_2_a || pick_noise_2_a, kept_n_2)
                  | pick18(pick_third_a, 18'sd2)
                  | pick18(pick_shared, shared_c);
  assign dot_b[1] = pick18(pick_table_a, grid_sin_a)
                  | pick18(pick_live_a, 18'(phasor_sin))
                  | pick18(pick_held_a, 18'(hold_sin))
                  | pick18(pick_squares_a, b_inner)
                  | pick18(pick_amplitude_2_a, b_1)
                  | pick18(pick_amplitude_1_a, b_2)
                  | pick18(pick_gradient_a, n_now)
                  | pick18(pick_fit_a, n_2)
                  | pick18(pick_numerator_a, e_difference)
                  | pick18(pick_raw_a, 18'(inverse))
                  | pick18(pick_ratio_a, RATIO)
                  | pick18(pick_noise_a, 18'(noise_scale))
                  | pick18(pick_third_a, ONE)
                  | pick18(pick_shared, shared_d);

  // ---------------------------------------------------------------------------
  // Lane b, a_2 b_2
  // ---------------------------------------------------------------------------
  assign dot_a[2] = pick18(pick_grid_0_b, cb_k_late)
                  | pick18(pick_grid_1_b, grid_cos_b)
                  | pick18(pick_grid_2_b, grid_late)
                  | pick18(pick_grid_3_b, grid_power)
                  | pick18(pick_half_b, 18'(phasor_sin))
                  | pick18(pick_cos_1_b, 18'(rho_re[1]))
                  | pick18(pick_sin_1_b, 18'(rho_im[1]))
                  | pick18(pick_cos_3_b, 18'(rho_re[3]))
                  | pick18(pick_sin_3_b, 18'(rho_im[3]))
                  | pick18(pick_square_b, t)
                  | pick18(pick_cube_b, t_2)
                  | pick18(pick_u_b, u)
                  | pick18(pick_gram_b, t_plus)
                  | pick18(pick_sine_b, sine)
                  | pick18(pick_det_b, u_a)
                  | pick18(pick_pivot_1_b || pick_pivot_2_b, u_2_norm)
                  | pick18(pick_compare_b, kept_fit)
                  | pick18(pick_third_b, 18'(result_theta_2));
  assign dot_b[2] = pick18(pick_grid_0_b || pick_grid_2_b, b_inner)
                  | pick18(pick_grid_1_b, b_outer)
                  | pick18(pick_grid_3_b, grid_late)
                  | pick18(pick_half_b || pick_cos_1_b || pick_cos_3_b, 18'(phasor_cos))
                  | pick18(pick_sin_1_b || pick_sin_3_b, 18'(hold_sin))
                  | pick18(pick_square_b || pick_cube_b, t)
                  | pick18(pick_ua_b, a_poly)
                  | pick18(pick_gram_b, t_2_minus)
                  | pick18(pick_sine_b, s_poly)
                  | pick18(pick_det_b, p_poly)
                  | pick18(pick_uu_b, u)
                  | pick18(pick_w_b, beta_weight)
                  | pick18(pick_det4_b, d4_poly)
                  | pick18(pick_pivot_1_b, n_abs_1)
                  | pick18(pick_pivot_2_b, n_abs_2)
                  | pick18(pick_compare_b, det)
                  | pick18(pick_third_b, THIRD);

endmodule
