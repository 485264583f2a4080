// =============================================================================
// ulrx_cordic.sv : pipelined CORDIC, rotation and vectoring
// =============================================================================

module ulrx_cordic #(
  parameter int STAGES    = 12,
  parameter int WIDTH     = 18,
  parameter int PER_CYCLE = 2
) (
  input  logic                    clk,
  input  logic                    vectoring,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [15:0]      z_in,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic signed [15:0]      z_out
);

  localparam int GROUPS = (STAGES + PER_CYCLE - 1) / PER_CYCLE;

  // ---------------------------------------------------------------------------
  // Micro-rotation angles, round(atan(2^-k) 2^16 / 2 pi)
  // ---------------------------------------------------------------------------
  function automatic logic signed [15:0] angle(input int k);
    case (k)
      0:       angle = 16'sd8192;
      1:       angle = 16'sd4836;
      2:       angle = 16'sd2555;
      3:       angle = 16'sd1297;
      4:       angle = 16'sd651;
      5:       angle = 16'sd326;
      6:       angle = 16'sd163;
      7:       angle = 16'sd81;
      8:       angle = 16'sd41;
      9:       angle = 16'sd20;
      10:      angle = 16'sd10;
      11:      angle = 16'sd5;
      12:      angle = 16'sd3;
      13:      angle = 16'sd1;
      14:      angle = 16'sd1;
      default: angle = 16'sd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x_stage [0:GROUPS];
  logic signed [WIDTH-1:0] y_stage [0:GROUPS];
  logic signed [15:0]      z_stage [0:GROUPS];
  logic                    mode    [0:GROUPS];

  // ---------------------------------------------------------------------------
  // Half-turn fold and input register
  // ---------------------------------------------------------------------------
  // The fold inverts x and y bitwise (-x - 1 rather than -x), so it adds no
  // carry chain in front of the input register.
  logic fold;

  always_comb begin
    if (vectoring) begin
      fold = x_in[WIDTH-1];
    end else begin
      fold = z_in[15] ^ z_in[14];
    end
  end

  always_ff @(posedge clk) begin
    x_stage[0] <= fold ? ~x_in : x_in;
    y_stage[0] <= fold ? ~y_in : y_in;
    z_stage[0] <= fold ? {~z_in[15], z_in[14:0]} : z_in;
    mode[0]    <= vectoring;
  end

  // ---------------------------------------------------------------------------
  // Micro-rotations, PER_CYCLE between registers
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic signed [15:0]      z_next;

    always_comb begin
      logic signed [WIDTH-1:0] dx;
      logic signed [WIDTH-1:0] dy;
      logic                    up;
      x_next = x_stage[g];
      y_next = y_stage[g];
      z_next = z_stage[g];
      for (int i = 0; i < PER_CYCLE; i++) begin
        if (g * PER_CYCLE + i < STAGES) begin
          up = mode[g] ? y_next[WIDTH-1] : ~z_next[15];
          dx = y_next >>> (g * PER_CYCLE + i);
          dy = x_next >>> (g * PER_CYCLE + i);
          if (up) begin
            x_next = x_next - dx;
            y_next = y_next + dy;
            z_next = z_next - angle(g * PER_CYCLE + i);
          end else begin
            x_next = x_next + dx;
            y_next = y_next - dy;
            z_next = z_next + angle(g * PER_CYCLE + i);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      x_stage[g+1] <= x_next;
      y_stage[g+1] <= y_next;
      z_stage[g+1] <= z_next;
      mode[g+1]    <= mode[g];
    end
  end

  assign x_out = x_stage[GROUPS];
  assign y_out = y_stage[GROUPS];
  assign z_out = z_stage[GROUPS];

endmodule
