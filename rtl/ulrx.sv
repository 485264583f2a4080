// =============================================================================
// ulrx.sv : Drywall-ULRX top
// =============================================================================

module ulrx
  import ulrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [127:0]               in_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic                       out_last,
  output logic [63:0]                out_data,
  output logic [2:0]                 out_carrier,
  output logic [3:0]                 out_symbol,
  output logic [11:0]                out_subcarrier,

  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hresp,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic in_port_enable;
  logic out_port_enable;
  logic core_rst_n;
  logic core_in_reset;

  ulrx_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_port_enable  (in_port_enable),
    .out_port_enable (out_port_enable),
    .core_rst_n      (core_rst_n),
    .core_in_reset   (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Fabric domain
  // ---------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  ulrx_fabric u_fabric (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_in_reset   (core_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // ---------------------------------------------------------------------------
  // Hub
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0]       tile_valid;
  logic                        tile_ready;
  logic                        tile_pass;
  logic                        tile_bank;
  logic [PARTITIONS-1:0]       tile_first;
  logic [PARTITIONS-1:0]       tile_last;
  logic [127:0]                tile_data;
  logic                        coef_valid;
  logic                        coef_ready;
  logic                        coef_bank;
  logic [6:0]                  coef_addr;
  logic [31:0]                 coef_data;
  logic                        coef_drained;
  logic [PARTITIONS-1:0]       sym_valid;
  logic [PARTITIONS-1:0]       sym_ready;
  logic [PARTITIONS-1:0]       sym_kind;
  logic [PARTITIONS-1:0]       sym_last;
  logic [PARTITIONS-1:0][63:0] sym_data;
  logic                        bist_sel;
  logic                        bist_start;
  logic [PARTITIONS-1:0]       bist_done;
  logic [PARTITIONS-1:0][7:0]  bist_fail;

  ulrx_hub u_hub (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_port_enable  (in_port_enable),
    .out_port_enable (out_port_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_last        (out_last),
    .out_data        (out_data),
    .out_carrier     (out_carrier),
    .out_symbol      (out_symbol),
    .out_subcarrier  (out_subcarrier),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_pass       (tile_pass),
    .tile_bank       (tile_bank),
    .tile_first      (tile_first),
    .tile_last       (tile_last),
    .tile_data       (tile_data),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_bank       (coef_bank),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_drained    (coef_drained),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_kind        (sym_kind),
    .sym_last        (sym_last),
    .sym_data        (sym_data),
    .bist_sel        (bist_sel),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0]       part_rst_n;
  logic [PARTITIONS-1:0]       part_tile_valid;
  logic [PARTITIONS-1:0]       part_tile_ready;
  logic                        part_tile_pass;
  logic                        part_tile_bank;
  logic [PARTITIONS-1:0]       part_tile_first;
  logic [PARTITIONS-1:0]       part_tile_last;
  logic [127:0]                part_tile_data;
  logic [PARTITIONS-1:0]       part_coef_valid;
  logic [PARTITIONS-1:0]       part_coef_ready;
  logic                        part_coef_bank;
  logic [6:0]                  part_coef_addr;
  logic [31:0]                 part_coef_data;
  logic [PARTITIONS-1:0]       part_sym_valid;
  logic [PARTITIONS-1:0]       part_sym_ready;
  logic [PARTITIONS-1:0]       part_sym_kind;
  logic [PARTITIONS-1:0]       part_sym_last;
  logic [PARTITIONS-1:0][63:0] part_sym_data;
  logic                        part_bist_sel;
  logic                        part_bist_start;
  logic [PARTITIONS-1:0]       part_bist_done;
  logic [PARTITIONS-1:0][7:0]  part_bist_fail;

  ulrx_spine u_spine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_pass       (tile_pass),
    .tile_bank       (tile_bank),
    .tile_first      (tile_first),
    .tile_last       (tile_last),
    .tile_data       (tile_data),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_bank       (coef_bank),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_drained    (coef_drained),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_kind        (sym_kind),
    .sym_last        (sym_last),
    .sym_data        (sym_data),
    .bist_sel        (bist_sel),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .part_rst_n      (part_rst_n),
    .part_tile_valid (part_tile_valid),
    .part_tile_ready (part_tile_ready),
    .part_tile_pass  (part_tile_pass),
    .part_tile_bank  (part_tile_bank),
    .part_tile_first (part_tile_first),
    .part_tile_last  (part_tile_last),
    .part_tile_data  (part_tile_data),
    .part_coef_valid (part_coef_valid),
    .part_coef_ready (part_coef_ready),
    .part_coef_bank  (part_coef_bank),
    .part_coef_addr  (part_coef_addr),
    .part_coef_data  (part_coef_data),
    .part_sym_valid  (part_sym_valid),
    .part_sym_ready  (part_sym_ready),
    .part_sym_kind   (part_sym_kind),
    .part_sym_last   (part_sym_last),
    .part_sym_data   (part_sym_data),
    .part_bist_sel   (part_bist_sel),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  ulrx_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .tile_valid (part_tile_valid[0]),
    .tile_ready (part_tile_ready[0]),
    .tile_first (part_tile_first[0]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[0]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[0]),
    .coef_ready (part_coef_ready[0]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[0]),
    .sym_ready  (part_sym_ready[0]),
    .sym_kind   (part_sym_kind[0]),
    .sym_last   (part_sym_last[0]),
    .sym_data   (part_sym_data[0]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  ulrx_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .tile_valid (part_tile_valid[1]),
    .tile_ready (part_tile_ready[1]),
    .tile_first (part_tile_first[1]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[1]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[1]),
    .coef_ready (part_coef_ready[1]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[1]),
    .sym_ready  (part_sym_ready[1]),
    .sym_kind   (part_sym_kind[1]),
    .sym_last   (part_sym_last[1]),
    .sym_data   (part_sym_data[1]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  ulrx_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .tile_valid (part_tile_valid[2]),
    .tile_ready (part_tile_ready[2]),
    .tile_first (part_tile_first[2]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[2]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[2]),
    .coef_ready (part_coef_ready[2]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[2]),
    .sym_ready  (part_sym_ready[2]),
    .sym_kind   (part_sym_kind[2]),
    .sym_last   (part_sym_last[2]),
    .sym_data   (part_sym_data[2]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  ulrx_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .tile_valid (part_tile_valid[3]),
    .tile_ready (part_tile_ready[3]),
    .tile_first (part_tile_first[3]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[3]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[3]),
    .coef_ready (part_coef_ready[3]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[3]),
    .sym_ready  (part_sym_ready[3]),
    .sym_kind   (part_sym_kind[3]),
    .sym_last   (part_sym_last[3]),
    .sym_data   (part_sym_data[3]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  ulrx_part u_part4 (
    .clk        (clk),
    .rst_n      (part_rst_n[4]),
    .tile_valid (part_tile_valid[4]),
    .tile_ready (part_tile_ready[4]),
    .tile_first (part_tile_first[4]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[4]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[4]),
    .coef_ready (part_coef_ready[4]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[4]),
    .sym_ready  (part_sym_ready[4]),
    .sym_kind   (part_sym_kind[4]),
    .sym_last   (part_sym_last[4]),
    .sym_data   (part_sym_data[4]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[4]),
    .bist_fail  (part_bist_fail[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  ulrx_part u_part5 (
    .clk        (clk),
    .rst_n      (part_rst_n[5]),
    .tile_valid (part_tile_valid[5]),
    .tile_ready (part_tile_ready[5]),
    .tile_first (part_tile_first[5]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[5]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[5]),
    .coef_ready (part_coef_ready[5]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[5]),
    .sym_ready  (part_sym_ready[5]),
    .sym_kind   (part_sym_kind[5]),
    .sym_last   (part_sym_last[5]),
    .sym_data   (part_sym_data[5]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[5]),
    .bist_fail  (part_bist_fail[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  ulrx_part u_part6 (
    .clk        (clk),
    .rst_n      (part_rst_n[6]),
    .tile_valid (part_tile_valid[6]),
    .tile_ready (part_tile_ready[6]),
    .tile_first (part_tile_first[6]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[6]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[6]),
    .coef_ready (part_coef_ready[6]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[6]),
    .sym_ready  (part_sym_ready[6]),
    .sym_kind   (part_sym_kind[6]),
    .sym_last   (part_sym_last[6]),
    .sym_data   (part_sym_data[6]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[6]),
    .bist_fail  (part_bist_fail[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  ulrx_part u_part7 (
    .clk        (clk),
    .rst_n      (part_rst_n[7]),
    .tile_valid (part_tile_valid[7]),
    .tile_ready (part_tile_ready[7]),
    .tile_first (part_tile_first[7]),
    .tile_pass  (part_tile_pass),
    .tile_last  (part_tile_last[7]),
    .tile_bank  (part_tile_bank),
    .tile_data  (part_tile_data),
    .coef_valid (part_coef_valid[7]),
    .coef_ready (part_coef_ready[7]),
    .coef_bank  (part_coef_bank),
    .coef_addr  (part_coef_addr),
    .coef_data  (part_coef_data),
    .sym_valid  (part_sym_valid[7]),
    .sym_ready  (part_sym_ready[7]),
    .sym_kind   (part_sym_kind[7]),
    .sym_last   (part_sym_last[7]),
    .sym_data   (part_sym_data[7]),
    .bist_sel   (part_bist_sel),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[7]),
    .bist_fail  (part_bist_fail[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  // ---------------------------------------------------------------------------
  // Hub and fabric scan chains
  // ---------------------------------------------------------------------------
  // Chains 64 to 72 are stitched by the scan insertion step, which replaces
  // these ties.
  assign scan_out[TOP_SCAN_CHAINS-1:PARTITIONS * PART_SCAN_CHAINS] = '0;

endmodule
