// =============================================================================
// ulrx_mbist_seq.sv : memory BIST start and result collection
// =============================================================================

module ulrx_mbist_seq
  import ulrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  output logic                       bist_sel,
  output logic                       bist_start,
  input  logic [PARTITIONS-1:0]      bist_done,
  input  logic [PARTITIONS-1:0][7:0] bist_fail,
  output logic                       running,
  output logic                       done,
  output logic [63:0]                fail
);

  // Select leads the start pulse by one cycle. The partitions hold done from
  // the previous run until the pulse reaches them, so done is ignored for the
  // spine round trip.
  localparam logic [3:0] BLANK_CYCLES = 4'd15;

  logic [3:0] blank;
  logic       start_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      fail          <= '0;
      bist_sel      <= 1'b0;
      bist_start    <= 1'b0;
      blank         <= '0;
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= start;
      bist_start    <= start_delayed;
      if (start) begin
        running  <= 1'b1;
        done     <= 1'b0;
        fail     <= '0;
        bist_sel <= 1'b1;
        blank    <= BLANK_CYCLES;
      end else if (running) begin
        if (blank != '0) begin
          blank <= blank - 4'd1;
        end else if (bist_done == '1) begin
          running  <= 1'b0;
          done     <= 1'b1;
          fail     <= bist_fail;
          bist_sel <= 1'b0;
        end
      end
    end
  end

endmodule
