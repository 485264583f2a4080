// =============================================================================
// ulrx_fabric.sv : AHB-Lite slave and fabric side of the crossing
// =============================================================================

module ulrx_fabric
  import ulrx_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        core_in_reset,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ---------------------------------------------------------------------------
  // Crossing status
  // ---------------------------------------------------------------------------
  logic core_in_reset_sync;
  logic acknowledge_sync;

  ulrx_sync u_reset_status_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  ulrx_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------
  logic transfer;
  logic legal;
  logic fabric_register;
  logic core_writable;
  logic core_readable;
  logic [31:0] fabric_data;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal    = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  assign fabric_register = ahb_haddr == REG_ID || ahb_haddr == REG_FABRIC_STATUS;

  assign core_writable = ahb_haddr == REG_CONTROL
                      || ahb_haddr == REG_DET_FLOOR
                      || ahb_haddr == REG_BIST_CONTROL;

  assign core_readable = core_writable
                      || ahb_haddr == REG_STATUS
                      || ahb_haddr == REG_SOLVE_RESULT
                      || ahb_haddr == REG_SOLVE_OFFSETS
                      || ahb_haddr == REG_FALLBACK
                      || ahb_haddr == REG_SOLVE_CYCLES
                      || ahb_haddr == REG_HEADER_ERRORS
                      || ahb_haddr == REG_ORPHAN_PASSES
                      || ahb_haddr == REG_TILE_COUNT
                      || ahb_haddr == REG_BIST_FAIL_LO
                      || ahb_haddr == REG_BIST_FAIL_HI;

  assign fabric_data = ahb_haddr == REG_ID
                     ? ULRX_ID
                     : {30'd0, request || acknowledge_sync, core_in_reset_sync};

  // ---------------------------------------------------------------------------
  // Slave
  // ---------------------------------------------------------------------------
  // ERROR takes two cycles: hresp high with hreadyout low, then both high.
  // A core access holds hreadyout low until the acknowledge returns or the
  // core is seen in reset.
  typedef enum logic [1:0] {
    READY,
    CORE,
    ERROR
  } state_t;

  state_t state;
  logic   issued;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= READY;
      issued        <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        READY: begin
          ahb_hresp     <= 1'b0;
          ahb_hreadyout <= 1'b1;
          if (transfer) begin
            if (!legal || !(fabric_register || core_readable)
                || (ahb_hwrite && !core_writable)) begin
              state         <= ERROR;
              ahb_hresp     <= 1'b1;
              ahb_hreadyout <= 1'b0;
            end else if (fabric_register) begin
              ahb_hrdata <= fabric_data;
            end else begin
              state           <= CORE;
              issued          <= 1'b0;
              ahb_hreadyout   <= 1'b0;
              request_write   <= ahb_hwrite;
              request_address <= ahb_haddr;
            end
          end
        end

        CORE: begin
          if (core_in_reset_sync) begin
            state         <= ERROR;
            request       <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (!issued) begin
            if (!acknowledge_sync) begin
              issued       <= 1'b1;
              request      <= 1'b1;
              request_data <= ahb_hwdata;
            end
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= READY;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= response_data;
            end
          end
        end

        default: begin
          state         <= READY;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata    <= '0;
        end
      endcase
    end
  end

endmodule
