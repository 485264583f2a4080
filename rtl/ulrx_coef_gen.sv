// =============================================================================
// ulrx_coef_gen.sv : LS weights, phase terms and leakage coefficients
// =============================================================================

module ulrx_coef_gen
  import ulrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] omega_1,
  input  logic signed [15:0] omega_2,
  input  logic               fallback,
  input  logic               leak_enable,
  output logic               busy,
  output logic               coef_valid,
  input  logic               coef_ready,
  output logic [6:0]         coef_addr,
  output logic [31:0]        coef_data,
  output logic               done
);

  localparam int                 LATENCY    = 9;           // fold register and 8 groups
  localparam logic signed [21:0] UNIT       = 22'sd79594;  // 2^17 over the CORDIC gain
  localparam logic signed [15:0] LEAK_SCALE = 16'sd15308;  // 2^15 x (4096 / 4384) / 2

  typedef enum logic [1:0] {IDLE, GATHER, WEIGHT, STREAM} phase_t;

  phase_t             phase;
  logic [4:0]         count;
  logic signed [15:0] step_1;
  logic signed [15:0] step_2;
  logic               one_offset;
  logic               leak_on;

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------
  logic               advance;
  logic signed [15:0] angle;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic signed [15:0] cordic_z;

  ulrx_cordic #(.STAGES(15), .WIDTH(22), .PER_CYCLE(2)) u_cordic (
    .clk       (clk),
    .advance   (advance),
    .vectoring (1'b0),
    .x_in      (UNIT),
    .y_in      (22'sd0),
    .z_in      (angle),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .z_out     (cordic_z)
  );

  function automatic logic signed [15:0] to_q15(input logic signed [21:0] value);
    logic signed [21:0] rounded;
    rounded = (value + 22'sd2) >>> 2;
    if (rounded > 22'sd32767) begin
      to_q15 = 16'sh7FFF;
    end else if (rounded < -22'sd32768) begin
      to_q15 = 16'sh8000;
    end else begin
      to_q15 = 16'(rounded);
    end
  endfunction

  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;

  assign phasor_re = to_q15(cordic_x);
  assign phasor_im = to_q15(cordic_y);

  // ---------------------------------------------------------------------------
  // Phasors at the DMRS times
  // ---------------------------------------------------------------------------
  function automatic logic signed [15:0] at_dmrs(input logic signed [15:0] step, input logic [1:0] m);
    case (m)
      2'd0:    at_dmrs = step <<< 1;
      2'd1:    at_dmrs = (step <<< 2) + step;
      2'd2:    at_dmrs = step <<< 3;
      default: at_dmrs = (step <<< 3) + (step <<< 1) + step;
    endcase
  endfunction

  logic signed [15:0] cross_re  [0:3];     // psi at l_m
  logic signed [15:0] cross_im  [0:3];
  logic signed [15:0] dmrs_1_re [0:3];     // phi_1 at l_m
  logic signed [15:0] dmrs_1_im [0:3];
  logic signed [15:0] dmrs_2_re [0:3];
  logic signed [15:0] dmrs_2_im [0:3];

  logic [4:0] gathered;

  assign gathered = count - 5'(LATENCY);

  always_ff @(posedge clk) begin
    if (phase == GATHER && count >= 5'(LATENCY)) begin
      case (gathered[3:2])
        2'd0: begin
          cross_re[gathered[1:0]] <= phasor_re;
          cross_im[gathered[1:0]] <= phasor_im;
        end
        2'd1: begin
          dmrs_1_re[gathered[1:0]] <= phasor_re;
          dmrs_1_im[gathered[1:0]] <= phasor_im;
        end
        default: begin
          dmrs_2_re[gathered[1:0]] <= phasor_re;
          dmrs_2_im[gathered[1:0]] <= phasor_im;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Gram determinant and its reciprocal
  // ---------------------------------------------------------------------------
  logic signed [18:0] gram_re;
  logic signed [18:0] gram_im;
  logic signed [14:0] gram_q_re;           // s, Q.11
  logic signed [14:0] gram_q_im;
  logic signed [29:0] gram_square_re;
  logic signed [29:0] gram_square_im;
  logic [15:0]        det;
  logic [16:0]        recip_out;
  logic signed [17:0] recip;

  assign gram_re = 19'(cross_re[0]) + 19'(cross_re[1]) + 19'(cross_re[2]) + 19'(cross_re[3]);
  assign gram_im = -(19'(cross_im[0]) + 19'(cross_im[1]) + 19'(cross_im[2]) + 19'(cross_im[3]));

  ulrx_solver_mult #(15, 15) u_square_re (.clk(clk), .a(gram_q_re), .b(gram_q_re), .product(gram_square_re));
  ulrx_solver_mult #(15, 15) u_square_im (.clk(clk), .a(gram_q_im), .b(gram_q_im), .product(gram_square_im));

  logic signed [31:0] det_full;

  assign det_full = 32'sd32768 - ((32'(gram_square_re) + 32'(gram_square_im)) >>> 11);

  always_ff @(posedge clk) begin
    if (phase == WEIGHT && count == 5'd0) begin
      gram_q_re <= 15'(gram_re >>> 4);
      gram_q_im <= 15'(gram_im >>> 4);
    end
    if (phase == WEIGHT && count == 5'd3) begin
      det <= (det_full < 32'sd4096) ? 16'd4096 : 16'(det_full);
    end
  end

  ulrx_reciprocal u_reciprocal (
    .clk        (clk),
    .value      (det),
    .reciprocal (recip_out)
  );

  assign recip = {1'b0, recip_out};

  // ---------------------------------------------------------------------------
  // Weights, one a cycle from count 4
  // ---------------------------------------------------------------------------
  // Index k below 4 is w_1[k], from 4 up w_2[k-4].
  logic [2:0]         issue_index;
  logic [2:0]         result_index;
  logic signed [15:0] mix_a_re;
  logic signed [15:0] mix_a_im;
  logic signed [16:0] mix_b_re;
  logic signed [16:0] mix_b_im;

  assign issue_index  = 3'(count - 5'd4);
  assign result_index = 3'(count - 5'd6);

  always_comb begin
    if (!issue_index[2]) begin
      mix_a_re = 16'(gram_q_re);
      mix_a_im = 16'(gram_q_im);
      mix_b_re = 17'(dmrs_2_re[issue_index[1:0]]);
      mix_b_im = -17'(dmrs_2_im[issue_index[1:0]]);
    end else begin
      mix_a_re = 16'(gram_q_re);
      mix_a_im = -16'(gram_q_im);
      mix_b_re = 17'(dmrs_1_re[issue_index[1:0]]);
      mix_b_im = -17'(dmrs_1_im[issue_index[1:0]]);
    end
  end

  logic signed [32:0] mix_rr;
  logic signed [32:0] mix_ii;
  logic signed [32:0] mix_ri;
  logic signed [32:0] mix_ir;

  ulrx_solver_mult #(16, 17) u_mix_rr (.clk(clk), .a(mix_a_re), .b(mix_b_re), .product(mix_rr));
  ulrx_solver_mult #(16, 17) u_mix_ii (.clk(clk), .a(mix_a_im), .b(mix_b_im), .product(mix_ii));
  ulrx_solver_mult #(16, 17) u_mix_ri (.clk(clk), .a(mix_a_re), .b(mix_b_im), .product(mix_ri));
  ulrx_solver_mult #(16, 17) u_mix_ir (.clk(clk), .a(mix_a_im), .b(mix_b_re), .product(mix_ir));

  logic signed [16:0] own_re;
  logic signed [16:0] own_im;
  logic signed [22:0] adjugate_re;
  logic signed [22:0] adjugate_im;

  always_comb begin
    if (!result_index[2]) begin
      own_re = 17'(dmrs_1_re[result_index[1:0]]);
      own_im = -17'(dmrs_1_im[result_index[1:0]]);
    end else begin
      own_re = 17'(dmrs_2_re[result_index[1:0]]);
      own_im = -17'(dmrs_2_im[result_index[1:0]]);
    end
    adjugate_re = 23'(own_re) * 4 - 23'((34'(mix_rr) - 34'(mix_ii)) >>> 11);
    adjugate_im = 23'(own_im) * 4 - 23'((34'(mix_ri) + 34'(mix_ir)) >>> 11);
  end

  logic signed [40:0] weight_re_full;
  logic signed [40:0] weight_im_full;
  logic [2:0]         weight_index;

  ulrx_solver_mult #(23, 18) u_weight_re (.clk(clk), .a(adjugate_re), .b(recip), .product(weight_re_full));
  ulrx_solver_mult #(23, 18) u_weight_im (.clk(clk), .a(adjugate_im), .b(recip), .product(weight_im_full));

  assign weight_index = 3'(count - 5'd8);

  function automatic logic signed [15:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      saturate = 16'sh7FFF;
    end else if (value < -41'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'(value);
    end
  endfunction

  logic [31:0] weight [0:7];
  logic [16:0] fallback_re;
  logic [16:0] fallback_im;

  assign fallback_re = 17'(dmrs_1_re[weight_index[1:0]]) >>> 4;
  assign fallback_im = (-17'(dmrs_1_im[weight_index[1:0]])) >>> 4;

  always_ff @(posedge clk) begin
    if (phase == WEIGHT && count >= 5'd8) begin
      if (one_offset) begin
        weight[weight_index] <= weight_index[2] ? 32'd0 : {fallback_im[15:0], fallback_re[15:0]};
      end else begin
        weight[weight_index] <= {saturate(weight_im_full >>> 17), saturate(weight_re_full >>> 17)};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Leakage coefficients
  // ---------------------------------------------------------------------------
  logic signed [31:0] leak_1_full;
  logic signed [31:0] leak_2_full;
  logic [31:0]        leak_1;
  logic [31:0]        leak_2;

  ulrx_solver_mult #(16, 16) u_leak_1 (.clk(clk), .a(step_1), .b(LEAK_SCALE), .product(leak_1_full));
  ulrx_solver_mult #(16, 16) u_leak_2 (.clk(clk), .a(step_2), .b(LEAK_SCALE), .product(leak_2_full));

  assign leak_1 = leak_on ? {16'd0, 16'((leak_1_full + 32'sd16384) >>> 15)} : 32'd0;
  assign leak_2 = leak_on ? {16'd0, 16'((leak_2_full + 32'sd16384) >>> 15)} : 32'd0;

  // ---------------------------------------------------------------------------
  // Streaming of entries 0 to 51
  // ---------------------------------------------------------------------------
  logic [6:0]         issue_addr;
  logic [6:0]         next_addr;
  logic signed [15:0] accumulated;
  logic [LATENCY-1:0] pipe_valid;
  logic               load;
  logic               take_pipe;
  logic               issue;
  logic               from_pipe;

  assign from_pipe = next_addr >= 7'(COEF_PHASE_1) && next_addr < 7'(COEF_LEAK_1);

  assign load      = !coef_valid || coef_ready;
  assign take_pipe = (phase == STREAM) && load && from_pipe && pipe_valid[LATENCY-1];
  assign issue     = (phase == STREAM) && advance && issue_addr < 7'(COEF_LEAK_1);

  always_comb begin
    if (phase == STREAM) begin
      advance = !pipe_valid[LATENCY-1] || take_pipe;
    end else begin
      advance = 1'b1;
    end
  end

  logic signed [15:0] stream_step;

  always_comb begin
    if (issue_addr < 7'(COEF_PHASE_2)) begin
      stream_step = step_1;
    end else if (issue_addr < 7'(COEF_CROSS)) begin
      stream_step = step_2;
    end else begin
      stream_step = step_1 - step_2;
    end
  end

  always_comb begin
    angle = accumulated;
    if (phase == GATHER) begin
      case (count[3:2])
        2'd0:    angle = at_dmrs(step_1 - step_2, count[1:0]);
        2'd1:    angle = at_dmrs(step_1, count[1:0]);
        default: angle = at_dmrs(step_2, count[1:0]);
      endcase
    end
  end

  logic [31:0] stream_data;

  always_comb begin
    if (next_addr < 7'(COEF_PHASE_1)) begin
      stream_data = weight[next_addr[2:0]];
    end else if (next_addr < 7'(COEF_PHASE_2)) begin
      stream_data = {phasor_im, phasor_re};
    end else if (next_addr < 7'(COEF_LEAK_1)) begin
      stream_data = one_offset ? 32'd0 : {phasor_im, phasor_re};
    end else if (next_addr == 7'(COEF_LEAK_1)) begin
      stream_data = leak_1;
    end else begin
      stream_data = leak_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      count      <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      coef_valid <= 1'b0;
      coef_addr  <= '0;
      coef_data  <= '0;
      pipe_valid <= '0;
      issue_addr <= '0;
      next_addr  <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= GATHER;
            count      <= '0;
            busy       <= 1'b1;
            step_1     <= omega_1;
            step_2     <= fallback ? 16'sd0 : omega_2;
            one_offset <= fallback;
            leak_on    <= leak_enable;
          end
        end
        GATHER: begin
          count <= count + 5'd1;
          if (count == 5'(LATENCY + 11)) begin
            phase <= WEIGHT;
            count <= '0;
          end
        end
        WEIGHT: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            phase       <= STREAM;
            pipe_valid  <= '0;
            issue_addr  <= 7'(COEF_PHASE_1);
            next_addr   <= '0;
            accumulated <= '0;
          end
        end
        STREAM: begin
          if (advance) begin
            pipe_valid <= {pipe_valid[LATENCY-2:0], issue};
          end
          if (issue) begin
            issue_addr <= issue_addr + 7'd1;
            if (issue_addr == 7'(COEF_PHASE_2 - 1) || issue_addr == 7'(COEF_CROSS - 1)) begin
              accumulated <= '0;
            end else begin
              accumulated <= accumulated + stream_step;
            end
          end
          if (load) begin
            if (next_addr < 7'(COEF_ENTRIES) && (take_pipe || !from_pipe)) begin
              coef_valid <= 1'b1;
              coef_addr  <= next_addr;
              coef_data  <= stream_data;
              next_addr  <= next_addr + 7'd1;
            end else begin
              coef_valid <= 1'b0;
            end
            if (coef_valid && coef_addr == 7'(COEF_LEAK_2)) begin
              phase <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
