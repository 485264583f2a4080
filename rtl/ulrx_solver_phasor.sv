// =============================================================================
// ulrx_solver_phasor.sv : table phasor, one angle a cycle
// =============================================================================

module ulrx_solver_phasor (
  input  logic               clk,
  input  logic               enable,
  input  logic               test_enable,
  input  logic [15:0]        angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // Every stage advances through one clock gate, so that the coefficient
  // generator can hold the unit in a stalled cycle.
  logic gated_clk;

  ulrx_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Quarter-wave sine table, round(sin(i pi / 256) 2^16)
  // ---------------------------------------------------------------------------
  // Written by model/solver_tables.py from the model's SINE_TABLE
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
      default: sine_entry = '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Offset times a table value
  // ---------------------------------------------------------------------------
  // The offset (-64 to 63) is recoded into four radix-4 Booth digits. A
  // negative row is the inverted multiple, shifted, with a one at its lowest
  // weight,
  // and the ones form a fifth row, so three carry-save levels and one carry
  // chain give the exact product modulo 2^25.
  typedef logic [24:0] word_t;

  function automatic void compress(input  word_t x,
                                   input  word_t y,
                                   input  word_t z,
                                   output word_t sum,
                                   output word_t carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic signed [24:0] offset_product(input logic signed [6:0] offset,
                                                        input logic [16:0]        value);
    logic [8:0]  digit_bits;
    logic        one;
    logic        two;
    logic        negative;
    word_t       multiple;
    word_t       rows [0:4];
    word_t       sum_0;
    word_t       carry_0;
    word_t       sum_1;
    word_t       carry_1;
    word_t       sum_2;
    word_t       carry_2;

    // rows
    digit_bits = {{offset[6], offset}, 1'b0};
    rows[4]    = '0;
    for (int k = 0; k < 4; k++) begin
      one      = digit_bits[2*k+1] ^ digit_bits[2*k];
      two      = (digit_bits[2*k+2] & !digit_bits[2*k+1] & !digit_bits[2*k])
               | (!digit_bits[2*k+2] & digit_bits[2*k+1] & digit_bits[2*k]);
      negative = digit_bits[2*k+2] & !(digit_bits[2*k+1] & digit_bits[2*k]);
      multiple = '0;
      if (one) begin
        multiple = word_t'(value);
      end else if (two) begin
        multiple = word_t'(value) << 1;
      end
      rows[k]      = (negative ? ~multiple : multiple) << (2 * k);
      rows[4][2*k] = negative;
    end

    // 5, 4, 3, 2 words
    compress(rows[0], rows[1], rows[2], sum_0, carry_0);
    compress(sum_0, carry_0, rows[3], sum_1, carry_1);
    compress(sum_1, carry_1, rows[4], sum_2, carry_2);
    offset_product = signed'(sum_2 + carry_2);
  endfunction

  // ---------------------------------------------------------------------------
  // Table read
  // ---------------------------------------------------------------------------
  // The point nearest to the angle within its quarter turn is i = within / 128
  // rounded, and the offset from it is the low seven bits taken as signed.
  // Past the middle of the quarter the point 128 - i gives the same two
  // values swapped, so each read covers 65 points.
  logic [7:0]         index;
  logic               upper;
  logic [6:0]         folded;
  logic [16:0]        octant_sine;
  logic [16:0]        octant_cosine;
  logic [16:0]        table_sine;
  logic [16:0]        table_cosine;
  logic signed [6:0]  table_offset;
  logic [1:0]         table_quadrant;

  assign index         = 8'(angle[13:7]) + 8'(angle[6]);
  assign upper         = index > 8'd64;
  assign folded        = upper ? 7'(8'd128 - index) : index[6:0];
  assign octant_sine   = sine_entry({1'b0, folded});
  assign octant_cosine = sine_entry(8'd128 - {1'b0, folded});

  always_ff @(posedge gated_clk) begin
    table_sine     <= upper ? octant_cosine : octant_sine;
    table_cosine   <= upper ? octant_sine : octant_cosine;
    table_offset   <= angle[6:0];
    table_quadrant <= angle[15:14];
  end

  // ---------------------------------------------------------------------------
  // Correction products
  // ---------------------------------------------------------------------------
  // The correction is (offset x 1608 x value) >> 24, 1608 being 2 pi 2^8.
  // The offset product comes first, and 1608 = 2^10 + 2^9 + 2^6 + 2^3 takes
  // four shifted copies in the next cycle, summed with the table value.
  logic signed [24:0] product_sine;
  logic signed [24:0] product_cosine;
  logic [16:0]        held_sine;
  logic [16:0]        held_cosine;
  logic [1:0]         held_quadrant;

  always_ff @(posedge gated_clk) begin
    product_sine   <= offset_product(table_offset, table_sine);
    product_cosine <= offset_product(table_offset, table_cosine);
    held_sine      <= table_sine;
    held_cosine    <= table_cosine;
    held_quadrant  <= table_quadrant;
  end

  // x = cos - (P >> 24) is formed as (cos 2^24 + 2^24 - 1 - P) >> 24, which is
  // the same integer, so each of x and y is one sum of five terms.
  function automatic logic signed [17:0] corrected(input logic [16:0]        value,
                                                   input logic signed [24:0] product,
                                                   input logic              subtract);
    logic signed [41:0] base;
    logic signed [41:0] wide;
    logic signed [41:0] total;
    wide = 42'(product);
    if (subtract) begin
      base  = (42'(value) <<< 24) + 42'sh0FFFFFF;
      total = base - (wide <<< 10) - (wide <<< 9) - (wide <<< 6) - (wide <<< 3);
    end else begin
      base  = 42'(value) <<< 24;
      total = base + (wide <<< 10) + (wide <<< 9) + (wide <<< 6) + (wide <<< 3);
    end
    corrected = 18'(total >>> 24);
  endfunction

  logic signed [17:0] corrected_x;
  logic signed [17:0] corrected_y;
  logic [1:0]         corrected_quadrant;

  always_ff @(posedge gated_clk) begin
    corrected_x        <= corrected(held_cosine, product_sine, 1'b1);
    corrected_y        <= corrected(held_sine, product_cosine, 1'b0);
    corrected_quadrant <= held_quadrant;
  end

  // ---------------------------------------------------------------------------
  // Quarter map, rounding to Q1.15 and saturation
  // ---------------------------------------------------------------------------
  // Quarters 1 and 3 swap x and y, and the cosine is negated in quarters 1
  // and 2 and the sine in 2 and 3. A negated value v is rounded as
  // (~v + 2) >> 1, which equals (-v + 1) >> 1 without a negation, so each
  // output takes one adder.
  function automatic logic signed [15:0] to_q15(input logic signed [17:0] value,
                                               input logic              negate);
    logic signed [18:0] rounded;
    rounded = (signed'(19'(value) ^ {19{negate}}) + (negate ? 19'sd2 : 19'sd1)) >>> 1;
    if (rounded > 19'sd32767) begin
      to_q15 = 16'sh7FFF;
    end else if (rounded < -19'sd32768) begin
      to_q15 = 16'sh8000;
    end else begin
      to_q15 = 16'(rounded);
    end
  endfunction

  logic               swap;
  logic signed [17:0] cosine_value;
  logic signed [17:0] sine_value;

  assign swap         = corrected_quadrant[0];
  assign cosine_value = swap ? corrected_y : corrected_x;
  assign sine_value   = swap ? corrected_x : corrected_y;

  always_ff @(posedge gated_clk) begin
    cosine <= to_q15(cosine_value, corrected_quadrant[1] ^ corrected_quadrant[0]);
    sine   <= to_q15(sine_value, corrected_quadrant[1]);
  end

endmodule
