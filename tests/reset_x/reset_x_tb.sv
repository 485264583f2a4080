// =============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  import ulrx_pkg::*;

  localparam real CLK_PERIOD    = 1.0;
  localparam real HCLK_PERIOD   = 2.5;
  localparam int  CORE_RESET    = 16;
  localparam int  FABRIC_RESET  = 4;

  logic                       clk;
  logic                       hclk;
  logic                       rst_n;
  logic                       hresetn;
  logic                       in_ready;
  logic                       out_valid;
  logic                       out_last;
  logic [63:0]                out_data;
  logic [2:0]                 out_carrier;
  logic [3:0]                 out_symbol;
  logic [11:0]                out_subcarrier;
  logic                       ahb_hreadyout;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_hresp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  ulrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_first       (1'b0),
    .in_last        (1'b0),
    .in_data        (128'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_carrier    (out_carrier),
    .out_symbol     (out_symbol),
    .out_subcarrier (out_subcarrier),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  // hclk starts at an offset so that its edges do not line up with clk's
  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A domain is checked from its first release on, in every later cycle,
  // through the other domain's resets and its own.
  logic core_armed    = 1'b0;
  logic fabric_armed  = 1'b0;
  int   checks        = 0;
  int   unknowns      = 0;
  int   core_cycles   = 0;
  int   fabric_cycles = 0;

  task automatic check(input string name, input logic reduced);
    checks++;
    if (reduced !== 1'b0 && reduced !== 1'b1) begin
      unknowns++;
      $display("reset_x_tb: unknown %s at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic check_partition(input string name, input logic tile_ready, input logic coef_ready,
                                 input logic sym_valid, input logic sym_kind, input logic sym_last,
                                 input logic bist_done, input logic [7:0] bist_fail);
    check({name, " tile_ready"}, tile_ready);
    check({name, " coef_ready"}, coef_ready);
    check({name, " sym_valid"}, sym_valid);
    check({name, " sym_kind"}, sym_kind);
    check({name, " sym_last"}, sym_last);
    check({name, " bist_done"}, bist_done);
    check({name, " bist_fail"}, ^bist_fail);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles++;

      check("in_ready", ^in_ready);
      check("out_valid", ^out_valid);
      check("out_last", ^out_last);

      check_partition("u_part0", dut.u_part0.tile_ready, dut.u_part0.coef_ready, dut.u_part0.sym_valid,
                      dut.u_part0.sym_kind, dut.u_part0.sym_last, dut.u_part0.bist_done, dut.u_part0.bist_fail);
      check_partition("u_part1", dut.u_part1.tile_ready, dut.u_part1.coef_ready, dut.u_part1.sym_valid,
                      dut.u_part1.sym_kind, dut.u_part1.sym_last, dut.u_part1.bist_done, dut.u_part1.bist_fail);
      check_partition("u_part2", dut.u_part2.tile_ready, dut.u_part2.coef_ready, dut.u_part2.sym_valid,
                      dut.u_part2.sym_kind, dut.u_part2.sym_last, dut.u_part2.bist_done, dut.u_part2.bist_fail);
      check_partition("u_part3", dut.u_part3.tile_ready, dut.u_part3.coef_ready, dut.u_part3.sym_valid,
                      dut.u_part3.sym_kind, dut.u_part3.sym_last, dut.u_part3.bist_done, dut.u_part3.bist_fail);
      check_partition("u_part4", dut.u_part4.tile_ready, dut.u_part4.coef_ready, dut.u_part4.sym_valid,
                      dut.u_part4.sym_kind, dut.u_part4.sym_last, dut.u_part4.bist_done, dut.u_part4.bist_fail);
      check_partition("u_part5", dut.u_part5.tile_ready, dut.u_part5.coef_ready, dut.u_part5.sym_valid,
                      dut.u_part5.sym_kind, dut.u_part5.sym_last, dut.u_part5.bist_done, dut.u_part5.bist_fail);
      check_partition("u_part6", dut.u_part6.tile_ready, dut.u_part6.coef_ready, dut.u_part6.sym_valid,
                      dut.u_part6.sym_kind, dut.u_part6.sym_last, dut.u_part6.bist_done, dut.u_part6.bist_fail);
      check_partition("u_part7", dut.u_part7.tile_ready, dut.u_part7.coef_ready, dut.u_part7.sym_valid,
                      dut.u_part7.sym_kind, dut.u_part7.sym_last, dut.u_part7.bist_done, dut.u_part7.bist_fail);

      check("partition resets", ^dut.part_rst_n);
      check("partition tile_valid", ^dut.part_tile_valid);
      check("partition coef_valid", ^dut.part_coef_valid);
      check("partition sym_ready", ^dut.part_sym_ready);
      check("partition bist_sel", ^dut.part_bist_sel);
      check("partition bist_start", ^dut.part_bist_start);

      check("u_reset in_port_enable", ^dut.u_reset.in_port_enable);
      check("u_reset out_port_enable", ^dut.u_reset.out_port_enable);
      check("u_reset core_rst_n", ^dut.u_reset.core_rst_n);
      check("u_reset core_in_reset", ^dut.u_reset.core_in_reset);
      check("u_hub.u_parser state", ^dut.u_hub.u_parser.state);
      check("u_hub.u_parser deal_valid", ^dut.u_hub.u_parser.deal_valid);
      check("u_hub.u_parser deal_cut", ^dut.u_hub.u_parser.deal_cut);
      check("u_hub.u_parser orphan", ^dut.u_hub.u_parser.orphan);
      check("u_hub.u_parser cut_to_header", ^dut.u_hub.u_parser.cut_to_header);
      check("u_hub.u_parser setup_done", ^dut.u_hub.u_parser.setup_done);
      check("u_hub.u_dealer state", ^dut.u_hub.u_dealer.state);
      check("u_hub.u_dealer closing", ^dut.u_hub.u_dealer.closing);
      check("u_hub.u_merger held_valid", ^dut.u_hub.u_merger.held_valid);
      check("u_hub.u_bank_manager state", ^dut.u_hub.u_bank_manager.state);
      check("u_hub.u_bank_manager solver_start", ^dut.u_hub.u_bank_manager.solver_start);
      check("u_hub.u_bank_manager coef_start", ^dut.u_hub.u_bank_manager.coef_start);
      check("u_hub.u_bank_manager dealing", ^dut.u_hub.u_bank_manager.dealing);
      check("u_hub.u_bank_manager outstanding", ^dut.u_hub.u_bank_manager.outstanding);
      check("u_hub.u_core_regs acknowledge", ^dut.u_hub.u_core_regs.acknowledge);
      check("u_hub.u_solver busy", ^dut.u_hub.u_solver.busy);
      check("u_hub.u_solver done", ^dut.u_hub.u_solver.done);
      check("u_hub.u_coef_gen busy", ^dut.u_hub.u_coef_gen.busy);
      check("u_hub.u_coef_gen running", ^dut.u_hub.u_coef_gen.running);
      check("u_hub.u_coef_gen done", ^dut.u_hub.u_coef_gen.done);
      check("u_hub.u_coef_gen coef_valid", ^dut.u_hub.u_coef_gen.coef_valid);
      check("u_hub.u_mbist_seq running", ^dut.u_hub.u_mbist_seq.running);
      check("u_hub.u_mbist_seq done", ^dut.u_hub.u_mbist_seq.done);
      check("u_hub.u_mbist_seq bist_sel", ^dut.u_hub.u_mbist_seq.bist_sel);
      check("u_hub.u_mbist_seq bist_start", ^dut.u_hub.u_mbist_seq.bist_start);
      check("u_hub.u_ingress_stage out_valid", ^dut.u_hub.u_ingress_stage.out_valid);
      check("u_hub.u_ingress_stage skid_valid", ^dut.u_hub.u_ingress_stage.skid_valid);
      check("u_hub.u_egress_stage out_valid", ^dut.u_hub.u_egress_stage.out_valid);
      check("u_hub.u_egress_stage skid_valid", ^dut.u_hub.u_egress_stage.skid_valid);
      check("u_spine.u_tile_stage out_valid", ^dut.u_spine.u_tile_stage.out_valid);
      check("u_spine.u_coef_stage out_valid", ^dut.u_spine.u_coef_stage.out_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_cycles++;
      check("ahb_hreadyout", ^ahb_hreadyout);
      check("ahb_hresp", ^ahb_hresp);
      check("u_fabric state", ^dut.u_fabric.state);
      check("u_fabric request", ^dut.u_fabric.request);
      check("u_fabric issued", ^dut.u_fabric.issued);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // rst_n moves at an arbitrary phase of clk, hresetn just after an hclk edge
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    core_armed = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    fabric_armed = 1'b1;
  endtask

  task automatic report_data(input string name, input logic reduced);
    if (reduced !== 1'b0 && reduced !== 1'b1) begin
      $display("reset_x_tb: data output %s is unknown (not checked)", name);
    end else begin
      $display("reset_x_tb: data output %s is known (not checked)", name);
    end
  endtask

  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;

    $display("reset_x_tb: both resets from power-up");
    fork
      core_reset();
      fabric_reset();
    join
    repeat (300) @(posedge clk);

    $display("reset_x_tb: rst_n alone in mid-idle");
    #0.21;
    core_reset();
    repeat (200) @(posedge clk);

    $display("reset_x_tb: hresetn alone in mid-idle");
    fabric_reset();
    repeat (100) @(posedge hclk);

    report_data("out_data", ^out_data);
    report_data("out_carrier", ^out_carrier);
    report_data("out_symbol", ^out_symbol);
    report_data("out_subcarrier", ^out_subcarrier);
    report_data("ahb_hrdata", ^ahb_hrdata);
    report_data("u_part0 sym_data", ^dut.u_part0.sym_data);

    $display("reset_x_tb: in_ready %b, out_valid %b, ahb_hreadyout %b at the end", in_ready, out_valid, ahb_hreadyout);
    $display("reset_x_tb: %0d clk and %0d hclk cycles checked", core_cycles, fabric_cycles);
    $display("reset_x_tb: %0d checks, %0d unknown", checks, unknowns);
    $finish;
  end

endmodule
