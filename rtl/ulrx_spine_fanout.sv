// =============================================================================
// ulrx_spine_fanout.sv : shared-word register slice for partition buses
// =============================================================================

module ulrx_spine_fanout #(
  parameter int WIDTH = 128,
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  // The data registers load through an enable rather than a clock gate. A
  // gate is clocked about 200 ps ahead of its registers, and the load
  // condition comes from the dealer's valid and the partitions' ready, too
  // late for it.
  logic main_load;
  logic skid_load;

  assign main_load = main_free && (skid_full || in_any);
  assign skid_load = !main_free && in_any && !skid_full;

  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_full ? skid_data : in_data;
    end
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

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
