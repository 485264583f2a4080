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
  input  logic signed [36:0] mult_product,
  output logic [15:0]        recip_value,
  input  logic [16:0]        recip_result
);

  // ---------------------------------------------------------------------------
  // Program steps
  // ---------------------------------------------------------------------------
  // A phasor issued at step k uses the multiplier at k + 1 and k + 2 and is
  // ready at k + 6. Weight m takes the period of 10 steps from WEIGHT_FIRST +
  // 10 m and finishes in the next period, so the multiplier is busy in all
  // ten slots of a period.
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
  localparam logic signed [17:0] TWO_PI_Q8    = 18'sd1608;    // round(2 pi 2^8)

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
  // Quarter-wave sine table, round(sin(i pi / 256) 2^16)
  // ---------------------------------------------------------------------------
  function automatic logic [16:0] sine_entry(input logic [7:0] i);
    case (i)
      8'd0:   sine_entry = 17'd0;
      8'd1:   sine_entry = 17'd804;
      8'd2:   sine_entry = 17'd1608;
      8'd3:   sine_entry = 17'd2412;
      8'd4:   sine_entry = 17'd3216;
      8'd5:   sine_entry = 17'd4019;
      8'd6:   sine_entry = 17'd4821;
      8'd7:   sine_entry = 17'd5623;
      8'd8:   sine_entry = 17'd6424;
      8'd9:   sine_entry = 17'd7224;
      8'd10:  sine_entry = 17'd8022;
      8'd11:  sine_entry = 17'd8820;
      8'd12:  sine_entry = 17'd9616;
      8'd13:  sine_entry = 17'd10411;
      8'd14:  sine_entry = 17'd11204;
      8'd15:  sine_entry = 17'd11996;
      8'd16:  sine_entry = 17'd12785;
      8'd17:  sine_entry = 17'd13573;
      8'd18:  sine_entry = 17'd14359;
      8'd19:  sine_entry = 17'd15143;
      8'd20:  sine_entry = 17'd15924;
      8'd21:  sine_entry = 17'd16703;
      8'd22:  sine_entry = 17'd17479;
      8'd23:  sine_entry = 17'd18253;
      8'd24:  sine_entry = 17'd19024;
      8'd25:  sine_entry = 17'd19792;
      8'd26:  sine_entry = 17'd20557;
      8'd27:  sine_entry = 17'd21320;
      8'd28:  sine_entry = 17'd22078;
      8'd29:  sine_entry = 17'd22834;
      8'd30:  sine_entry = 17'd23586;
      8'd31:  sine_entry = 17'd24335;
      8'd32:  sine_entry = 17'd25080;
      8'd33:  sine_entry = 17'd25821;
      8'd34:  sine_entry = 17'd26558;
      8'd35:  sine_entry = 17'd27291;
      8'd36:  sine_entry = 17'd28020;
      8'd37:  sine_entry = 17'd28745;
      8'd38:  sine_entry = 17'd29466;
      8'd39:  sine_entry = 17'd30182;
      8'd40:  sine_entry = 17'd30893;
      8'd41:  sine_entry = 17'd31600;
      8'd42:  sine_entry = 17'd32303;
      8'd43:  sine_entry = 17'd33000;
      8'd44:  sine_entry = 17'd33692;
      8'd45:  sine_entry = 17'd34380;
      8'd46:  sine_entry = 17'd35062;
      8'd47:  sine_entry = 17'd35738;
      8'd48:  sine_entry = 17'd36410;
      8'd49:  sine_entry = 17'd37076;
      8'd50:  sine_entry = 17'd37736;
      8'd51:  sine_entry = 17'd38391;
      8'd52:  sine_entry = 17'd39040;
      8'd53:  sine_entry = 17'd39683;
      8'd54:  sine_entry = 17'd40320;
      8'd55:  sine_entry = 17'd40951;
      8'd56:  sine_entry = 17'd41576;
      8'd57:  sine_entry = 17'd42194;
      8'd58:  sine_entry = 17'd42806;
      8'd59:  sine_entry = 17'd43412;
      8'd60:  sine_entry = 17'd44011;
      8'd61:  sine_entry = 17'd44604;
      8'd62:  sine_entry = 17'd45190;
      8'd63:  sine_entry = 17'd45769;
      8'd64:  sine_entry = 17'd46341;
      8'd65:  sine_entry = 17'd46906;
      8'd66:  sine_entry = 17'd47464;
      8'd67:  sine_entry = 17'd48015;
      8'd68:  sine_entry = 17'd48559;
      8'd69:  sine_entry = 17'd49095;
      8'd70:  sine_entry = 17'd49624;
      8'd71:  sine_entry = 17'd50146;
      8'd72:  sine_entry = 17'd50660;
      8'd73:  sine_entry = 17'd51166;
      8'd74:  sine_entry = 17'd51665;
      8'd75:  sine_entry = 17'd52156;
      8'd76:  sine_entry = 17'd52639;
      8'd77:  sine_entry = 17'd53114;
      8'd78:  sine_entry = 17'd53581;
      8'd79:  sine_entry = 17'd54040;
      8'd80:  sine_entry = 17'd54491;
      8'd81:  sine_entry = 17'd54934;
      8'd82:  sine_entry = 17'd55368;
      8'd83:  sine_entry = 17'd55794;
      8'd84:  sine_entry = 17'd56212;
      8'd85:  sine_entry = 17'd56621;
      8'd86:  sine_entry = 17'd57022;
      8'd87:  sine_entry = 17'd57414;
      8'd88:  sine_entry = 17'd57798;
      8'd89:  sine_entry = 17'd58172;
      8'd90:  sine_entry = 17'd58538;
      8'd91:  sine_entry = 17'd58896;
      8'd92:  sine_entry = 17'd59244;
      8'd93:  sine_entry = 17'd59583;
      8'd94:  sine_entry = 17'd59914;
      8'd95:  sine_entry = 17'd60235;
      8'd96:  sine_entry = 17'd60547;
      8'd97:  sine_entry = 17'd60851;
      8'd98:  sine_entry = 17'd61145;
      8'd99:  sine_entry = 17'd61429;
      8'd100: sine_entry = 17'd61705;
      8'd101: sine_entry = 17'd61971;
      8'd102: sine_entry = 17'd62228;
      8'd103: sine_entry = 17'd62476;
      8'd104: sine_entry = 17'd62714;
      8'd105: sine_entry = 17'd62943;
      8'd106: sine_entry = 17'd63162;
      8'd107: sine_entry = 17'd63372;
      8'd108: sine_entry = 17'd63572;
      8'd109: sine_entry = 17'd63763;
      8'd110: sine_entry = 17'd63944;
      8'd111: sine_entry = 17'd64115;
      8'd112: sine_entry = 17'd64277;
      8'd113: sine_entry = 17'd64429;
      8'd114: sine_entry = 17'd64571;
      8'd115: sine_entry = 17'd64704;
      8'd116: sine_entry = 17'd64827;
      8'd117: sine_entry = 17'd64940;
      8'd118: sine_entry = 17'd65043;
      8'd119: sine_entry = 17'd65137;
      8'd120: sine_entry = 17'd65220;
      8'd121: sine_entry = 17'd65294;
      8'd122: sine_entry = 17'd65358;
      8'd123: sine_entry = 17'd65413;
      8'd124: sine_entry = 17'd65457;
      8'd125: sine_entry = 17'd65492;
      8'd126: sine_entry = 17'd65516;
      8'd127: sine_entry = 17'd65531;
      8'd128: sine_entry = 17'd65536;
      default: sine_entry = 17'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------
  // Product 0 of the solver's dot-product unit, lent while the solver is
  // idle. A product is ready two enabled cycles after its operands.
  logic signed [36:0] product;

  assign mult_enable = advance;
  assign product     = mult_product;

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------
  // Gathering walks (Omega_1 - Omega_2) l over the DMRS symbols l = 2, 5, 8,
  // 11. Each weight takes Omega_1 l_m and Omega_2 l_m from its own pair of
  // registers. Streaming walks Omega_1 l, Omega_2 l and (Omega_1 - Omega_2) l
  // over l = 0 to 13.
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
  logic signed [15:0] dmrs_phase_1;        // Omega_1 l_m
  logic signed [15:0] dmrs_phase_2;        // Omega_2 l_m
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
  always_comb begin
    issue_phase = phase;
    if (weight_issue) begin
      issue_phase = (second ^ slot[1]) ? dmrs_phase_1 : dmrs_phase_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step == 8'd0) begin
      item         <= '0;
      phase        <= step_cross <<< 1;
      stride       <= step_cross + (step_cross <<< 1);
      dmrs_phase_1 <= step_1 <<< 1;
      dmrs_phase_2 <= step_2 <<< 1;
    end else if (issue && weight_issue) begin
      if (slot == 4'd2 && period == 4'd3) begin
        dmrs_phase_1 <= step_1 <<< 1;
        dmrs_phase_2 <= step_2 <<< 1;
      end else if (slot == 4'd2) begin
        dmrs_phase_1 <= dmrs_phase_1 + step_1 + (step_1 <<< 1);
        dmrs_phase_2 <= dmrs_phase_2 + step_2 + (step_2 <<< 1);
      end
    end else if (issue) begin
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
  // Phasor pipeline
  // ---------------------------------------------------------------------------
  // The table gives sin a and cos a at the nearest of 128 points a quarter
  // turn, and one product each corrects them to the exact phase:
  // cos(a + d) = cos a - d sin a, sin(a + d) = sin a + d cos a.
  logic [6:1]         stage;
  logic [1:0]         quadrant [1:5];
  logic [7:0]         index;
  logic [7:0]         index_hold;
  logic signed [6:0]  offset;
  logic signed [17:0] offset_scaled;
  logic [16:0]        sine_hold;
  logic [16:0]        sine_keep;
  logic [16:0]        cosine_hold;
  logic [16:0]        table_value;
  logic signed [17:0] x_hold;
  logic signed [17:0] y_hold;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign index       = 8'((15'(issue_phase[13:0]) + 15'd64) >> 7);
  assign offset      = issue_phase[6:0];
  assign table_value = sine_entry(stage[1] ? 8'd128 - index_hold : index);

  function automatic logic signed [15:0] to_q15(input logic signed [17:0] value,
                                               input logic              negate);
    logic signed [18:0] rounded;
    if (negate) begin
      rounded = (19'(~value) + 19'sd2) >>> 1;
    end else begin
      rounded = (19'(value) + 19'sd1) >>> 1;
    end
    if (rounded > 19'sd32767) begin
      to_q15 = 16'sh7FFF;
    end else if (rounded < -19'sd32768) begin
      to_q15 = 16'sh8000;
    end else begin
      to_q15 = 16'(rounded);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (advance) begin
      stage <= {stage[5:1], issue};
    end
  end

  // Each stage loads through its own clock gate, the issue stage included
  logic [5:0] stage_load;
  logic [5:0] stage_clk;

  assign stage_load = {stage[5:1] & {5{advance}}, issue};

  for (genvar k = 0; k < 6; k++) begin : gen_stage_gate
    ulrx_icg u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    sine_hold     <= table_value;
    index_hold    <= index;
    offset_scaled <= 18'(offset) * TWO_PI_Q8;
  end

  always_ff @(posedge stage_clk[1]) begin
    cosine_hold <= table_value;
  end

  always_ff @(posedge stage_clk[2]) begin
    sine_keep <= sine_hold;
  end

  always_ff @(posedge stage_clk[3]) begin
    x_hold <= 18'(cosine_hold) - 18'(product >>> 24);
  end

  always_ff @(posedge stage_clk[4]) begin
    y_hold <= 18'(sine_keep) + 18'(product >>> 24);
  end

  always_ff @(posedge stage_clk[5]) begin
    result_re <= to_q15(quadrant[5][0] ? y_hold : x_hold, quadrant[5] == 2'd1 || quadrant[5] == 2'd2);
    result_im <= to_q15(quadrant[5][0] ? x_hold : y_hold, quadrant[5][1]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (issue) begin
        quadrant[1] <= issue_phase[15:14];
      end
      for (int k = 2; k <= 5; k++) begin
        quadrant[k] <= quadrant[k-1];
      end
    end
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
  logic signed [30:0] square_hold;
  logic signed [20:0] magnitude;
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
        square_hold <= 31'(product);
      end
      if (step == 8'(SQUARE_STEP + 3)) begin
        magnitude <= 21'((32'(square_hold) + 32'(product)) >>> 11);
      end
      if (step == 8'(SQUARE_STEP + 4)) begin
        if (det_full < 33'sd4096) begin
          det <= 16'd4096;
        end else if (det_full > 33'sd65535) begin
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
  // with s (slots 7 to 9 and 0). The next period forms n (slots 1 and 3),
  // multiplies it with r (slots 5 and 6) and writes the entry (slot 9).
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] other_re;
  logic signed [15:0] other_im;
  logic               pattern;
  logic               finishing;
  logic signed [33:0] mix_re;
  logic signed [33:0] mix_im;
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
  localparam int MIX_RE      = 0;
  localparam int MIX_IM      = 1;
  localparam int ADJUGATE_RE = 2;
  localparam int ADJUGATE_IM = 3;
  localparam int OTHER       = 4;
  localparam int OWN         = 5;
  localparam int WEIGHT_RE   = 6;
  localparam int WEIGHT_IM   = 7;

  logic       weight_step;
  logic       closing;
  logic [7:0] weight_load;
  logic [7:0] weight_clk;

  assign weight_step = advance && in_weights;
  assign closing     = weight_step && finishing;

  assign weight_load[MIX_RE]      = (closing && slot == 4'd0) || (weight_step && slot == 4'd9);
  assign weight_load[MIX_IM]      = closing && (slot == 4'd1 || slot == 4'd2);
  assign weight_load[ADJUGATE_RE] = closing && slot == 4'd1;
  assign weight_load[ADJUGATE_IM] = closing && slot == 4'd3;
  assign weight_load[OTHER]       = weight_step && slot == 4'd6;
  assign weight_load[OWN]         = weight_step && slot == 4'd8;
  assign weight_load[WEIGHT_RE]   = closing && slot == 4'd7;
  assign weight_load[WEIGHT_IM]   = closing && slot == 4'd8;

  for (genvar k = 0; k < 8; k++) begin : gen_weight_gate
    ulrx_icg u_gate (
      .clk         (clk),
      .enable      (weight_load[k]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[k])
    );
  end

  always_ff @(posedge weight_clk[MIX_RE]) begin
    if (slot == 4'd9) begin
      mix_re <= mix_product;
    end else begin
      mix_re <= pattern ? mix_re - mix_product : mix_re + mix_product;
    end
  end

  always_ff @(posedge weight_clk[MIX_IM]) begin
    if (slot == 4'd1) begin
      mix_im <= -mix_product;
    end else begin
      mix_im <= pattern ? mix_im - mix_product : mix_im + mix_product;
    end
  end

  always_ff @(posedge weight_clk[ADJUGATE_RE]) begin
    adjugate_re <= (20'(own_re) <<< 2) - 20'(mix_re >>> 11);
  end

  always_ff @(posedge weight_clk[ADJUGATE_IM]) begin
    adjugate_im <= -(20'(own_im) <<< 2) - 20'(mix_im >>> 11);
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
  // The selects are registered from the next step, slot and phasor stage, so
  // only a one-hot AND-OR sits in front of the multiplier. A phasor product
  // takes priority over the step and weight products, as in the schedule.
  logic [7:0] step_next;
  logic [3:0] slot_next;
  logic [2:1] stage_next;
  logic       running_next;
  logic       weights_next;
  logic       phasor_next;
  logic       pick_square_re;
  logic       pick_square_im;
  logic       pick_leak_1;
  logic       pick_leak_2;
  logic       pick_slot [0:9];

  always_comb begin
    running_next = running;
    step_next    = step;
    slot_next    = slot;
    stage_next   = stage[2:1];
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
      stage_next = {stage[1], issue};
      if (step == 8'(WEIGHT_FIRST - 1) || slot == 4'd9) begin
        slot_next = '0;
      end else begin
        slot_next = slot + 4'd1;
      end
    end
  end

  assign weights_next = step_next >= 8'(WEIGHT_FIRST) && step_next <= 8'(WEIGHT_LAST);
  assign phasor_next  = stage_next[1] || stage_next[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_square_re <= 1'b0;
      pick_square_im <= 1'b0;
      pick_leak_1    <= 1'b0;
      pick_leak_2    <= 1'b0;
      for (int k = 0; k < 10; k++) begin
        pick_slot[k] <= 1'b0;
      end
    end else begin
      pick_square_re <= running_next && !phasor_next && step_next == 8'(SQUARE_STEP);
      pick_square_im <= running_next && !phasor_next && step_next == 8'(SQUARE_STEP + 1);
      pick_leak_1    <= running_next && !phasor_next && step_next == 8'(LEAK_STEP);
      pick_leak_2    <= running_next && !phasor_next && step_next == 8'(LEAK_STEP + 1);
      for (int k = 0; k < 10; k++) begin
        pick_slot[k] <= running_next && !phasor_next && weights_next && slot_next == 4'(k)
                     && step_next != 8'(SQUARE_STEP) && step_next != 8'(SQUARE_STEP + 1);
      end
    end
  end

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    pick18 = select ? value : '0;
  endfunction

  assign mult_a = pick18(stage[1], 18'(sine_hold))
                | pick18(stage[2], 18'(cosine_hold))
                | pick18(pick_square_re, gram_q_re)
                | pick18(pick_square_im, gram_q_im)
                | pick18(pick_leak_1, 18'(step_1))
                | pick18(pick_leak_2, 18'(step_2))
                | pick18(pick_slot[0] || pick_slot[7], 18'(other_re))
                | pick18(pick_slot[5], 18'(adjugate_re >>> 2))
                | pick18(pick_slot[6], 18'(adjugate_im >>> 2))
                | pick18(pick_slot[8] || pick_slot[9], 18'(other_im));
  assign mult_b = pick18(stage[1] || stage[2], offset_scaled)
                | pick18(pick_square_re, gram_q_re)
                | pick18(pick_square_im, gram_q_im)
                | pick18(pick_leak_1 || pick_leak_2, LEAK_SCALE)
                | pick18(pick_slot[0] || pick_slot[8], gram_q_im)
                | pick18(pick_slot[5] || pick_slot[6], recip)
                | pick18(pick_slot[7] || pick_slot[9], gram_q_re);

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
