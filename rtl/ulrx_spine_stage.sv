// =============================================================================
// ulrx_spine_stage.sv : full-throughput valid/ready register slice
// =============================================================================

module ulrx_spine_stage #(
  parameter int WIDTH = 64,
  parameter bit SKID  = 1'b1,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;

  // Without the skid register the slice takes a word only when empty, so it
  // passes one word every two cycles with both directions still registered.
  assign in_ready  = SKID ? !skid_valid : !out_valid;
  assign main_free = !out_valid || out_ready;

  // ---------------------------------------------------------------------------
  // Main register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || (in_valid && in_ready);
    end
  end

  // Slices whose ready comes late load through an enable rather than a clock
  // gate. A gate is clocked about 200 ps ahead of its registers, too early for
  // a load condition that follows the next unit's ready.
  logic main_load;

  assign main_load = main_free && (skid_valid || (in_valid && in_ready));

  if (GATED) begin : gen_main_gated
    logic main_clk;

    ulrx_icg u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end else begin : gen_main_enabled
    always_ff @(posedge clk) begin
      if (main_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------
  if (SKID) begin : gen_skid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else if (main_free) begin
        skid_valid <= 1'b0;
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end

    logic skid_load;

    assign skid_load = !main_free && in_valid && !skid_valid;

    if (GATED) begin : gen_skid_gated
      logic skid_clk;

      ulrx_icg u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
      end
    end else begin : gen_skid_enabled
      always_ff @(posedge clk) begin
        if (skid_load) begin
          skid_data <= in_data;
        end
      end
    end
  end else begin : gen_single
    assign skid_valid = 1'b0;
    assign skid_data  = '0;
  end

endmodule
