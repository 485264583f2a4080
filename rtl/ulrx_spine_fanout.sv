// =============================================================================
// ulrx_spine_fanout.sv : shared-word register slice for partition buses
// =============================================================================

module ulrx_spine_fanout #(
  parameter int WIDTH = 128,
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PORTS-1:0] in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic [PORTS-1:0] out_valid,
  input  logic [PORTS-1:0] out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  logic [PORTS-1:0] skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [PORTS-1:0] main_left;
  logic             main_free;
  logic             skid_full;
  logic             in_any;

  // A word addressed to several ports stays until every one has taken it.
  assign main_left = out_valid & ~out_ready;
  assign main_free = main_left == '0;
  assign skid_full = skid_valid != '0;
  assign in_any    = in_valid != '0;
  assign in_ready  = !skid_full;
  assign idle      = out_valid == '0 && !skid_full;

  // ---------------------------------------------------------------------------
  // Main register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (!main_free) begin
      out_valid <= main_left;
    end else if (skid_full) begin
      out_valid <= skid_valid;
    end else begin
      out_valid <= in_valid;
    end
  end

  logic main_clk;

  ulrx_icg u_main_gate (
    .clk         (clk),
    .enable      (main_free && (skid_full || in_any)),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_full ? skid_data : in_data;
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else if (main_free) begin
      skid_valid <= '0;
    end else if (in_any && !skid_full) begin
      skid_valid <= in_valid;
    end
  end

  logic skid_clk;

  ulrx_icg u_skid_gate (
    .clk         (clk),
    .enable      (!main_free && in_any && !skid_full),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
