// =============================================================================
// ulrx_reciprocal.sv : table reciprocal of a normalized mantissa
// =============================================================================

module ulrx_reciprocal (
  input  logic        clk,
  input  logic [15:0] mantissa,
  input  logic [2:0]  exponent,
  output logic [16:0] reciprocal,
  output logic [15:0] inverse
);

  // ---------------------------------------------------------------------------
  // round(2^15 / (1 + i/64)), i = 0 to 64
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] table_entry(input logic [6:0] i);
    case (i)
      7'd0:    table_entry = 16'd32768;
      7'd1:    table_entry = 16'd32264;
      7'd2:    table_entry = 16'd31775;
      7'd3:    table_entry = 16'd31301;
      7'd4:    table_entry = 16'd30840;
      7'd5:    table_entry = 16'd30394;
      7'd6:    table_entry = 16'd29959;
      7'd7:    table_entry = 16'd29537;
      7'd8:    table_entry = 16'd29127;
      7'd9:    table_entry = 16'd28728;
      7'd10:   table_entry = 16'd28340;
      7'd11:   table_entry = 16'd27962;
      7'd12:   table_entry = 16'd27594;
      7'd13:   table_entry = 16'd27236;
      7'd14:   table_entry = 16'd26887;
      7'd15:   table_entry = 16'd26546;
      7'd16:   table_entry = 16'd26214;
      7'd17:   table_entry = 16'd25891;
      7'd18:   table_entry = 16'd25575;
      7'd19:   table_entry = 16'd25267;
      7'd20:   table_entry = 16'd24966;
      7'd21:   table_entry = 16'd24672;
      7'd22:   table_entry = 16'd24385;
      7'd23:   table_entry = 16'd24105;
      7'd24:   table_entry = 16'd23831;
      7'd25:   table_entry = 16'd23564;
      7'd26:   table_entry = 16'd23302;
      7'd27:   table_entry = 16'd23046;
      7'd28:   table_entry = 16'd22795;
      7'd29:   table_entry = 16'd22550;
      7'd30:   table_entry = 16'd22310;
      7'd31:   table_entry = 16'd22075;
      7'd32:   table_entry = 16'd21845;
      7'd33:   table_entry = 16'd21620;
      7'd34:   table_entry = 16'd21400;
      7'd35:   table_entry = 16'd21183;
      7'd36:   table_entry = 16'd20972;
      7'd37:   table_entry = 16'd20764;
      7'd38:   table_entry = 16'd20560;
      7'd39:   table_entry = 16'd20361;
      7'd40:   table_entry = 16'd20165;
      7'd41:   table_entry = 16'd19973;
      7'd42:   table_entry = 16'd19784;
      7'd43:   table_entry = 16'd19600;
      7'd44:   table_entry = 16'd19418;
      7'd45:   table_entry = 16'd19240;
      7'd46:   table_entry = 16'd19065;
      7'd47:   table_entry = 16'd18893;
      7'd48:   table_entry = 16'd18725;
      7'd49:   table_entry = 16'd18559;
      7'd50:   table_entry = 16'd18396;
      7'd51:   table_entry = 16'd18236;
      7'd52:   table_entry = 16'd18079;
      7'd53:   table_entry = 16'd17924;
      7'd54:   table_entry = 16'd17772;
      7'd55:   table_entry = 16'd17623;
      7'd56:   table_entry = 16'd17476;
      7'd57:   table_entry = 16'd17332;
      7'd58:   table_entry = 16'd17190;
      7'd59:   table_entry = 16'd17050;
      7'd60:   table_entry = 16'd16913;
      7'd61:   table_entry = 16'd16777;
      7'd62:   table_entry = 16'd16644;
      7'd63:   table_entry = 16'd16513;
      default: table_entry = 16'd16384;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Differences of neighbouring entries
  // ---------------------------------------------------------------------------
  // Written by model/solver_tables.py from the model's RECIP_TABLE
  function automatic logic [9:0] step_entry(input logic [5:0] i);
    case (i)
      6'd0:   step_entry = 10'd504;
      6'd1:   step_entry = 10'd489;
      6'd2:   step_entry = 10'd474;
      6'd3:   step_entry = 10'd461;
      6'd4:   step_entry = 10'd446;
      6'd5:   step_entry = 10'd435;
      6'd6:   step_entry = 10'd422;
      6'd7:   step_entry = 10'd410;
      6'd8:   step_entry = 10'd399;
      6'd9:   step_entry = 10'd388;
      6'd10:  step_entry = 10'd378;
      6'd11:  step_entry = 10'd368;
      6'd12:  step_entry = 10'd358;
      6'd13:  step_entry = 10'd349;
      6'd14:  step_entry = 10'd341;
      6'd15:  step_entry = 10'd332;
      6'd16:  step_entry = 10'd323;
      6'd17:  step_entry = 10'd316;
      6'd18:  step_entry = 10'd308;
      6'd19:  step_entry = 10'd301;
      6'd20:  step_entry = 10'd294;
      6'd21:  step_entry = 10'd287;
      6'd22:  step_entry = 10'd280;
      6'd23:  step_entry = 10'd274;
      6'd24:  step_entry = 10'd267;
      6'd25:  step_entry = 10'd262;
      6'd26:  step_entry = 10'd256;
      6'd27:  step_entry = 10'd251;
      6'd28:  step_entry = 10'd245;
      6'd29:  step_entry = 10'd240;
      6'd30:  step_entry = 10'd235;
      6'd31:  step_entry = 10'd230;
      6'd32:  step_entry = 10'd225;
      6'd33:  step_entry = 10'd220;
      6'd34:  step_entry = 10'd217;
      6'd35:  step_entry = 10'd211;
      6'd36:  step_entry = 10'd208;
      6'd37:  step_entry = 10'd204;
      6'd38:  step_entry = 10'd199;
      6'd39:  step_entry = 10'd196;
      6'd40:  step_entry = 10'd192;
      6'd41:  step_entry = 10'd189;
      6'd42:  step_entry = 10'd184;
      6'd43:  step_entry = 10'd182;
      6'd44:  step_entry = 10'd178;
      6'd45:  step_entry = 10'd175;
      6'd46:  step_entry = 10'd172;
      6'd47:  step_entry = 10'd168;
      6'd48:  step_entry = 10'd166;
      6'd49:  step_entry = 10'd163;
      6'd50:  step_entry = 10'd160;
      6'd51:  step_entry = 10'd157;
      6'd52:  step_entry = 10'd155;
      6'd53:  step_entry = 10'd152;
      6'd54:  step_entry = 10'd149;
      6'd55:  step_entry = 10'd147;
      6'd56:  step_entry = 10'd144;
      6'd57:  step_entry = 10'd142;
      6'd58:  step_entry = 10'd140;
      6'd59:  step_entry = 10'd137;
      6'd60:  step_entry = 10'd136;
      6'd61:  step_entry = 10'd133;
      6'd62:  step_entry = 10'd131;
      6'd63:  step_entry = 10'd129;
      default: step_entry = '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Look up
  // ---------------------------------------------------------------------------
  // The mantissa is 2^15 to 2^16 - 1, so its top six fraction bits address
  // the table and the next eight interpolate.
  logic [15:0] base;
  logic [9:0]  step;
  logic [7:0]  fraction;
  logic [2:0]  exponent_hold;

  always_ff @(posedge clk) begin
    base          <= table_entry({1'b0, mantissa[14:9]});
    step          <= step_entry(mantissa[14:9]);
    fraction      <= mantissa[8:1];
    exponent_hold <= exponent;
  end

  // ---------------------------------------------------------------------------
  // Interpolate and scale
  // ---------------------------------------------------------------------------
  // base - ((step x fraction) >> 8) is formed as (base 2^8 + 255 - step x
  // fraction) >> 8, the same integer, so the product's rows and the base
  // share one carry-save tree and one carry chain.
  logic [23:0] scaled;
  logic [15:0] interpolated;

  assign scaled       = (24'(base) << 8) + 24'd255 - 24'(step) * 24'(fraction);
  assign interpolated = 16'(scaled >> 8);

  // For a mantissa of 2^15 to 2^16 - 1 the interpolated value is 2^30 over it.
  // The generator's copy is shifted by the exponent one cycle later, which
  // keeps the shifter off the interpolation path. The generator holds its
  // value for six steps, so the extra cycle costs it nothing.
  logic [2:0] exponent_late;

  always_ff @(posedge clk) begin
    inverse       <= interpolated;
    exponent_late <= exponent_hold;
    reciprocal    <= 17'(inverse) >> exponent_late;
  end

endmodule
