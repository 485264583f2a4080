// =============================================================================
// ulrx_hub.sv : ingress, solver, coefficient banks and egress
// =============================================================================

module ulrx_hub
  import ulrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_port_enable,
  input  logic                        out_port_enable,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic [127:0]                in_data,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic                        out_last,
  output logic [63:0]                 out_data,
  output logic [2:0]                  out_carrier,
  output logic [3:0]                  out_symbol,
  output logic [11:0]                 out_subcarrier,

  input  logic                        request,
  input  logic                        request_write,
  input  logic [11:0]                 request_address,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,
  output logic                        response_error,

  output logic [PARTITIONS-1:0]       tile_valid,
  input  logic                        tile_ready,
  output logic                        tile_pass,
  output logic                        tile_bank,
  output logic [PARTITIONS-1:0]       tile_first,
  output logic [PARTITIONS-1:0]       tile_last,
  output logic [127:0]                tile_data,

  output logic                        coef_valid,
  input  logic                        coef_ready,
  output logic                        coef_bank,
  output logic [6:0]                  coef_addr,
  output logic [31:0]                 coef_data,
  input  logic                        coef_drained,

  input  logic [PARTITIONS-1:0]       sym_valid,
  output logic [PARTITIONS-1:0]       sym_ready,
  input  logic [PARTITIONS-1:0]       sym_kind,
  input  logic [PARTITIONS-1:0]       sym_last,
  input  logic [PARTITIONS-1:0][63:0] sym_data,

  output logic                        bist_sel,
  output logic                        bist_start,
  input  logic [PARTITIONS-1:0]       bist_done,
  input  logic [PARTITIONS-1:0][7:0]  bist_fail
);

  // ---------------------------------------------------------------------------
  // Ingress slice
  // ---------------------------------------------------------------------------
  // in_ready is a product of flops only: the port gate, the core reset, the
  // slice's skid flag and the BIST run flag.
  logic         bist_running;
  logic         ingress_ready;
  logic         word_valid;
  logic         word_ready;
  logic         word_first;
  logic         word_last;
  logic [127:0] word_data;

  assign in_ready = in_port_enable && rst_n && ingress_ready && !bist_running;

  ulrx_spine_stage #(
    .WIDTH (130)
  ) u_ingress_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid && in_ready),
    .in_ready  (ingress_ready),
    .in_data   ({in_first, in_last, in_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_first, word_last, word_data})
  );

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  logic         deal_valid;
  logic         deal_ready;
  logic [127:0] deal_data;
  logic         deal_cut;
  logic         deal_start;
  logic         dealer_idle;
  logic [2:0]   pass_carrier;
  logic         pass_two;
  logic [8:0]   pass_prb;
  logic         pass_bank;
  logic         solve_idle;
  logic         pass_one_open;
  logic         pass_one_failed;
  logic         pass_one_closed;
  logic [2:0]   match_carrier;
  logic [4:0]   match_slot;
  logic         match_hit;
  logic         match_bank;
  logic         match_wait;
  logic         pass_two_open;
  logic         header_error;
  logic         orphan_pass;
  logic         pass_open;

  ulrx_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (bist_running),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_data       (word_data),
    .deal_valid      (deal_valid),
    .deal_ready      (deal_ready),
    .deal_data       (deal_data),
    .deal_cut        (deal_cut),
    .deal_start      (deal_start),
    .dealer_idle     (dealer_idle),
    .pass_carrier    (pass_carrier),
    .pass_two        (pass_two),
    .pass_prb        (pass_prb),
    .pass_bank       (pass_bank),
    .solve_idle      (solve_idle),
    .pass_one_open   (pass_one_open),
    .pass_one_failed (pass_one_failed),
    .pass_one_closed (pass_one_closed),
    .match_carrier   (match_carrier),
    .match_slot      (match_slot),
    .match_hit       (match_hit),
    .match_bank      (match_bank),
    .match_wait      (match_wait),
    .pass_two_open   (pass_two_open),
    .header_error    (header_error),
    .orphan_pass     (orphan_pass),
    .pass_open       (pass_open)
  );

  // ---------------------------------------------------------------------------
  // Dealer
  // ---------------------------------------------------------------------------
  logic                  pass_two_done;
  logic [PARTITIONS-1:0] record_space;
  logic                  record_push;
  logic [2:0]            record_partition;
  logic [2:0]            record_carrier;
  logic [11:0]           record_first;
  logic                  record_bank;

  ulrx_dealer u_dealer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (deal_start),
    .pass_two         (pass_two),
    .pass_prb         (pass_prb),
    .pass_bank        (pass_bank),
    .pass_carrier     (pass_carrier),
    .idle             (dealer_idle),
    .pass_two_done    (pass_two_done),
    .in_valid         (deal_valid),
    .in_ready         (deal_ready),
    .in_data          (deal_data),
    .in_cut           (deal_cut),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_pass        (tile_pass),
    .tile_bank        (tile_bank),
    .tile_first       (tile_first),
    .tile_last        (tile_last),
    .tile_data        (tile_data),
    .record_space     (record_space),
    .record_push      (record_push),
    .record_partition (record_partition),
    .record_carrier   (record_carrier),
    .record_first     (record_first),
    .record_bank      (record_bank)
  );

  // ---------------------------------------------------------------------------
  // Merger
  // ---------------------------------------------------------------------------
  logic        tiles_outstanding;
  logic [1:0]  last_tile;
  logic        corr_valid;
  logic [2:0]  corr_partition;
  logic [47:0] corr_data;
  logic        egress_valid;
  logic        egress_ready;
  logic        egress_last;
  logic [63:0] egress_data;
  logic [2:0]  egress_carrier;
  logic [3:0]  egress_symbol;
  logic [11:0] egress_subcarrier;
  logic        tile_done;
  logic        tile_done_bank;

  ulrx_merger u_merger (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_kind          (sym_kind),
    .sym_last          (sym_last),
    .sym_data          (sym_data),
    .record_push       (record_push),
    .record_partition  (record_partition),
    .record_carrier    (record_carrier),
    .record_first      (record_first),
    .record_bank       (record_bank),
    .record_space      (record_space),
    .last_tile         (last_tile),
    .corr_valid        (corr_valid),
    .corr_partition    (corr_partition),
    .corr_data         (corr_data),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_last       (egress_last),
    .egress_data       (egress_data),
    .egress_carrier    (egress_carrier),
    .egress_symbol     (egress_symbol),
    .egress_subcarrier (egress_subcarrier),
    .tile_done         (tile_done),
    .tile_done_bank    (tile_done_bank)
  );

  // ---------------------------------------------------------------------------
  // Egress slice
  // ---------------------------------------------------------------------------
  logic egress_out_valid;
  logic egress_out_last;

  // The slice's data register has no reset, so out_last is qualified by
  // out_valid to be known from the first cycle after reset.
  assign out_valid = out_port_enable && egress_out_valid;
  assign out_last  = out_valid && egress_out_last;

  ulrx_spine_stage #(
    .WIDTH (84),
    .GATED (1'b1)
  ) u_egress_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .in_data   ({egress_last, egress_carrier, egress_symbol, egress_subcarrier, egress_data}),
    .out_valid (egress_out_valid),
    .out_ready (out_ready && out_port_enable),
    .out_data  ({egress_out_last, out_carrier, out_symbol, out_subcarrier, out_data})
  );

  // ---------------------------------------------------------------------------
  // Correlation sum and solver
  // ---------------------------------------------------------------------------
  logic                corr_clear;
  logic                corr_read;
  logic [3:0]          corr_index;
  logic [49:0]         corr_word;
  logic                corr_complete;
  logic                solver_start;
  logic [15:0]         solver_det_floor;
  logic [8:0]          solver_prb;
  logic                solver_done;
  logic signed [15:0]  solver_omega_1;
  logic signed [15:0]  solver_omega_2;
  logic                solver_fallback;
  logic [7:0]          solver_iteration_cycles;
  logic [15:0]         solver_loop_cycles;
  logic                coef_mult_enable;
  logic signed [17:0]  coef_mult_a;
  logic signed [17:0]  coef_mult_b;
  logic signed [17:0]  coef_mult_c;
  logic signed [17:0]  coef_mult_d;
  logic                coef_mult_subtract;
  logic signed [36:0]  coef_mult_product;
  logic [15:0]         coef_recip_value;
  logic [16:0]         coef_recip_result;
  logic [15:0]         coef_phasor_angle;
  logic signed [15:0]  coef_phasor_cosine;
  logic signed [15:0]  coef_phasor_sine;

  ulrx_corr_sum u_corr_sum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (corr_clear),
    .word_valid     (corr_valid),
    .word_partition (corr_partition),
    .word_data      (corr_data),
    .read_enable    (corr_read),
    .read_index     (corr_index),
    .read_word      (corr_word),
    .complete       (corr_complete)
  );

  // The next header can replace pass_prb before the solve starts, so the
  // solver takes the PRB count of the pass one that closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_prb <= '0;
    end else if (pass_one_closed) begin
      solver_prb <= pass_prb;
    end
  end

  ulrx_solver u_solver (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (solver_start),
    .corr_read        (corr_read),
    .corr_index       (corr_index),
    .corr_word        (corr_word),
    .det_floor        (solver_det_floor),
    .num_prb          (solver_prb),
    .busy             (),
    .done             (solver_done),
    .omega_1          (solver_omega_1),
    .omega_2          (solver_omega_2),
    .fallback         (solver_fallback),
    .iteration_cycles (solver_iteration_cycles),
    .loop_cycles      (solver_loop_cycles),
    .shared_enable    (coef_mult_enable),
    .shared_a         (coef_mult_a),
    .shared_b         (coef_mult_b),
    .shared_c         (coef_mult_c),
    .shared_d         (coef_mult_d),
    .shared_subtract  (coef_mult_subtract),
    .shared_product   (coef_mult_product),
    .shared_value     (coef_recip_value),
    .shared_recip     (coef_recip_result),
    .shared_angle     (coef_phasor_angle),
    .shared_cosine    (coef_phasor_cosine),
    .shared_sine      (coef_phasor_sine)
  );

  // ---------------------------------------------------------------------------
  // Coefficient banks
  // ---------------------------------------------------------------------------
  logic               leak_enable;
  logic [15:0]        det_floor;
  logic               coef_start;
  logic               coef_leak_enable;
  logic               coef_busy;
  logic               coef_done;
  logic               write_bank;
  logic               solver_busy;
  logic               coefficients_pending;
  logic [2:0]         result_carrier;
  logic [4:0]         result_slot;
  logic               result_fallback;
  logic signed [15:0] result_omega_1;
  logic signed [15:0] result_omega_2;
  logic [CARRIERS-1:0] fallback_carriers;
  logic [7:0]         result_iteration_cycles;
  logic [15:0]        result_loop_cycles;
  logic               bist_clear;

  ulrx_bank_manager u_bank_manager (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .pass_one_open           (pass_one_open),
    .pass_one_failed         (pass_one_failed),
    .pass_one_closed         (pass_one_closed),
    .match_carrier           (match_carrier),
    .match_slot              (match_slot),
    .match_hit               (match_hit),
    .match_bank              (match_bank),
    .match_wait              (match_wait),
    .pass_two_open           (pass_two_open),
    .pass_two_done           (pass_two_done),
    .dealer_bank             (tile_bank),
    .record_push             (record_push),
    .record_bank             (record_bank),
    .tile_done               (tile_done),
    .tile_done_bank          (tile_done_bank),
    .last_tile               (last_tile),
    .bist_clear              (bist_clear),
    .corr_complete           (corr_complete),
    .corr_clear              (corr_clear),
    .det_floor               (det_floor),
    .leak_enable             (leak_enable),
    .solver_start            (solver_start),
    .solver_det_floor        (solver_det_floor),
    .solver_done             (solver_done),
    .solver_omega_1          (solver_omega_1),
    .solver_omega_2          (solver_omega_2),
    .solver_fallback         (solver_fallback),
    .solver_iteration_cycles (solver_iteration_cycles),
    .solver_loop_cycles      (solver_loop_cycles),
    .coef_start              (coef_start),
    .coef_leak_enable        (coef_leak_enable),
    .coef_busy               (coef_busy),
    .coef_done               (coef_done),
    .coef_drained            (coef_drained),
    .write_bank              (write_bank),
    .solve_idle              (solve_idle),
    .solver_busy             (solver_busy),
    .tiles_outstanding       (tiles_outstanding),
    .coefficients_pending    (coefficients_pending),
    .result_carrier          (result_carrier),
    .result_slot             (result_slot),
    .result_fallback         (result_fallback),
    .result_omega_1          (result_omega_1),
    .result_omega_2          (result_omega_2),
    .fallback_carriers       (fallback_carriers),
    .result_iteration_cycles (result_iteration_cycles),
    .result_loop_cycles      (result_loop_cycles)
  );

  ulrx_coef_gen u_coef_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (coef_start),
    .omega_1       (result_omega_1),
    .omega_2       (result_omega_2),
    .fallback      (result_fallback),
    .leak_enable   (coef_leak_enable),
    .busy          (coef_busy),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .done          (coef_done),
    .mult_enable   (coef_mult_enable),
    .mult_a        (coef_mult_a),
    .mult_b        (coef_mult_b),
    .mult_c        (coef_mult_c),
    .mult_d        (coef_mult_d),
    .mult_subtract (coef_mult_subtract),
    .mult_product  (coef_mult_product),
    .recip_value   (coef_recip_value),
    .recip_result  (coef_recip_result),
    .phasor_angle  (coef_phasor_angle),
    .phasor_cosine (coef_phasor_cosine),
    .phasor_sine   (coef_phasor_sine)
  );

  assign coef_bank = write_bank;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic        bist_request;
  logic        bist_finished;
  logic [63:0] bist_fail_bits;
  logic        block_idle;

  assign block_idle = !pass_open
                   && dealer_idle
                   && !tiles_outstanding
                   && solve_idle
                   && !coefficients_pending
                   && !bist_running;

  assign bist_clear = bist_request;

  ulrx_mbist_seq u_mbist_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_request),
    .bist_sel   (bist_sel),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .running    (bist_running),
    .done       (bist_finished),
    .fail       (bist_fail_bits)
  );

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------
  ulrx_core_regs u_core_regs (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .request                 (request),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .acknowledge             (acknowledge),
    .response_data           (response_data),
    .response_error          (response_error),
    .leak_enable             (leak_enable),
    .det_floor               (det_floor),
    .bist_start              (bist_request),
    .block_idle              (block_idle),
    .pass_open               (pass_open),
    .tiles_outstanding       (tiles_outstanding),
    .coefficients_pending    (coefficients_pending),
    .solver_busy             (solver_busy),
    .bist_running            (bist_running),
    .bist_done               (bist_finished),
    .bist_fail               (bist_fail_bits),
    .result_carrier          (result_carrier),
    .result_slot             (result_slot),
    .result_fallback         (result_fallback),
    .result_omega_1          (result_omega_1),
    .result_omega_2          (result_omega_2),
    .fallback_carriers       (fallback_carriers),
    .result_iteration_cycles (result_iteration_cycles),
    .result_loop_cycles      (result_loop_cycles),
    .header_error            (header_error),
    .orphan_pass             (orphan_pass),
    .tile_dealt              (record_push)
  );

endmodule
