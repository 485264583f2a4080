// =============================================================================
// ulrx_coef_gen.sv : LS weights, phase terms and leakage coefficients
// =============================================================================

module ulrx_coef_gen
  import ulrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  output logic               done,
  output logic               mult_enable,
  output logic signed [17:0] mult_a,
  output logic signed [17:0] mult_b,
  output logic signed [17:0] mult_c,
  output logic signed [17:0] mult_d,
  output logic               mult_subtract,
  input  logic signed [36:0] mult_product,
  output logic [15:0]        recip_value,
  input  logic [16:0]        recip_result,
  output logic [15:0]        phasor_angle,
  input  logic signed [15:0] phasor_cosine,
  input  logic signed [15:0] phasor_sine
);

  // ---------------------------------------------------------------------------
  // Program steps
  // ---------------------------------------------------------------------------
  // A phasor issued at step k is ready at k + 6. Weight m takes the period of
  // 10 steps from WEIGHT_FIRST + 10 m and finishes in the next period.
  localparam int                 GATHER_FIRST = 2;
  localparam int                 GATHER_LAST  = 8;
  localparam int                 SQUARE_STEP  = 15;
  localparam int                 WEIGHT_FIRST = 10;
  localparam int                 WEIGHT_LAST  = 99;
  localparam int                 STREAM_FIRST = 96;
  localparam int                 STREAM_LAST  = 178;
  localparam int                 LEAK_STEP    = 181;
  localparam int                 LEAK_ENTRY   = 185;
  localparam int                 LAST_STEP    = 187;
  localparam logic signed [17:0] LEAK_SCALE   = 18'sd15308;   // 2^15 x (4096 / 4384) / 2

  logic               running;
  logic [7:0]         step;
  logic               hold;
  logic               advance;
  logic signed [15:0] step_1;
  logic signed [15:0] step_2;
  logic signed [15:0] step_cross;
  logic               one_offset;
  logic               leak_on;

  assign hold    = coef_valid && !coef_ready;
  assign advance = running && !hold;

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------
  // Lane a of the solver's dot-product unit, a b +- c d, lent while the
  // solver is idle. A sum is ready two enabled cycles after its operands.
  logic signed [36:0] product;

  assign mult_enable = advance;
  assign product     = mult_product;

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------
  // Gathering walks (Omega_1 - Omega_2) l over the DMRS symbols l = 2, 5, 8,
  // 11. Weight m forms Omega_i l_m directly as (8 or 2) Omega_i + (3 or 0)
  // Omega_i, with l_m = 2 + 3m. Streaming walks Omega_1 l, Omega_2 l and
  // (Omega_1 - Omega_2) l over l = 0 to 13.
  logic               issue;
  logic               in_weights;
  logic [3:0]         slot;
  logic [3:0]         period;
  logic               second;
  logic               weight_issue;
  logic [5:0]         item;
  logic [5:0]         next_item;
  logic signed [15:0] phase;
  logic signed [15:0] stride;
  logic signed [15:0] dmrs_step;
  logic signed [15:0] dmrs_phase;          // Omega_i l_m
  logic signed [15:0] issue_phase;

  assign in_weights   = step >= 8'(WEIGHT_FIRST) && step <= 8'(WEIGHT_LAST);
  assign second       = period[2];
  assign weight_issue = in_weights && period < 4'd8 && (slot == 4'd0 || slot == 4'd2);
  assign issue        = advance
                     && ((!step[0] && step >= 8'(GATHER_FIRST) && step <= 8'(GATHER_LAST))
                      || weight_issue
                      || (!step[0] && step >= 8'(STREAM_FIRST) && step <= 8'(STREAM_LAST)));
  assign next_item    = item + 6'd1;

  // slot 0 issues the phasor multiplied with s, slot 2 the weight's own one
  assign dmrs_step  = (second ^ slot[1]) ? step_1 : step_2;
  assign dmrs_phase = (period[1] ? dmrs_step <<< 3 : dmrs_step <<< 1)
                    + (period[0] ? dmrs_step + (dmrs_step <<< 1) : 16'sd0);

  always_comb begin
    issue_phase = phase;
    if (weight_issue) begin
      issue_phase = dmrs_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step == 8'd0) begin
      item   <= '0;
      phase  <= step_cross <<< 1;
      stride <= step_cross + (step_cross <<< 1);
    end else if (issue && !weight_issue) begin
      item <= next_item;
      case (next_item)
        6'd4: begin
          phase  <= '0;
          stride <= step_1;
        end
        6'd18: begin
          phase  <= '0;
          stride <= step_2;
        end
        6'd32: begin
          phase  <= '0;
          stride <= step_cross;
        end
        default: phase <= phase + stride;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (step == 8'(WEIGHT_FIRST - 1)) begin
        slot   <= '0;
        period <= '0;
      end else if (slot == 4'd9) begin
        slot   <= '0;
        period <= period + 4'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phasors
  // ---------------------------------------------------------------------------
  // The solver's phasor unit, lent with the multiplier, registers the issued
  // angle and returns exp(j angle) four enabled cycles later, so the phasor
  // is written in stage 5 and used from stage 6.
  logic [6:1]         stage;
  logic               result_clk;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (advance) begin
      stage <= {stage[5:1], issue};
    end
  end

  ulrx_icg u_result_gate (
    .clk         (clk),
    .enable      (advance && stage[5]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  assign phasor_angle = issue_phase;

  always_ff @(posedge result_clk) begin
    result_re <= phasor_cosine;
    result_im <= phasor_sine;
  end

  // ---------------------------------------------------------------------------
  // Gram sum
  // ---------------------------------------------------------------------------
  logic signed [18:0] gram_re;             // s = sum of conj(psi[l_m])
  logic signed [18:0] gram_im;
  logic signed [17:0] gram_q_re;           // s, Q.11
  logic signed [17:0] gram_q_im;

  assign gram_q_re = 18'(gram_re >>> 4);
  assign gram_q_im = 18'(gram_im >>> 4);

  always_ff @(posedge clk) begin
    if (advance && stage[6] && step <= 8'(GATHER_LAST + 6)) begin
      gram_re <= (step == 8'(GATHER_FIRST + 6)) ? 19'(result_re) : gram_re + 19'(result_re);
      gram_im <= (step == 8'(GATHER_FIRST + 6)) ? -19'(result_im) : gram_im - 19'(result_im);
    end
  end

  // ---------------------------------------------------------------------------
  // Gram determinant, its reciprocal and the leakage coefficients
  // ---------------------------------------------------------------------------
  logic signed [20:0] magnitude;
  logic signed [17:0] gram_negated_im;     // -s_im, Q.11
  logic signed [22:0] leak_full;
  logic [15:0]        det;
  logic signed [17:0] recip;
  logic [15:0]        leak_1;
  logic [15:0]        leak_2;
  logic signed [32:0] det_full;

  assign det_full  = 33'sd32768 - 33'(magnitude);
  assign leak_full = 23'((product + 37'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (step == 8'(SQUARE_STEP + 2)) begin
        magnitude <= 21'(product >>> 11);
      end
      if (step == 8'(SQUARE_STEP + 3)) begin
        gram_negated_im <= 18'(product);
      end
      if (step == 8'(SQUARE_STEP + 4)) begin
        if (magnitude > 21'sd28672) begin
          det <= 16'd4096;
        end else if (magnitude < -21'sd32767) begin
          det <= 16'hFFFF;
        end else begin
          det <= 16'(det_full);
        end
      end
      if (step == 8'(LEAK_STEP + 2)) begin
        leak_1 <= 16'(leak_full);
      end
      if (step == 8'(LEAK_STEP + 3)) begin
        leak_2 <= 16'(leak_full);
      end
    end
  end

  // The solver's reciprocal unit returns 1/det four cycles after det, well
  // before the weights use it.
  assign recip_value = det;
  assign recip       = {1'b0, recip_result};

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------
  // Weight m below 4 is w_1[m] = (4 conj(phi_1) - s conj(phi_2)) r, from 4 up
  // w_2[m - 4] = (4 conj(phi_2) - conj(s) conj(phi_1)) r, at l = l_m. In its
  // own period a weight issues its two phasors (slots 0 and 2), keeps the
  // other one (slot 6) and its own one (slot 8) and multiplies the other one
  // with s or conj(s) on both products of the lane (slots 7 and 8), which
  // gives the real and the imaginary part of the mix. n follows from each
  // part when it arrives (slot 9 and the next period's slot 0). The next
  // period multiplies n with r (slots 5 and 6) and writes the entry (slot 9).
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] other_re;
  logic signed [15:0] other_im;
  logic               pattern;
  logic               finishing;
  logic signed [19:0] adjugate_re;
  logic signed [19:0] adjugate_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [33:0] mix_product;
  logic signed [15:0] weight_value;
  logic [16:0]        one_re;
  logic [16:0]        one_im;

  assign finishing   = in_weights && period != 4'd0;
  assign mix_product = 34'(product);
  assign one_re      = 17'(own_re) >>> 4;
  assign one_im      = (-17'(own_im)) >>> 4;

  function automatic logic signed [15:0] saturate(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      saturate = 16'sh7FFF;
    end else if (value < -37'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'(value);
    end
  endfunction

  assign weight_value = saturate(product >>> 15);

  // Each register loads through a clock gate enabled in its slots
  localparam int ADJUGATE_RE = 0;
  localparam int ADJUGATE_IM = 1;
  localparam int OTHER       = 2;
  localparam int OWN         = 3;
  localparam int WEIGHT_RE   = 4;
  localparam int WEIGHT_IM   = 5;

  logic       weight_step;
  logic       closing;
  logic [5:0] weight_load;
  logic [5:0] weight_clk;

  assign weight_step = advance && in_weights;
  assign closing     = weight_step && finishing;

  assign weight_load[ADJUGATE_RE] = weight_step && slot == 4'd9;
  assign weight_load[ADJUGATE_IM] = closing && slot == 4'd0;
  assign weight_load[OTHER]       = weight_step && slot == 4'd6;
  assign weight_load[OWN]         = weight_step && slot == 4'd8;
  assign weight_load[WEIGHT_RE]   = closing && slot == 4'd7;
  assign weight_load[WEIGHT_IM]   = closing && slot == 4'd8;

  for (genvar k = 0; k < 6; k++) begin : gen_weight_gate
    ulrx_icg u_gate (
      .clk         (clk),
      .enable      (weight_load[k]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[k])
    );
  end

  always_ff @(posedge weight_clk[ADJUGATE_RE]) begin
    adjugate_re <= (20'(own_re) <<< 2) - 20'(mix_product >>> 11);
  end

  always_ff @(posedge weight_clk[ADJUGATE_IM]) begin
    adjugate_im <= -(20'(own_im) <<< 2) - 20'(mix_product >>> 11);
  end

  always_ff @(posedge weight_clk[OTHER]) begin
    other_re <= result_re;
    other_im <= result_im;
  end

  always_ff @(posedge weight_clk[OWN]) begin
    own_re <= result_re;
    own_im <= result_im;
  end

  always_ff @(posedge weight_clk[WEIGHT_RE]) begin
    if (!one_offset) begin
      weight_re <= weight_value;
    end else begin
      weight_re <= pattern ? 16'sd0 : 16'(one_re);
    end
  end

  always_ff @(posedge weight_clk[WEIGHT_IM]) begin
    if (!one_offset) begin
      weight_im <= weight_value;
    end else begin
      weight_im <= pattern ? 16'sd0 : 16'(one_im);
    end
  end

  always_ff @(posedge clk) begin
    if (weight_step && slot == 4'd9) begin
      pattern <= second;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------
  // The selects are registered from the next step and slot, so only a
  // one-hot AND-OR sits in front of the multiplier.
  logic [7:0] step_next;
  logic [3:0] slot_next;
  logic       running_next;
  logic       weights_next;
  logic       pick_square;
  logic       pick_negate;
  logic       pick_leak_1;
  logic       pick_leak_2;
  logic       pick_slot [5:8];
  logic       pick_conjugate;

  always_comb begin
    running_next = running;
    step_next    = step;
    slot_next    = slot;
    if (!running) begin
      running_next = start;
      step_next    = '0;
    end else if (!hold) begin
      if (step != 8'(LAST_STEP)) begin
        step_next = step + 8'd1;
      end
      if (coef_valid && coef_ready && coef_addr == 7'(COEF_LEAK_2)) begin
        running_next = 1'b0;
      end
    end
    if (advance) begin
      if (step == 8'(WEIGHT_FIRST - 1) || slot == 4'd9) begin
        slot_next = '0;
      end else begin
        slot_next = slot + 4'd1;
      end
    end
  end

  assign weights_next = step_next >= 8'(WEIGHT_FIRST) && step_next <= 8'(WEIGHT_LAST);

  // Step 15 forms |s|^2 on both products and step 16 negates s_im for
  // conj(s). Slot 7 gives the real part of the mix, with the second product
  // subtracted for conj(s), and slot 8 the imaginary part, whose first
  // product takes -s_im for conj(s). A slot 7 always follows a slot 6 of the
  // same period, so period[2] is already that of the next step.
  assign mult_subtract = running_next
                      && (step_next == 8'(SQUARE_STEP + 1)
                       || (weights_next && slot_next == 4'd7 && period[2])
                       || (weights_next && slot_next == 4'd8));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_square    <= 1'b0;
      pick_negate    <= 1'b0;
      pick_leak_1    <= 1'b0;
      pick_leak_2    <= 1'b0;
      pick_conjugate <= 1'b0;
      for (int k = 5; k <= 8; k++) begin
        pick_slot[k] <= 1'b0;
      end
    end else begin
      pick_square    <= running_next && step_next == 8'(SQUARE_STEP);
      pick_negate    <= running_next && step_next == 8'(SQUARE_STEP + 1);
      pick_leak_1    <= running_next && step_next == 8'(LEAK_STEP);
      pick_leak_2    <= running_next && step_next == 8'(LEAK_STEP + 1);
      pick_conjugate <= period[2];
      for (int k = 5; k <= 8; k++) begin
        pick_slot[k] <= running_next && weights_next && slot_next == 4'(k)
                     && step_next != 8'(SQUARE_STEP) && step_next != 8'(SQUARE_STEP + 1);
      end
    end
  end

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    pick18 = select ? value : '0;
  endfunction

  assign mult_a = pick18(pick_square, gram_q_re)
                | pick18(pick_leak_1, 18'(step_1))
                | pick18(pick_leak_2, 18'(step_2))
                | pick18(pick_slot[5], 18'(adjugate_re >>> 2))
                | pick18(pick_slot[6], 18'(adjugate_im >>> 2))
                | pick18(pick_slot[7] || pick_slot[8], 18'(other_re));
  assign mult_b = pick18(pick_square || pick_slot[7], gram_q_re)
                | pick18(pick_leak_1 || pick_leak_2, LEAK_SCALE)
                | pick18(pick_slot[5] || pick_slot[6], recip)
                | pick18(pick_slot[8] && !pick_conjugate, gram_q_im)
                | pick18(pick_slot[8] && pick_conjugate, gram_negated_im);
  assign mult_c = pick18(pick_square || pick_negate, gram_q_im)
                | pick18(pick_slot[7] || pick_slot[8], 18'(other_im));
  assign mult_d = pick18(pick_square || pick_slot[7], gram_q_im)
                | pick18(pick_negate, 18'sd1)
                | pick18(pick_slot[8], gram_q_re);

  // ---------------------------------------------------------------------------
  // Entries 0 to 51
  // ---------------------------------------------------------------------------
  logic        produce;
  logic [31:0] entry;
  logic [6:0]  next_addr;

  always_comb begin
    produce = 1'b0;
    entry   = '0;
    if (finishing && slot == 4'd9) begin
      produce = 1'b1;
    end
    if (stage[6] && step >= 8'(STREAM_FIRST)) begin
      produce = 1'b1;
    end
    if (step == 8'(LEAK_ENTRY) || step == 8'(LEAK_ENTRY + 1)) begin
      produce = 1'b1;
    end

    if (next_addr < 7'(COEF_PHASE_1)) begin
      entry = {weight_im, weight_re};
    end else if (next_addr < 7'(COEF_PHASE_2) || (next_addr < 7'(COEF_LEAK_1) && !one_offset)) begin
      entry = {result_im, result_re};
    end else if (next_addr == 7'(COEF_LEAK_1) && leak_on) begin
      entry = {16'd0, leak_1};
    end else if (next_addr == 7'(COEF_LEAK_2) && leak_on) begin
      entry = {16'd0, leak_2};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      step       <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      coef_valid <= 1'b0;
      coef_addr  <= '0;
      coef_data  <= '0;
      next_addr  <= '0;
    end else begin
      done <= 1'b0;
      if (!running) begin
        if (start) begin
          running    <= 1'b1;
          busy       <= 1'b1;
          step       <= '0;
          next_addr  <= '0;
          step_1     <= omega_1;
          step_2     <= fallback ? 16'sd0 : omega_2;
          step_cross <= fallback ? omega_1 : omega_1 - omega_2;
          one_offset <= fallback;
          leak_on    <= leak_enable;
        end
      end else begin
        if (!hold) begin
          coef_valid <= produce;
          if (produce) begin
            coef_addr <= next_addr;
            coef_data <= entry;
            next_addr <= next_addr + 7'd1;
          end
          if (step != 8'(LAST_STEP)) begin
            step <= step + 8'd1;
          end
        end
        if (coef_valid && coef_ready && coef_addr == 7'(COEF_LEAK_2)) begin
          running <= 1'b0;
          busy    <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
