// =============================================================================
// ulrx_reciprocal.sv : table reciprocal of a Q5.11 determinant
// =============================================================================

module ulrx_reciprocal (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [16:0] reciprocal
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
  // Normalize and look up
  // ---------------------------------------------------------------------------
  logic [15:0] clamped;
  logic [2:0]  exponent;
  logic [15:0] mantissa;

  always_comb begin
    clamped = (value < 16'd2048) ? 16'd2048 : value;
    if (clamped[15]) begin
      exponent = 3'd4;
      mantissa = clamped;
    end else if (clamped[14]) begin
      exponent = 3'd3;
      mantissa = {clamped[14:0], 1'b0};
    end else if (clamped[13]) begin
      exponent = 3'd2;
      mantissa = {clamped[13:0], 2'b0};
    end else if (clamped[12]) begin
      exponent = 3'd1;
      mantissa = {clamped[12:0], 3'b0};
    end else begin
      exponent = 3'd0;
      mantissa = {clamped[11:0], 4'b0};
    end
  end

  logic [15:0] base;
  logic [9:0]  step;
  logic [7:0]  fraction;
  logic [2:0]  exponent_hold;

  always_ff @(posedge clk) begin
    base          <= table_entry({1'b0, mantissa[14:9]});
    step          <= 10'(table_entry({1'b0, mantissa[14:9]}) - table_entry({1'b0, mantissa[14:9]} + 7'd1));
    fraction      <= mantissa[8:1];
    exponent_hold <= exponent;
  end

  // ---------------------------------------------------------------------------
  // Interpolate and scale
  // ---------------------------------------------------------------------------
  logic [17:0] correction;
  logic [15:0] interpolated;

  assign correction   = step * fraction;
  assign interpolated = base - 16'(correction >> 8);

  always_ff @(posedge clk) begin
    reciprocal <= 17'(interpolated) >> exponent_hold;
  end

endmodule
