// =============================================================================
// ulrx_solver_operands.sv : operand selects of the solver's multiplier unit
// =============================================================================

// The selects and most values are registers of the solver. The selection is a
// module of its own so that synthesis maps it as a plain AND-OR in front of
// the multiplier, apart from the register enables of the solver.
module ulrx_solver_operands (
  input  logic               pick_amplitude,
  input  logic               pick_b_1,
  input  logic               pick_compare,
  input  logic               pick_cube,
  input  logic               pick_det,
  input  logic               pick_det4,
  input  logic               pick_fit,
  input  logic               pick_gradient,
  input  logic               pick_gram,
  input  logic               pick_grid_0,
  input  logic               pick_grid_1,
  input  logic               pick_grid_2,
  input  logic               pick_grid_3,
  input  logic               pick_grid_01,
  input  logic               pick_grid_23,
  input  logic               pick_half,
  input  logic               pick_lag_1,
  input  logic               pick_lag_2,
  input  logic               pick_lag_3,
  input  logic               pick_lag,
  input  logic               pick_numerator,
  input  logic               pick_pivot,
  input  logic               pick_pivot_2,
  input  logic               pick_raw_1,
  input  logic               pick_raw_2,
  input  logic               pick_raw,
  input  logic               pick_shared,
  input  logic               pick_square,
  input  logic               pick_t,
  input  logic               pick_u,
  input  logic               pick_third,
  input  logic               signed [17:0] a_poly,
  input  logic               signed [17:0] alpha,
  input  logic               signed [17:0] b_1,
  input  logic               signed [17:0] b_2,
  input  logic               signed [17:0] b_inner,
  input  logic               signed [17:0] b_k_2,
  input  logic               signed [17:0] b_outer,
  input  logic               signed [17:0] beta_1,
  input  logic               signed [17:0] beta_2,
  input  logic               signed [17:0] beta_weight,
  input  logic               signed [17:0] c,
  input  logic               signed [17:0] cb_k,
  input  logic               signed [17:0] d4_poly,
  input  logic               signed [17:0] det,
  input  logic               signed [17:0] e_difference,
  input  logic               signed [17:0] e_sum,
  input  logic               signed [17:0] fit_now,
  input  logic               signed [17:0] grid_cos_a,
  input  logic               signed [17:0] grid_cos_b,
  input  logic               signed [17:0] grid_late,
  input  logic               signed [17:0] grid_power,
  input  logic               signed [17:0] grid_sin_a,
  input  logic               signed [17:0] grid_sin_b,
  input  logic [15:0]        inverse,
  input  logic               signed [17:0] kept_det,
  input  logic               signed [17:0] kept_fit,
  input  logic               signed [17:0] n_1,
  input  logic               signed [17:0] n_1_now,
  input  logic               signed [17:0] n_2,
  input  logic               signed [17:0] n_2_now,
  input  logic               signed [17:0] n_abs_1,
  input  logic               signed [17:0] n_abs_2,
  input  logic               signed [17:0] numerator_2,
  input  logic               signed [17:0] p_poly,
  input  logic               signed [15:0] phasor_cos,
  input  logic               signed [15:0] phasor_sin,
  input  logic               signed [15:0] result_theta_1,
  input  logic               signed [15:0] result_theta_2,
  input  logic               signed [14:0] rho_im [1:3],
  input  logic               signed [14:0] rho_re [1:3],
  input  logic               signed [17:0] s1,
  input  logic               signed [17:0] s_poly,
  input  logic               signed [17:0] shared_a,
  input  logic               signed [17:0] shared_b,
  input  logic               signed [17:0] sine,
  input  logic               signed [36:0] sum_a,
  input  logic               signed [17:0] t,
  input  logic               signed [17:0] t_2,
  input  logic               signed [17:0] t_2_minus,
  input  logic               signed [17:0] t_plus,
  input  logic               signed [17:0] u,
  input  logic               signed [17:0] u_2_norm,
  input  logic               signed [17:0] u_a,
  input  logic               signed [17:0] w_minus,
  output logic               signed [17:0] dot_a [0:3],
  output logic               signed [17:0] dot_b [0:3]
);

  localparam logic signed [17:0] ONE       = 18'sd16384;
  localparam logic signed [17:0] THREE_ONE = 18'sd49152;
  localparam logic signed [17:0] THIRD     = 18'sd21845;

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    pick18 = select ? value : '0;
  endfunction

  logic signed [17:0] rho_re_pick;
  logic signed [17:0] rho_im_pick;
  logic signed [17:0] raw_numerator;

  assign rho_re_pick   = pick18(pick_lag_1, 18'(rho_re[1])) | pick18(pick_lag_2, 18'(rho_re[2]))
                       | pick18(pick_lag_3, 18'(rho_re[3]));
  assign rho_im_pick   = pick18(pick_lag_1, 18'(rho_im[1])) | pick18(pick_lag_2, 18'(rho_im[2]))
                       | pick18(pick_lag_3, 18'(rho_im[3]));
  assign raw_numerator = pick18(pick_raw_1, 18'(sum_a >>> 16)) | pick18(pick_raw_2, numerator_2);

  // lane a
  assign dot_a[0] = pick18(pick_grid_0, 18'(rho_re[1]))
                  | pick18(pick_grid_1, 18'(rho_re[3]))
                  | pick18(pick_grid_2, grid_late)
                  | pick18(pick_grid_3, cb_k)
                  | pick18(pick_half, 18'(phasor_sin))
                  | rho_re_pick
                  | pick18(pick_square, t)
                  | pick18(pick_cube, t_2)
                  | pick18(pick_gram, t_plus)
                  | pick18(pick_det, u_a)
                  | pick18(pick_det4, u)
                  | pick18(pick_b_1, b_1)
                  | pick18(pick_gradient, det)
                  | pick18(pick_pivot, u_2_norm)
                  | pick18(pick_compare, fit_now)
                  | pick18(pick_numerator, alpha)
                  | pick18(pick_third, 18'(result_theta_1))
                  | pick18(pick_shared, shared_a);
  assign dot_b[0] = pick18(pick_grid_01, grid_cos_a)
                  | pick18(pick_grid_23, b_inner)
                  | pick18(pick_half, 18'(phasor_sin))
                  | pick18(pick_lag, 18'(phasor_cos))
                  | pick18(pick_t, t)
                  | pick18(pick_gram, t_2_minus)
                  | pick18(pick_det, p_poly)
                  | pick18(pick_det4, d4_poly)
                  | pick18(pick_amplitude, THREE_ONE)
                  | pick18(pick_gradient, beta_1)
                  | pick18(pick_pivot, n_abs_1)
                  | pick18(pick_fit, n_1)
                  | pick18(pick_compare, kept_det)
                  | pick18(pick_numerator, e_sum)
                  | pick18(pick_third, THIRD)
                  | pick18(pick_shared, shared_b);
  assign dot_a[1] = pick18(pick_grid_0, 18'(rho_im[1]))
                  | pick18(pick_grid_1, 18'(rho_im[3]))
                  | rho_im_pick
                  | pick18(pick_amplitude, c)
                  | pick18(pick_gradient, s1)
                  | pick18(pick_fit, b_2)
                  | pick18(pick_numerator, w_minus)
                  | raw_numerator
                  | pick18(pick_third, 18'sd2);
  assign dot_b[1] = pick18(pick_grid_01, grid_sin_a)
                  | pick18(pick_lag, 18'(phasor_sin))
                  | pick18(pick_amplitude, b_2)
                  | pick18(pick_gradient, n_2_now)
                  | pick18(pick_fit, n_2)
                  | pick18(pick_numerator, e_difference)
                  | pick18(pick_raw, 18'(inverse))
                  | pick18(pick_third, ONE);

  // lane b
  assign dot_a[2] = pick18(pick_grid_0, 18'(rho_re[2]))
                  | pick18(pick_grid_1, grid_cos_b)
                  | pick18(pick_grid_2, b_k_2)
                  | pick18(pick_grid_3, grid_power)
                  | pick18(pick_half, 18'(phasor_sin))
                  | rho_im_pick
                  | pick18(pick_u, u)
                  | pick18(pick_gram, sine)
                  | pick18(pick_amplitude, b_2)
                  | pick18(pick_gradient, det)
                  | pick18(pick_pivot_2, u_2_norm)
                  | pick18(pick_compare, kept_fit)
                  | pick18(pick_numerator, alpha)
                  | pick18(pick_third, 18'(result_theta_2));
  assign dot_b[2] = pick18(pick_grid_0, grid_cos_b)
                  | pick18(pick_grid_1, b_outer)
                  | pick18(pick_grid_2, b_k_2)
                  | pick18(pick_grid_3, grid_late)
                  | pick18(pick_half, 18'(phasor_cos))
                  | pick18(pick_lag, 18'(phasor_cos))
                  | pick18(pick_square, u)
                  | pick18(pick_cube, a_poly)
                  | pick18(pick_gram, s_poly)
                  | pick18(pick_det, beta_weight)
                  | pick18(pick_amplitude, THREE_ONE)
                  | pick18(pick_gradient, beta_2)
                  | pick18(pick_pivot_2, n_abs_2)
                  | pick18(pick_compare, det)
                  | pick18(pick_numerator, e_sum)
                  | pick18(pick_third, THIRD);
  assign dot_a[3] = pick18(pick_grid_0, 18'(rho_im[2]))
                  | pick18(pick_grid_2, b_inner)
                  | rho_re_pick
                  | pick18(pick_amplitude, c)
                  | pick18(pick_gradient, s1)
                  | pick18(pick_numerator, w_minus)
                  | pick18(pick_third, 18'sd2);
  assign dot_b[3] = pick18(pick_grid_0, grid_sin_b)
                  | pick18(pick_grid_2, b_inner)
                  | pick18(pick_lag, 18'(phasor_sin))
                  | pick18(pick_amplitude, b_1)
                  | pick18(pick_gradient, n_1_now)
                  | pick18(pick_numerator, e_difference)
                  | pick18(pick_third, ONE);


endmodule
