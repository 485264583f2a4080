// =============================================================================
// ulrx_core_regs.sv : core-domain registers and request crossing
// =============================================================================

module ulrx_core_regs
  import ulrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  input  logic                request_write,
  input  logic [11:0]         request_address,
  input  logic [31:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         response_data,
  output logic                response_error,

  output logic                leak_enable,
  output logic [15:0]         det_floor,
  output logic                bist_start,

  input  logic                block_idle,
  input  logic                pass_open,
  input  logic                tiles_outstanding,
  input  logic                coefficients_pending,
  input  logic                solver_busy,
  input  logic                bist_running,
  input  logic                bist_done,
  input  logic [63:0]         bist_fail,

  input  logic [2:0]          result_carrier,
  input  logic [4:0]          result_slot,
  input  logic                result_fallback,
  input  logic [15:0]         result_omega_1,
  input  logic [15:0]         result_omega_2,
  input  logic [CARRIERS-1:0] fallback_carriers,
  input  logic [7:0]          result_iteration_cycles,
  input  logic [15:0]         result_loop_cycles,

  input  logic                header_error,
  input  logic                orphan_pass,
  input  logic                tile_dealt
);

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------
  // The synchronizer is never reset, and a request already high when the core
  // leaves reset is served only after it has been seen low.
  logic request_sync;
  logic request_seen_low;
  logic access;

  ulrx_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign access = request_sync && request_seen_low && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic write_control;
  logic write_det_floor;
  logic write_bist;
  logic read_header_errors;
  logic read_orphan_passes;
  logic bist_refused;

  assign write_control      = access && request_write && request_address == REG_CONTROL;
  assign write_det_floor    = access && request_write && request_address == REG_DET_FLOOR;
  assign write_bist         = access && request_write && request_address == REG_BIST_CONTROL
                           && request_data[0];
  assign read_header_errors = access && !request_write && request_address == REG_HEADER_ERRORS;
  assign read_orphan_passes = access && !request_write && request_address == REG_ORPHAN_PASSES;
  assign bist_refused       = write_bist && !block_idle;
  assign bist_start         = write_bist && block_idle;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leak_enable <= 1'b1;
      det_floor   <= DET_FLOOR_DEFAULT;
    end else begin
      if (write_control) begin
        leak_enable <= request_data[0];
      end
      if (write_det_floor) begin
        det_floor <= request_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // The error counters stop at 0xFFFF. A read that meets an increment returns
  // the old count and keeps the new error.
  logic [15:0] header_errors;
  logic [15:0] orphan_passes;
  logic [15:0] tile_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors <= '0;
      orphan_passes <= '0;
      tile_count    <= '0;
    end else begin
      if (read_header_errors) begin
        header_errors <= 16'(header_error);
      end else if (header_error && header_errors != '1) begin
        header_errors <= header_errors + 16'd1;
      end

      if (read_orphan_passes) begin
        orphan_passes <= 16'(orphan_pass);
      end else if (orphan_pass && orphan_passes != '1) begin
        orphan_passes <= orphan_passes + 16'd1;
      end

      if (tile_dealt) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (request_address)
      REG_CONTROL:       read_data = {31'd0, leak_enable};
      REG_DET_FLOOR:     read_data = {16'd0, det_floor};
      REG_STATUS:        read_data = {27'd0, bist_running, solver_busy, coefficients_pending,
                                      tiles_outstanding, pass_open};
      REG_SOLVE_RESULT:  read_data = {19'd0, result_fallback, 3'd0, result_slot, 1'b0, result_carrier};
      REG_SOLVE_OFFSETS: read_data = {result_omega_2, result_omega_1};
      REG_FALLBACK:      read_data = {26'd0, fallback_carriers};
      REG_SOLVE_CYCLES:  read_data = {8'd0, result_loop_cycles, result_iteration_cycles};
      REG_HEADER_ERRORS: read_data = {16'd0, header_errors};
      REG_ORPHAN_PASSES: read_data = {16'd0, orphan_passes};
      REG_TILE_COUNT:    read_data = {16'd0, tile_count};
      REG_BIST_CONTROL:  read_data = {29'd0, |bist_fail, bist_done, bist_running};
      REG_BIST_FAIL_LO:  read_data = bist_fail[31:0];
      REG_BIST_FAIL_HI:  read_data = bist_fail[63:32];
      default:           read_data = '0;
    endcase
  end

  // The response has no reset. The fabric may take it behind an acknowledge
  // that a core reset has just cleared, so it holds until the next access.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data  <= request_write ? '0 : read_data;
      response_error <= bist_refused;
    end
  end

endmodule
