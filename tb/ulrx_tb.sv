// =============================================================================
// ulrx_tb.sv : self-checking top-level testbench of ulrx
// =============================================================================

`timescale 1ns/1ps

module ulrx_tb;

  import ulrx_pkg::*;

  // ---------------------------------------------------------------------------
  // Case file limits
  // ---------------------------------------------------------------------------
  localparam int MAX_BLOCK    = 32768;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_STREAM   = 131072;
  localparam int MAX_EVENTS   = 1024;
  localparam int MAX_EXPECT   = 32768;
  localparam int MAX_GROUPS   = 128;
  localparam int MAX_ENTRIES  = 65536;
  localparam int KEYS         = 1 << 19;

  // ---------------------------------------------------------------------------
  // Event codes of events.hex
  // ---------------------------------------------------------------------------
  localparam int EV_WRITE        = 1;
  localparam int EV_READ         = 2;
  localparam int EV_WAIT_SOLVE   = 3;
  localparam int EV_DRAIN        = 4;
  localparam int EV_STALL_OUT    = 5;
  localparam int EV_RESET_CORE   = 6;
  localparam int EV_RESET_FABRIC = 7;
  localparam int EV_RESET_BOTH   = 8;
  localparam int EV_WAIT_CYCLES  = 9;
  localparam int EV_BIST         = 10;
  localparam int EV_SWEEP        = 11;
  localparam int EV_TRAFFIC      = 12;
  localparam int EV_WAIT_IDLE    = 13;
  localparam int EV_WAIT_SOLVER  = 14;

  // Access flags, bits 31:24 of the first argument
  localparam int ACC_ERROR   = 1;
  localparam int ACC_NO_DATA = 2;
  localparam int ACC_NOW     = 4;

  // AHB-Lite responses as the master task returns them
  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_BROKEN  = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int MINIMUM_CORE_RESET   = 16;
  localparam int MINIMUM_FABRIC_RESET = 4;
  localparam int WATCHDOG_CYCLES      = 20000;

  // Response sweep
  localparam int          SWEEP_CYCLES     = 12;
  localparam int          SWEEP_PHASES     = 5;
  localparam int          SWEEP_EDGES      = 2;
  localparam int          SWEEP_CORE_RESET = MINIMUM_CORE_RESET + 1;
  localparam logic [31:0] SWEEP_FLOOR      = 32'h0000_3000;
  localparam logic [31:0] SWEEP_RUNNING    = 32'h0000_0001;
  localparam int          SWEEP_BIST_AGE   = 2000;

  // Reset kinds and accesses of the response sweep
  localparam int SWEEP_FABRIC = 0;
  localparam int SWEEP_BOTH   = 1;
  localparam int SWEEP_READ   = 0;
  localparam int SWEEP_START  = 1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                       clk;
  logic                       rst_n;
  logic                       hclk;
  logic                       hresetn;

  logic                       in_valid;
  logic                       in_ready;
  logic                       in_first;
  logic                       in_last;
  logic [127:0]               in_data;

  logic                       out_valid;
  logic                       out_ready;
  logic                       out_last;
  logic [63:0]                out_data;
  logic [2:0]                 out_carrier;
  logic [3:0]                 out_symbol;
  logic [11:0]                out_subcarrier;

  logic                       ahb_hsel;
  logic [11:0]                ahb_haddr;
  logic [1:0]                 ahb_htrans;
  logic                       ahb_hwrite;
  logic [2:0]                 ahb_hsize;
  logic [31:0]                ahb_hwdata;
  logic                       ahb_hready;
  logic                       ahb_hreadyout;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_hresp;

  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Single-slave bus, so the slave's own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  ulrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_carrier    (out_carrier),
    .out_symbol     (out_symbol),
    .out_subcarrier (out_subcarrier),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_dir;
  real         clk_period;
  real         hclk_period;
  real         hclk_phase;
  int unsigned seed;
  int          stuck_fail_bit;
  bit          stuck_run;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The macro models take +stuck_macro and +stuck_bit, and the bench takes
    // the fail bit that the stuck macro must raise
    stuck_run = $value$plusargs("stuck_fail_bit=%d", stuck_fail_bit);

    seed        = seed * 32'h9E37_79B9 + 32'h0001_2345;
    hclk_period = 2.5;
    hclk_phase  = 0.1 + 2.3 * ((seed >> 8) % 1000) / 1000.0;
    case_dir    = {"tests/cases/", test_name, "/"};
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk runs at its own phase, since it is asynchronous to clk
  initial begin
    hclk = 1'b0;
    #0.001;
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  realtime last_clk_rise  = 0.0;
  realtime last_hclk_rise = 0.0;
  longint  clk_cycles     = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    clk_cycles    = clk_cycles + 1;
  end

  always @(posedge hclk)
    last_hclk_rise = $realtime;

  // Inputs change a fifth of a period after the rising edge and outputs are
  // sampled at the falling edge, so nothing races the design's own flops.
  task automatic clk_step();
    @(posedge clk);
    #(clk_period * 0.2);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(hclk_period * 0.2);
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Own generator, so a run repeats exactly whatever seeds the simulator uses
  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_unit();
    return (random_word() % 100000) / 100000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and the verdict
  // ---------------------------------------------------------------------------
  int errors = 0;

  // Data mismatches print the first ten, other errors the first fifty
  int data_errors = 0;

  task automatic report_error(string message);
    errors = errors + 1;
    if (errors - data_errors <= 50 || message.substr(0, 7) == "watchdog")
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic report_data_error(string message);
    errors      = errors + 1;
    data_errors = data_errors + 1;
    if (data_errors <= 10)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (errors != 0)
      $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [31:0]  meta       [0:15];
  logic [127:0] block      [0:MAX_BLOCK-1];
  logic [255:0] segments   [0:MAX_SEGMENTS-1];
  logic [159:0] events     [0:MAX_EVENTS-1];
  logic [95:0]  expect_mem [0:MAX_EXPECT-1];
  logic [159:0] groups     [0:MAX_GROUPS-1];

  int block_words;
  int segment_count;
  int event_count;
  int expect_count;
  int group_count;
  int case_flags;

  // Expanded ingress stream
  logic [127:0] stream_data  [0:MAX_STREAM-1];
  logic         stream_first [0:MAX_STREAM-1];
  logic         stream_last  [0:MAX_STREAM-1];
  realtime      stream_time  [0:MAX_STREAM-1];
  int           stream_words = 0;

  // Expected words, one list per tag (carrier, symbol, subcarrier)
  int entry_group  [0:MAX_ENTRIES-1];
  int entry_expect [0:MAX_ENTRIES-1];
  int entry_next   [0:MAX_ENTRIES-1];
  int entry_count = 0;
  int key_head     [0:KEYS-1];
  int key_tail     [0:KEYS-1];

  int group_carrier     [0:MAX_GROUPS-1];
  int group_header      [0:MAX_GROUPS-1];
  int group_subcarriers [0:MAX_GROUPS-1];
  int group_left        [0:MAX_GROUPS-1];
  bit group_cancelled   [0:MAX_GROUPS-1];

  function automatic int tag_key(int carrier, int symbol, int subcarrier);
    return (carrier << 16) | (symbol << 12) | subcarrier;
  endfunction

  task automatic load_case();
    int fd;
    int first_entry;
    int position;

    fd = $fopen({case_dir, "meta.hex"}, "r");
    if (fd == 0) begin
      report_error({"missing case file ", case_dir, "meta.hex"});
      finish_bench();
    end
    $fclose(fd);

    for (int i = 0; i < 16; i++)
      meta[i] = '0;
    $readmemh({case_dir, "meta.hex"}, meta);
    block_words   = meta[0];
    segment_count = meta[1];
    event_count   = meta[2];
    expect_count  = meta[3];
    group_count   = meta[4];
    case_flags    = meta[5];

    if (block_words > MAX_BLOCK || segment_count > MAX_SEGMENTS || event_count > MAX_EVENTS
        || expect_count > MAX_EXPECT || group_count > MAX_GROUPS) begin
      report_error("case files exceed the bench's limits");
      finish_bench();
    end

    if (block_words > 0)
      $readmemh({case_dir, "block.hex"}, block, 0, block_words - 1);
    if (segment_count > 0)
      $readmemh({case_dir, "segments.hex"}, segments, 0, segment_count - 1);
    if (event_count > 0)
      $readmemh({case_dir, "events.hex"}, events, 0, event_count - 1);
    if (expect_count > 0)
      $readmemh({case_dir, "expect.hex"}, expect_mem, 0, expect_count - 1);
    if (group_count > 0)
      $readmemh({case_dir, "groups.hex"}, groups, 0, group_count - 1);

    // Stream expansion
    stream_words = 0;
    for (int s = 0; s < segment_count; s++) begin
      logic [31:0] flags;
      logic [31:0] start;
      logic [31:0] length;

      flags  = segments[s][255:224];
      start  = segments[s][223:192];
      length = segments[s][191:160];
      if (flags[0]) begin
        stream_data[stream_words]  = segments[s][127:0];
        stream_first[stream_words] = 1'b1;
        stream_last[stream_words]  = flags[1] && length == 0;
        stream_words               = stream_words + 1;
      end
      for (int w = 0; w < int'(length); w++) begin
        stream_data[stream_words]  = block[start + w];
        stream_first[stream_words] = 1'b0;
        stream_last[stream_words]  = flags[1] && w == int'(length) - 1;
        stream_words               = stream_words + 1;
      end
    end

    // Tag lists, each in the order of its groups
    for (int k = 0; k < KEYS; k++) begin
      key_head[k] = -1;
      key_tail[k] = -1;
    end
    entry_count = 0;
    for (int g = 0; g < group_count; g++) begin
      group_carrier[g]     = groups[g][159:128];
      first_entry          = groups[g][127:96];
      group_left[g]        = groups[g][95:64];
      group_header[g]      = groups[g][63:32];
      group_subcarriers[g] = groups[g][31:0];
      group_cancelled[g]   = 1'b0;
      for (int e = 0; e < group_left[g]; e++) begin
        int key;

        position = first_entry + e;
        key      = tag_key(group_carrier[g], int'(expect_mem[position][79:64]),
                           int'(expect_mem[position][95:80]));
        entry_group[entry_count]  = g;
        entry_expect[entry_count] = position;
        entry_next[entry_count]   = -1;
        if (key_head[key] < 0)
          key_head[key] = entry_count;
        else
          entry_next[key_tail[key]] = entry_count;
        key_tail[key] = entry_count;
        entry_count   = entry_count + 1;
      end
    end

    $display("case %s: %0d ingress words, %0d events, %0d expected words in %0d groups",
             test_name, stream_words, event_count, entry_count, group_count);
  endtask

  // ---------------------------------------------------------------------------
  // Progress and watchdog
  // ---------------------------------------------------------------------------
  longint ingress_taken = 0;
  longint egress_taken  = 0;
  longint ahb_done      = 0;
  longint events_done   = 0;
  longint sweep_done    = 0;
  bit     bench_ready   = 0;

  initial begin
    longint last_progress;
    longint idle_cycles;

    idle_cycles = 0;
    wait (bench_ready);
    forever begin
      last_progress = ingress_taken + egress_taken + events_done + sweep_done;
      repeat (1000) @(posedge clk);
      if (ingress_taken + egress_taken + events_done + sweep_done == last_progress)
        idle_cycles = idle_cycles + 1000;
      else
        idle_cycles = 0;
      if (idle_cycles >= WATCHDOG_CYCLES) begin
        report_error($sformatf("watchdog: no transfer on any port for %0d cycles, %0d of %0d ingress words taken, %0d egress words, %0d expected words outstanding",
                               WATCHDOG_CYCLES, ingress_taken, stream_words, egress_taken, words_outstanding()));
        finish_bench();
      end
    end
  end

  // Hard limit on simulated time
  initial begin
    #1000000.0;
    report_error("watchdog: run exceeded 1 ms of simulated time");
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Reset state as the bench drives it
  // ---------------------------------------------------------------------------
  int core_edges_in_reset      = 0;
  int core_edges_since_release = 0;
  bit bist_active              = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset      = core_edges_in_reset + 1;
      core_edges_since_release = 0;
    end else begin
      core_edges_in_reset      = 0;
      core_edges_since_release = core_edges_since_release + 1;
    end
  end

  bit      core_reset_seen = 0;
  realtime bist_ready_seen = 0.0;

  int core_resets = 0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    core_resets     = core_resets + 1;
  end

  // No port takes a transfer while the logic behind it is in reset. The
  // ports are forced low by flops after the two-flop synchronizer, so the
  // first three edges after rst_n falls may still see them high.
  always @(negedge clk) begin
    if (bench_ready) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        report_error("in_ready or out_valid unknown");
      if ((!rst_n && core_edges_in_reset >= 3) || (rst_n && core_reset_seen && core_edges_since_release == 0)) begin
        if (in_ready)
          report_error("in_ready high while the core is in reset");
        if (out_valid)
          report_error("out_valid high while the core is in reset");
      end
      if (bist_active && in_ready === 1'b1 && bist_ready_seen == 0.0)
        bist_ready_seen = $realtime;
    end
  end

  // The stream ports change on clk edges alone
  always @(in_ready or out_valid) begin
    if (bench_ready && $realtime != last_clk_rise)
      report_error("in_ready or out_valid changed between clk edges");
  end

  // AHB-Lite: the slave holds HREADYOUT high and OKAY while in reset
  int    fabric_edges_in_reset = 0;
  string sweep_case            = "";

  // Crossing sweep case under way, named in the port errors
  function automatic string sweep_context();
    if (sweep_case == "")
      return "";
    return {" in the ", sweep_case};
  endfunction

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_edges_in_reset = fabric_edges_in_reset + 1;
    else
      fabric_edges_in_reset = 0;
  end

  always @(negedge hclk) begin
    if (bench_ready && fabric_edges_in_reset >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      report_error({"AHB-Lite slave not idle while hresetn is low", sweep_context()});
  end

  // ERROR takes two cycles, hresp high with hreadyout low and then both high.
  // A cycle after an edge with hresetn low starts afresh.
  logic hresp_before     = 1'b0;
  logic hreadyout_before = 1'b1;

  always @(negedge hclk) begin
    if (bench_ready && fabric_edges_in_reset == 0) begin
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(hresp_before === 1'b1 && hreadyout_before === 1'b0))
        report_error({"ahb_hresp and ahb_hreadyout high without the first ERROR cycle before", sweep_context()});
      if (hresp_before === 1'b1 && hreadyout_before === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        report_error({"first ERROR cycle not followed by the second", sweep_context()});
    end
    hresp_before     = fabric_edges_in_reset == 0 ? ahb_hresp : 1'b0;
    hreadyout_before = fabric_edges_in_reset == 0 ? ahb_hreadyout : 1'b1;
  end

  // Read data holds through every wait state
  logic [31:0] hrdata_before = '0;

  always @(negedge hclk) begin
    if (bench_ready && ahb_hreadyout !== 1'b1 && ahb_hrdata !== hrdata_before)
      report_error($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h in a wait state%s", hrdata_before, ahb_hrdata,
                             sweep_context()));
    hrdata_before = ahb_hrdata;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  bit ahb_lock         = 0;
  int ahb_address_wait = 0;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // One transfer. The address phase is driven just after an hclk rise, so a
  // caller that has just released hresetn there gets its transfer sampled at
  // the first edge after the release.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input bit aligned, output logic [31:0] read_data,
                              output int response);
    int   waits;
    bit   error_first;
    logic ready;
    logic error;
    logic in_reset;

    while (ahb_lock) begin
      hclk_step();
      aligned = 1'b1;
    end
    ahb_lock  = 1'b1;
    read_data = '0;
    if (!aligned)
      hclk_step();
    while (!hresetn)
      hclk_step();

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_address_wait = 0;
    response         = RESP_BROKEN;
    forever begin
      @(negedge hclk);
      ready    = ahb_hready;
      in_reset = !hresetn;
      hclk_step();
      if (in_reset || !hresetn) begin
        response = RESP_ABORTED;
        break;
      end
      if (ready === 1'b1)
        break;
      ahb_address_wait = ahb_address_wait + 1;
      if (ahb_address_wait > 200)
        break;
    end

    // Data phase
    if (response == RESP_BROKEN && ahb_address_wait <= 200) begin
      ahb_hsel    = 1'b0;
      ahb_htrans  = HTRANS_IDLE;
      ahb_hwdata  = write ? write_data : random_word();
      waits       = 0;
      error_first = 1'b0;
      forever begin
        @(negedge hclk);
        ready     = ahb_hreadyout;
        error     = ahb_hresp;
        read_data = ahb_hrdata;
        in_reset  = !hresetn;
        hclk_step();
        if (in_reset || !hresetn) begin
          response = RESP_ABORTED;
          break;
        end
        if (ready === 1'b1) begin
          if (error === 1'b0 && !error_first) begin
            response = RESP_OKAY;
          end else if (error === 1'b1 && error_first) begin
            response = RESP_ERROR;
          end else if (error === 1'b0) begin
            report_error($sformatf("AHB-Lite ERROR at 0x%03h without its second cycle", address));
            response = RESP_BROKEN;
          end else begin
            report_error($sformatf("AHB-Lite ERROR at 0x%03h without its first cycle", address));
            response = RESP_BROKEN;
          end
          break;
        end
        error_first = error === 1'b1;
        waits       = waits + 1;
        if (waits > 400) begin
          report_error($sformatf("AHB-Lite transfer at 0x%03h never completed", address));
          break;
        end
      end
    end else if (response == RESP_BROKEN) begin
      report_error($sformatf("AHB-Lite address phase at 0x%03h never taken", address));
    end

    ahb_idle();
    ahb_lock = 1'b0;
    ahb_done = ahb_done + 1;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] read_data, output int response);
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, read_data, response);
  endtask

  // Read whose address phase is sampled at the next hclk rise
  task automatic ahb_read_now(input logic [11:0] address, output logic [31:0] read_data, output int response);
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b1, read_data, response);
  endtask

  task automatic ahb_write_now(input logic [11:0] address, input logic [31:0] write_data, output int response);
    logic [31:0] unused;

    ahb_transfer(1'b1, address, write_data, 3'd2, 1'b1, unused, response);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] write_data, output int response);
    logic [31:0] unused;

    ahb_transfer(1'b1, address, write_data, 3'd2, 1'b0, unused, response);
  endtask

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_ABORTED: return "aborted";
      default:      return "broken";
    endcase
  endfunction

  // Checked access of the events file
  task automatic checked_access(bit write, logic [31:0] argument, logic [31:0] value, logic [31:0] mask);
    logic [11:0] address;
    logic [2:0]  size;
    logic [7:0]  flags;
    logic [31:0] read_data;
    int          response;
    int          expected;
    string       kind;

    address  = argument[11:0];
    size     = argument[18:16];
    flags    = argument[31:24];
    expected = (flags & ACC_ERROR) != 0 ? RESP_ERROR : RESP_OKAY;
    ahb_transfer(write, address, value, size, (flags & ACC_NOW) != 0, read_data, response);
    kind = write ? "write" : "read";
    if (response != expected)
      report_error($sformatf("%s 0x%03h size %0d: %s, expected %s", kind, address, size,
                             response_name(response), response_name(expected)));
    else if (!write && (flags & ACC_NO_DATA) == 0 && response == RESP_OKAY && (read_data & mask) !== (value & mask))
      report_error($sformatf("read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, value, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Ingress source
  // ---------------------------------------------------------------------------
  int stream_position = 0;
  bit stream_pass_two = 0;
  int pass_one_stalls = 0;
  int pass_header     = 0;
  int gap_percent     = 0;
  bit no_gap_once     = 0;
  bit ingress_done    = 0;

  // Called just after a clk rise, or at a core reset's release
  task automatic offer_word(int index);
    logic accepted;

    if (!no_gap_once) begin
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        in_valid = 1'b0;
        clk_step();
      end
    end
    no_gap_once = 1'b0;

    in_valid = 1'b1;
    in_first = stream_first[index];
    in_last  = stream_last[index];
    in_data  = stream_data[index];
    if (stream_first[index]) begin
      stream_pass_two = stream_data[index][HDR_PASS_BIT];
      pass_header     = index;
    end
    forever begin
      @(negedge clk);
      accepted = in_ready;
      clk_step();
      if (accepted === 1'b1)
        break;
      if (!stream_pass_two && index - pass_header >= 5)
        pass_one_stalls = pass_one_stalls + 1;
    end
    stream_time[index] = $realtime;
    ingress_taken      = ingress_taken + 1;
    note_pass_word(index);
    in_valid           = 1'b0;
    in_first           = 1'b0;
    in_last            = 1'b0;
    in_data            = {4{random_word()}};
  endtask

  // ---------------------------------------------------------------------------
  // Egress sink and checker
  // ---------------------------------------------------------------------------
  int stall_percent = 0;
  int stall_hold    = 0;
  int mismatches    = 0;
  int key_current   [0:KEYS-1];

  always @(posedge clk) begin
    #(clk_period * 0.2);
    if (stall_hold > 0) begin
      stall_hold = stall_hold - 1;
      out_ready  = 1'b0;
    end else begin
      out_ready = random_below(100) >= stall_percent;
    end
  end

  // A word seen here leaves at the next rising edge
  always @(negedge clk) begin
    if (bench_ready && out_valid === 1'b1 && out_ready === 1'b1)
      take_egress_word();
  end

  task automatic take_egress_word();
    int key;
    int entry;
    int group;
    logic [63:0] expected;

    egress_taken = egress_taken + 1;
    key   = tag_key(int'(out_carrier), int'(out_symbol), int'(out_subcarrier));
    entry = key_current[key];
    while (entry >= 0 && group_cancelled[entry_group[entry]])
      entry = entry_next[entry];
    if (entry < 0) begin
      report_error($sformatf("unexpected egress word carrier %0d symbol %0d subcarrier %0d data 0x%016h",
                             out_carrier, out_symbol, out_subcarrier, out_data));
      return;
    end
    key_current[key] = entry_next[entry];
    group            = entry_group[entry];
    expected         = expect_mem[entry_expect[entry]][63:0];
    if (out_data !== expected) begin
      mismatches = mismatches + 1;
      report_data_error($sformatf("carrier %0d symbol %0d subcarrier %0d: data 0x%016h, expected 0x%016h",
                             out_carrier, out_symbol, out_subcarrier, out_data, expected));
    end
    check_tile_order(group, int'(out_symbol), int'(out_subcarrier));
    group_left[group] = group_left[group] - 1;
    if (out_last !== (group_left[group] == 0))
      report_error($sformatf("out_last %b on carrier %0d symbol %0d subcarrier %0d with %0d words of its pass left",
                             out_last, out_carrier, out_symbol, out_subcarrier, group_left[group]));
    note_tile_end(group, int'(out_symbol), int'(out_subcarrier));
    note_open_tile(group, int'(out_symbol), int'(out_subcarrier));
  endtask

  // Within a tile the words come in order of subcarrier and data symbol
  int tile_next [int];

  task automatic check_tile_order(int group, int symbol, int subcarrier);
    int tile;
    int position;
    int key;

    tile     = subcarrier / TILE_SUBCARRIERS;
    position = (subcarrier - TILE_SUBCARRIERS * tile) * 10 + symbol - (symbol + 1) / 3;
    key      = group * 1024 + tile;
    if (!tile_next.exists(key))
      tile_next[key] = 0;
    if (position != tile_next[key])
      report_error($sformatf("carrier %0d symbol %0d subcarrier %0d out of order within its tile",
                             group_carrier[group], symbol, subcarrier));
    tile_next[key] = position + 1;
  endtask

  function automatic int words_outstanding();
    int count;

    count = 0;
    for (int g = 0; g < group_count; g++)
      if (!group_cancelled[g] && group_header[g] < stream_position)
        count = count + group_left[g];
    return count;
  endfunction

  // Every pass two whose header has been offered is complete
  function automatic bit expectations_met();
    return words_outstanding() == 0;
  endfunction

  // A core reset drops every pass two whose header came before it
  task automatic cancel_groups(int stream_index);
    for (int g = 0; g < group_count; g++)
      if (group_header[g] < stream_index)
        group_cancelled[g] = 1'b1;
  endtask

  task automatic wait_drain(int settle);
    while (!expectations_met())
      @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tile periods of the sustained workload
  // ---------------------------------------------------------------------------
  // Tile t of a pass goes to partition t mod 8. A tile period counts only
  // when the partition's next tile was in before its previous one ended.
  realtime partition_done   [0:PARTITIONS-1];
  bit      partition_seen   [0:PARTITIONS-1];
  realtime chain_start      [0:PARTITIONS-1];
  realtime chain_end        [0:PARTITIONS-1];
  bit      chain_open       [0:PARTITIONS-1];
  realtime chains_start     [PARTITIONS][$];
  realtime chains_end       [PARTITIONS][$];
  realtime longest_tile_period = 0.0;
  int      tile_periods        = 0;

  task automatic note_tile_end(int group, int symbol, int subcarrier);
    int      tile;
    int      last_subcarrier;
    int      ready_index;
    int      partition;
    realtime ready_time;

    if (symbol != 13)
      return;
    tile            = subcarrier / TILE_SUBCARRIERS;
    last_subcarrier = TILE_SUBCARRIERS * tile + TILE_SUBCARRIERS - 1;
    if (last_subcarrier > group_subcarriers[group] - 1)
      last_subcarrier = group_subcarriers[group] - 1;
    if (subcarrier != last_subcarrier)
      return;

    partition   = tile % PARTITIONS;
    ready_index = group_header[group] + SYMBOLS * (last_subcarrier + 2);
    if (ready_index > group_header[group] + SYMBOLS * group_subcarriers[group])
      ready_index = group_header[group] + SYMBOLS * group_subcarriers[group];
    ready_time = stream_time[ready_index];

    if (partition_seen[partition] && ready_time <= partition_done[partition]) begin
      if ($realtime - partition_done[partition] > longest_tile_period)
        longest_tile_period = $realtime - partition_done[partition];
      tile_periods = tile_periods + 1;
      if (chain_open[partition] && chain_end[partition] == partition_done[partition]) begin
        chain_end[partition] = $realtime;
      end else begin
        close_chain(partition);
        chain_start[partition] = partition_done[partition];
        chain_end[partition]   = $realtime;
        chain_open[partition]  = 1'b1;
      end
    end
    partition_seen[partition] = 1'b1;
    partition_done[partition] = $realtime;
  endtask

  task automatic close_chain(int partition);
    if (chain_open[partition]) begin
      chains_start[partition].push_back(chain_start[partition]);
      chains_end[partition].push_back(chain_end[partition]);
    end
    chain_open[partition] = 1'b0;
  endtask

  // Longest span in which every partition is inside one of its chains
  task automatic tile_window(output realtime window_start, output realtime window_end);
    realtime common_start [$];
    realtime common_end   [$];
    realtime next_start   [$];
    realtime next_end     [$];

    for (int p = 0; p < PARTITIONS; p++)
      close_chain(p);
    common_start = chains_start[0];
    common_end   = chains_end[0];
    for (int p = 1; p < PARTITIONS; p++) begin
      next_start = {};
      next_end   = {};
      foreach (common_start[i])
        foreach (chains_start[p][j]) begin
          realtime overlap_start;
          realtime overlap_end;

          overlap_start = common_start[i] > chains_start[p][j] ? common_start[i] : chains_start[p][j];
          overlap_end   = common_end[i] < chains_end[p][j] ? common_end[i] : chains_end[p][j];
          if (overlap_end > overlap_start) begin
            next_start.push_back(overlap_start);
            next_end.push_back(overlap_end);
          end
        end
      common_start = next_start;
      common_end   = next_end;
    end
    window_start = 0.0;
    window_end   = 0.0;
    foreach (common_start[i])
      if (common_end[i] - common_start[i] > window_end - window_start) begin
        window_start = common_start[i];
        window_end   = common_end[i];
      end
  endtask

  // ---------------------------------------------------------------------------
  // Correlation matrices between tiles
  // ---------------------------------------------------------------------------
  // A partition returns its matrix between two tiles, never inside one, so a
  // solve cannot end before every tile whose soft symbols were leaving when
  // its pass one ended has returned its last word. The next pass-one header,
  // and a pass two that follows its own pass one, wait for that solve. The
  // ingress slice still takes the header and the word after it, so the
  // second word after the header is the first held at in_ready. A core reset
  // or an out_ready hold in between skips the check, since a held last word
  // can leave after the solve.
  bit open_tiles [int];
  int stall_holds = 0;

  int solve_header  = -1;
  int solve_last    = -1;
  int solve_carrier = 0;
  int solve_slot    = 0;
  int solve_resets  = 0;
  int solve_stalls  = 0;
  int solve_tiles   [$];

  int solve_waits_checked = 0;
  int solve_tiles_checked = 0;

  task automatic note_open_tile(int group, int symbol, int subcarrier);
    int tile;
    int key;
    int last_subcarrier;

    tile            = subcarrier / TILE_SUBCARRIERS;
    key             = group * 1024 + tile;
    last_subcarrier = TILE_SUBCARRIERS * tile + TILE_SUBCARRIERS - 1;
    if (last_subcarrier > group_subcarriers[group] - 1)
      last_subcarrier = group_subcarriers[group] - 1;
    if (symbol == 13 && subcarrier == last_subcarrier)
      open_tiles.delete(key);
    else
      open_tiles[key] = 1'b1;
  endtask

  function automatic bit header_valid(logic [127:0] header);
    return header[HDR_CARRIER_LSB +: 3] < CARRIERS
        && header[HDR_NUM_PRB_LSB +: 9] != 0
        && header[HDR_NUM_PRB_LSB +: 9] <= MAX_PRB;
  endfunction

  function automatic bit group_at(int header_index);
    for (int g = 0; g < group_count; g++)
      if (group_header[g] == header_index && !group_cancelled[g])
        return 1'b1;
    return 1'b0;
  endfunction

  // Called as each ingress word is taken
  task automatic note_pass_word(int index);
    logic [127:0] header;
    int           length;

    if (index >= 2 && stream_first[index - 2] && !stream_first[index - 1] && !stream_first[index])
      check_solve_wait(index - 2);

    header = stream_data[pass_header];
    length = DMRS_SYMBOLS * 12 * int'(header[HDR_NUM_PRB_LSB +: 9]);
    if (stream_last[index] && !stream_first[index] && !header[HDR_PASS_BIT] && header_valid(header)
        && index == pass_header + length && stall_hold == 0) begin
      solve_header  = pass_header;
      solve_last    = index;
      solve_carrier = int'(header[HDR_CARRIER_LSB +: 3]);
      solve_slot    = int'(header[HDR_SLOT_LSB +: 5]);
      solve_resets  = core_resets;
      solve_stalls  = stall_holds;
      solve_tiles   = {};
      foreach (open_tiles[key])
        solve_tiles.push_back(key);
    end
  endtask

  task automatic check_solve_wait(int index);
    logic [127:0] header;
    bit           pass_two;
    bit           own_pass;

    if (solve_header < 0)
      return;
    header   = stream_data[index];
    pass_two = header[HDR_PASS_BIT];
    own_pass = index == solve_last + 1
            && int'(header[HDR_CARRIER_LSB +: 3]) == solve_carrier
            && int'(header[HDR_SLOT_LSB +: 5]) == solve_slot
            && group_at(index);
    if (!header_valid(header) || (pass_two && !own_pass))
      return;

    if (core_resets == solve_resets && stall_holds == solve_stalls) begin
      solve_waits_checked = solve_waits_checked + 1;
      foreach (solve_tiles[i]) begin
        int key;

        key = solve_tiles[i];
        if (group_cancelled[key / 1024])
          continue;
        solve_tiles_checked = solve_tiles_checked + 1;
        if (open_tiles.exists(key))
          report_error($sformatf("second word after the %s header at stream word %0d taken while tile %0d of carrier %0d, open when pass one of carrier %0d slot %0d ended, has not returned its last soft symbol",
                                 pass_two ? "pass-two" : "pass-one", index, key % 1024,
                                 group_carrier[key / 1024], solve_carrier, solve_slot));
      end
    end
    if (!pass_two)
      solve_header = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Solver window from STATUS polling
  // ---------------------------------------------------------------------------
  bit      poll_solver       = 0;
  realtime solver_start      = 0.0;
  realtime solver_end        = 0.0;
  realtime solver_best_start = 0.0;
  realtime solver_best_end   = 0.0;

  initial begin
    logic [31:0] status;
    int          response;
    bit          busy;

    busy = 1'b0;
    wait (bench_ready);
    forever begin
      if (poll_solver && hresetn) begin
        ahb_read(REG_STATUS, status, response);
        if (response == RESP_OKAY && status[3]) begin
          if (!busy)
            solver_start = $realtime;
          solver_end = $realtime;
          busy       = 1'b1;
        end else if (busy) begin
          busy = 1'b0;
          $display("solver busy in STATUS from %0.1f to %0.1f ns", solver_start, solver_end);
          solver_best_start = solver_start;
          solver_best_end   = solver_end;
        end
        repeat (2) hclk_step();
      end else begin
        hclk_step();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Background AHB-Lite activity
  // ---------------------------------------------------------------------------
  bit background_ahb = 0;

  initial begin
    logic [31:0] read_data;
    int          response;
    logic [11:0] address;

    wait (bench_ready);
    forever begin
      if (background_ahb && hresetn) begin
        case (random_below(5))
          0:       address = REG_ID;
          1:       address = REG_FABRIC_STATUS;
          2:       address = REG_STATUS;
          3:       address = REG_TILE_COUNT;
          default: address = REG_CONTROL;
        endcase
        ahb_read(address, read_data, response);
        if (address == REG_ID && response == RESP_OKAY && read_data !== ULRX_ID)
          report_error($sformatf("ID read 0x%08h", read_data));
        if (address == REG_ID && response == RESP_ERROR)
          report_error("ID read got ERROR");
        repeat (2 + random_below(6)) hclk_step();
      end else begin
        hclk_step();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // rst_n falls and rises at a random phase of clk and stays low for
  // exactly the given number of clk periods.
  task automatic core_reset(int cycles, int cancel_index);
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * random_unit()));
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
    cancel_groups(cancel_index);
  endtask

  // hresetn is asserted and released just after an hclk rise
  task automatic fabric_reset(int cycles);
    hclk_step();
    hresetn = 1'b0;
    repeat (cycles) hclk_step();
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          response;
    int          polls;

    polls = 0;
    do begin
      ahb_read(REG_FABRIC_STATUS, status, response);
      polls = polls + 1;
    end while ((response != RESP_OKAY || status[0]) && polls < 1000);
    if (polls >= 1000)
      report_error("FABRIC_STATUS never showed the core out of reset");
  endtask

  // Accesses while the core is held in reset must all get ERROR
  task automatic probe_core_reset(int cancel_index);
    logic [31:0] read_data;
    int          response;

    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * random_unit()));
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    repeat (3) @(posedge hclk);
    ahb_read(REG_FABRIC_STATUS, read_data, response);
    if (response != RESP_OKAY || !read_data[0])
      report_error($sformatf("FABRIC_STATUS %s 0x%08h during core reset", response_name(response), read_data));
    ahb_write(REG_BIST_CONTROL, 32'h1, response);
    if (response != RESP_ERROR)
      report_error($sformatf("BIST start during core reset: %s", response_name(response)));
    ahb_read(REG_CONTROL, read_data, response);
    if (response != RESP_ERROR)
      report_error($sformatf("CONTROL read during core reset: %s", response_name(response)));
    ahb_write(REG_DET_FLOOR, 32'h0000_0123, response);
    if (response != RESP_ERROR)
      report_error($sformatf("DET_FLOOR write during core reset: %s", response_name(response)));
    ahb_read(REG_ID, read_data, response);
    if (response != RESP_OKAY || read_data !== ULRX_ID)
      report_error("ID read failed during core reset");
    #(clk_period * (0.3 + 0.4 * random_unit()));
    rst_n = 1'b1;
    cancel_groups(cancel_index);
    wait_core_ready();
    ahb_read(REG_DET_FLOOR, read_data, response);
    if (response != RESP_OKAY || read_data[15:0] !== DET_FLOOR_DEFAULT)
      report_error($sformatf("DET_FLOOR after core reset: %s 0x%08h", response_name(response), read_data));
  endtask

  // A core reset a number of clk cycles after a count of egress words
  task automatic egress_reset(int words, int delay, int cycles);
    longint target;

    target = egress_taken + words;
    while (egress_taken < target)
      @(posedge clk);
    repeat (delay) @(posedge clk);
    core_reset(cycles, stream_position);
  endtask

  // A reset in each hclk cycle of one crossing round trip to a core register
  task automatic reset_sweep();
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] after_value;
    int          response;
    int          write_response;
    int          after_response;
    bit          sweep_background;
    int          answers [3][4];

    sweep_background = background_ahb;
    background_ahb   = 1'b0;
    foreach (answers[i, j])
      answers[i][j] = 0;
    while (ahb_lock)
      hclk_step();

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        value       = {16'h0, random_word()} & 32'h0000_FFFF;
        after_value = {16'h0, random_word()} & 32'h0000_FFFF;
        fork
          begin
            ahb_write(REG_DET_FLOOR, value, write_response);
          end
          begin
            hclk_step();
            repeat (offset) hclk_step();
            if (kind == 0) begin
              #(hclk_period * random_unit());
              core_reset(MINIMUM_CORE_RESET, stream_position);
              ahb_write(REG_DET_FLOOR, after_value, after_response);
            end else if (kind == 1) begin
              fabric_reset(MINIMUM_FABRIC_RESET);
              fabric_first_write(after_value);
            end else begin
              fork
                fabric_reset(MINIMUM_FABRIC_RESET);
                begin
                  #0.05;
                  rst_n = 1'b0;
                  #(clk_period * MINIMUM_CORE_RESET);
                  rst_n = 1'b1;
                  cancel_groups(stream_position);
                end
              join_any
              fabric_first_refused();
              wait (rst_n === 1'b1);
            end
          end
        join

        answers[kind][write_response] = answers[kind][write_response] + 1;
        sweep_done                    = sweep_done + 1;
        if (write_response == RESP_BROKEN || (kind == 0 && write_response == RESP_ABORTED))
          report_error($sformatf("sweep kind %0d offset %0d: write response %s", kind, offset, response_name(write_response)));
        if (kind != 1) begin
          wait_core_ready();
          ahb_read(REG_DET_FLOOR, read_data, response);
          if (kind == 0 && after_response == RESP_OKAY)
            value = after_value;
          else
            value = {16'h0, DET_FLOOR_DEFAULT};
          if (response != RESP_OKAY || read_data[15:0] !== value[15:0])
            report_error($sformatf("sweep kind %0d offset %0d: DET_FLOOR after core reset %s 0x%08h, expected 0x%04h",
                                   kind, offset, response_name(response), read_data, value[15:0]));
        end
      end
    end

    for (int kind = 0; kind < 3; kind++)
      $display("sweep of %s: %0d OKAY, %0d ERROR, %0d aborted", kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both",
               answers[kind][RESP_OKAY], answers[kind][RESP_ERROR], answers[kind][RESP_ABORTED]);
    response_sweep();
    fabric_response_sweep();

    // Default floor for the rest of the run
    ahb_write(REG_DET_FLOOR, {16'h0, DET_FLOOR_DEFAULT}, response);
    background_ahb = sweep_background;
  endtask

  // A core reset falls in each hclk cycle of a DET_FLOOR read and of a
  // refused BIST start, once in each half clk period of the cycle. The fabric
  // takes the response behind its synchronized acknowledge, which can still be
  // high after the reset has reached the core, so the response must hold
  // through the reset.
  task automatic response_sweep();
    logic [31:0] read_data;
    logic [31:0] reset_value;
    logic [11:0] reset_address;
    int          response;
    int          setup_response;
    int          answers [2][4];
    string       name;
    string       register_name;

    foreach (answers[i, j])
      answers[i][j] = 0;

    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        name          = "DET_FLOOR read";
        register_name = "DET_FLOOR";
        reset_address = REG_DET_FLOOR;
        reset_value   = {16'h0, DET_FLOOR_DEFAULT};
      end else begin
        name          = "refused BIST start";
        register_name = "BIST_CONTROL";
        reset_address = REG_BIST_CONTROL;
        reset_value   = 32'h0;
      end
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        for (int phase = 0; phase < SWEEP_PHASES; phase++) begin

          // Floor written, or BIST started so that the next start is refused
          if (kind == 0)
            ahb_write(REG_DET_FLOOR, SWEEP_FLOOR, setup_response);
          else
            ahb_write(REG_BIST_CONTROL, 32'h1, setup_response);
          if (setup_response != RESP_OKAY)
            report_error($sformatf("%s sweep offset %0d phase %0d: %s before the access", name, offset, phase,
                                   response_name(setup_response)));

          fork
            begin
              if (kind == 0)
                ahb_read(REG_DET_FLOOR, read_data, response);
              else
                ahb_write(REG_BIST_CONTROL, 32'h1, response);
            end
            begin
              hclk_step();
              repeat (offset) hclk_step();
              #(hclk_period * (phase + random_unit()) / SWEEP_PHASES);
              rst_n = 1'b0;
              #(clk_period * SWEEP_CORE_RESET);
              rst_n = 1'b1;
              cancel_groups(stream_position);
            end
          join

          answers[kind][response] = answers[kind][response] + 1;
          sweep_done              = sweep_done + 1;
          if (kind == 0 && !(response == RESP_ERROR || (response == RESP_OKAY && read_data === SWEEP_FLOOR)))
            report_error($sformatf("%s sweep offset %0d phase %0d: %s 0x%08h, expected ERROR or OKAY 0x%08h",
                                   name, offset, phase, response_name(response), read_data, SWEEP_FLOOR));
          if (kind == 1 && response != RESP_ERROR)
            report_error($sformatf("%s sweep offset %0d phase %0d: %s, expected ERROR", name, offset, phase,
                                   response_name(response)));

          // Reset value back
          wait_core_ready();
          ahb_read(reset_address, read_data, response);
          if (response != RESP_OKAY || read_data !== reset_value)
            report_error($sformatf("%s sweep offset %0d phase %0d: %s after the core reset %s 0x%08h", name, offset,
                                   phase, register_name, response_name(response), read_data));
        end
      end
    end

    $display("sweep of a DET_FLOOR read: %0d OKAY, %0d ERROR", answers[0][RESP_OKAY], answers[0][RESP_ERROR]);
    $display("sweep of a refused BIST start: %0d OKAY, %0d ERROR", answers[1][RESP_OKAY], answers[1][RESP_ERROR]);
  endtask

  // A write at the first hclk edge after hresetn rises, core running
  task automatic fabric_first_write(logic [31:0] value);
    logic [31:0] read_data;
    int          response;

    ahb_write_now(REG_DET_FLOOR, value, response);
    if (ahb_address_wait != 0)
      report_error("write at the first hclk edge after hresetn release was not taken at that edge");
    if (response != RESP_OKAY)
      report_error($sformatf("write at the first hclk edge after hresetn release: %s", response_name(response)));
    ahb_read(REG_DET_FLOOR, read_data, response);
    if (response != RESP_OKAY || read_data[15:0] !== value[15:0])
      report_error($sformatf("DET_FLOOR after fabric reset: %s 0x%08h, expected 0x%04h",
                             response_name(response), read_data, value[15:0]));
  endtask

  // A core write at the first hclk edge after hresetn rises, core in reset
  task automatic fabric_first_refused();
    logic [31:0] read_data;
    int          response;

    ahb_write_now(REG_CONTROL, 32'h0, response);
    if (ahb_address_wait != 0)
      report_error("write at the first hclk edge after hresetn release was not taken at that edge");
    if (response != RESP_ERROR)
      report_error($sformatf("CONTROL write with the core in reset: %s", response_name(response)));
    ahb_read(REG_ID, read_data, response);
    if (response != RESP_OKAY || read_data !== ULRX_ID)
      report_error($sformatf("ID read after hresetn release: %s 0x%08h", response_name(response), read_data));
  endtask

  // ---------------------------------------------------------------------------
  // Response sweep with hresetn
  // ---------------------------------------------------------------------------
  // hresetn alone, then both resets, fall in each hclk cycle of a DET_FLOOR
  // read and of a refused BIST start. hclk is 2.5 clk periods, so its edges
  // take two positions against clk, and every cycle is met from both.
  realtime sweep_bist_time = -1.0;

  function automatic string access_name(int access);
    if (access == SWEEP_READ)
      return "DET_FLOOR read";
    return "refused BIST start";
  endfunction

  function automatic string kind_name(int kind);
    if (kind == SWEEP_FABRIC)
      return "hresetn";
    return "both resets";
  endfunction

  function automatic int hclk_edge_position();
    realtime phase;

    phase = last_hclk_rise - last_clk_rise;
    while (phase < 0.0)
      phase = phase + clk_period;
    while (phase >= clk_period)
      phase = phase - clk_period;
    return phase < clk_period / 2.0 ? 0 : 1;
  endfunction

  // Ends just after an hclk edge of the given position
  task automatic hclk_align(int position);
    hclk_step();
    for (int step = 0; step < 4 && hclk_edge_position() != position; step++)
      hclk_step();
  endtask

  // March C- takes 10 x 256 clk cycles. A run older than SWEEP_BIST_AGE
  // cycles is let finish and another started, so one case never outlives it.
  task automatic sweep_bist_running(string name);
    logic [31:0] read_data;
    int          response;
    int          polls;

    if (sweep_bist_time >= 0.0 && $realtime - sweep_bist_time <= SWEEP_BIST_AGE * clk_period)
      return;
    if (sweep_bist_time >= 0.0) begin
      polls = 0;
      do begin
        repeat (20) hclk_step();
        ahb_read(REG_BIST_CONTROL, read_data, response);
        polls = polls + 1;
      end while ((response != RESP_OKAY || !read_data[1]) && polls < 200);
      if (polls >= 200)
        report_error($sformatf("%s: BIST never finished", name));
    end
    ahb_write(REG_BIST_CONTROL, 32'h1, response);
    if (response != RESP_OKAY)
      report_error($sformatf("%s: BIST start before the access %s", name, response_name(response)));
    sweep_bist_time = $realtime;
  endtask

  // hresetn falls three tenths of an hclk period after the edge that starts
  // the cycle, after the master's own drive point, and rises as far after the
  // fourth edge. rst_n falls later in the same cycle.
  task automatic sweep_resets(int kind, int offset);
    if (kind == SWEEP_BOTH)
      fork
        begin
          hclk_step();
          repeat (offset) hclk_step();
          #(hclk_period * (0.1 + 0.6 * random_unit()));
          rst_n = 1'b0;
          #(clk_period * MINIMUM_CORE_RESET);
          rst_n = 1'b1;
          cancel_groups(stream_position);
        end
      join_none

    hclk_step();
    repeat (offset) hclk_step();
    #(hclk_period * 0.1);
    hresetn = 1'b0;
    repeat (MINIMUM_FABRIC_RESET) @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b1;
  endtask

  task automatic fabric_response_case(int kind, int access, int offset, int position, output int response);
    logic [31:0] read_data;
    logic [31:0] first_data;
    int          first_response;
    int          setup_response;
    string       name;

    name       = $sformatf("%s sweep with %s offset %0d edge %0d", access_name(access), kind_name(kind), offset, position);
    sweep_case = name;

    // Floor written, or BIST running so that every start is refused
    if (access == SWEEP_READ) begin
      ahb_write(REG_DET_FLOOR, SWEEP_FLOOR, setup_response);
      if (setup_response != RESP_OKAY)
        report_error($sformatf("%s: %s before the access", name, response_name(setup_response)));
    end else begin
      sweep_bist_running(name);
    end
    hclk_align(position);

    // Access cut by the reset, then one at the first edge after the release.
    // With the core running that one reads BIST_CONTROL after a start, since
    // its OKAY differs from the cut start's ERROR and shows an old response.
    fork
      begin
        if (access == SWEEP_READ)
          ahb_read(REG_DET_FLOOR, read_data, response);
        else
          ahb_write(REG_BIST_CONTROL, 32'h1, response);
      end
      begin
        sweep_resets(kind, offset);
        if (access == SWEEP_READ)
          ahb_read_now(REG_DET_FLOOR, first_data, first_response);
        else if (kind == SWEEP_FABRIC)
          ahb_read_now(REG_BIST_CONTROL, first_data, first_response);
        else
          ahb_write_now(REG_BIST_CONTROL, 32'h1, first_response);
        if (ahb_address_wait != 0)
          report_error($sformatf("%s: access at the first hclk edge after hresetn rises not taken at that edge", name));
      end
    join

    // Cut access
    if (access == SWEEP_READ && (response == RESP_BROKEN
                                 || (response == RESP_OKAY && read_data !== SWEEP_FLOOR)
                                 || (response == RESP_ERROR && kind == SWEEP_FABRIC)))
      report_error($sformatf("%s: cut read %s 0x%08h, expected aborted%s or OKAY 0x%08h", name, response_name(response),
                             read_data, kind == SWEEP_BOTH ? ", ERROR" : "", SWEEP_FLOOR));
    if (access == SWEEP_START && (response == RESP_BROKEN || response == RESP_OKAY))
      report_error($sformatf("%s: cut start %s, expected aborted or ERROR", name, response_name(response)));

    // hresetn alone leaves the core running
    if (kind == SWEEP_FABRIC && access == SWEEP_READ && (first_response != RESP_OKAY || first_data !== SWEEP_FLOOR))
      report_error($sformatf("%s: DET_FLOOR after the release %s 0x%08h, expected OKAY 0x%08h", name,
                             response_name(first_response), first_data, SWEEP_FLOOR));
    if (kind == SWEEP_FABRIC && access == SWEEP_START) begin
      if (first_response != RESP_OKAY || first_data !== SWEEP_RUNNING)
        report_error($sformatf("%s: BIST_CONTROL after the release %s 0x%08h, expected OKAY 0x%08h", name,
                               response_name(first_response), first_data, SWEEP_RUNNING));
      ahb_write(REG_BIST_CONTROL, 32'h1, setup_response);
      if (setup_response != RESP_ERROR)
        report_error($sformatf("%s: second BIST start after the release %s, expected ERROR", name,
                               response_name(setup_response)));
    end

    // Both resets: ERROR while the core is in reset, reset values after it
    if (kind == SWEEP_BOTH) begin
      if (first_response != RESP_ERROR)
        report_error($sformatf("%s: %s after the release %s, expected ERROR", name, access_name(access),
                               response_name(first_response)));
      wait (rst_n === 1'b1);
      sweep_bist_time = -1.0;
      wait_core_ready();
      if (access == SWEEP_READ) begin
        ahb_read(REG_DET_FLOOR, read_data, setup_response);
        if (setup_response != RESP_OKAY || read_data !== {16'h0, DET_FLOOR_DEFAULT})
          report_error($sformatf("%s: DET_FLOOR after the resets %s 0x%08h", name, response_name(setup_response),
                                 read_data));
      end else begin
        ahb_read(REG_BIST_CONTROL, read_data, setup_response);
        if (setup_response != RESP_OKAY || read_data !== 32'h0)
          report_error($sformatf("%s: BIST_CONTROL after the resets %s 0x%08h", name, response_name(setup_response),
                                 read_data));
      end
    end
    sweep_case = "";
  endtask

  task automatic fabric_response_sweep();
    int answers [2][2][4];
    int response;

    foreach (answers[i, j, k])
      answers[i][j][k] = 0;

    for (int kind = SWEEP_FABRIC; kind <= SWEEP_BOTH; kind++)
      for (int access = SWEEP_READ; access <= SWEEP_START; access++)
        for (int offset = 0; offset < SWEEP_CYCLES; offset++)
          for (int position = 0; position < SWEEP_EDGES; position++) begin
            fabric_response_case(kind, access, offset, position, response);
            answers[kind][access][response] = answers[kind][access][response] + 1;
            sweep_done                      = sweep_done + 1;
          end

    for (int kind = SWEEP_FABRIC; kind <= SWEEP_BOTH; kind++)
      for (int access = SWEEP_READ; access <= SWEEP_START; access++)
        $display("sweep of a %s with %s: %0d OKAY, %0d ERROR, %0d aborted", access_name(access), kind_name(kind),
                 answers[kind][access][RESP_OKAY], answers[kind][access][RESP_ERROR],
                 answers[kind][access][RESP_ABORTED]);
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  task automatic run_bist(logic [31:0] expect_low, logic [31:0] expect_high);
    logic [31:0] read_data;
    int          response;
    int          polls;
    realtime     poll_start;

    if (stuck_run) begin
      expect_low  = '0;
      expect_high = '0;
      if (stuck_fail_bit < 32)
        expect_low[stuck_fail_bit] = 1'b1;
      else
        expect_high[stuck_fail_bit - 32] = 1'b1;
    end

    ahb_write(REG_BIST_CONTROL, 32'h1, response);
    if (response != RESP_OKAY) begin
      report_error($sformatf("BIST start while idle: %s", response_name(response)));
      return;
    end

    // in_ready must stay low over every span that a later poll shows running
    repeat (4) @(posedge clk);
    bist_ready_seen = 0.0;
    bist_active     = 1'b1;
    polls           = 0;
    do begin
      poll_start = $realtime;
      ahb_read(REG_BIST_CONTROL, read_data, response);
      polls = polls + 1;
      if (polls == 1 && (response != RESP_OKAY || read_data[1]))
        report_error($sformatf("BIST_CONTROL right after start: %s 0x%08h, done must be clear",
                               response_name(response), read_data));
      if (response == RESP_OKAY && read_data[0] && !read_data[1] && bist_ready_seen != 0.0
          && bist_ready_seen < poll_start) begin
        report_error($sformatf("in_ready high at %0.3f ns while memory BIST runs", bist_ready_seen));
        bist_ready_seen = 0.0;
      end
      if (!read_data[1])
        repeat (20) hclk_step();
    end while ((response != RESP_OKAY || !read_data[1]) && polls < 2000);
    bist_active = 1'b0;
    if (polls >= 2000) begin
      report_error("BIST never finished");
      return;
    end
    if (read_data[0] || read_data[2] !== (expect_low != 0 || expect_high != 0))
      report_error($sformatf("BIST_CONTROL at the end 0x%08h", read_data));

    ahb_read(REG_BIST_FAIL_LO, read_data, response);
    if (response != RESP_OKAY || read_data !== expect_low)
      report_error($sformatf("BIST_FAIL_LO 0x%08h, expected 0x%08h", read_data, expect_low));
    ahb_read(REG_BIST_FAIL_HI, read_data, response);
    if (response != RESP_OKAY || read_data !== expect_high)
      report_error($sformatf("BIST_FAIL_HI 0x%08h, expected 0x%08h", read_data, expect_high));
    $display("BIST done after %0d polls, fail bits 0x%08h_%08h", polls, expect_high, expect_low);

    // A stuck bit stays in the macro, so no traffic follows it
    if (stuck_run)
      finish_bench();
  endtask

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  int event_position = 0;

  task automatic wait_solve(int carrier, int slot);
    logic [31:0] read_data;
    int          response;
    int          polls;

    polls = 0;
    do begin
      ahb_read(REG_SOLVE_RESULT, read_data, response);
      polls = polls + 1;
    end while ((response != RESP_OKAY || read_data[2:0] != carrier[2:0] || read_data[8:4] != slot[4:0])
               && polls < 5000);
    if (polls >= 5000)
      report_error($sformatf("solve of carrier %0d slot %0d never reported", carrier, slot));
  endtask

  // Run after the last word of a pass one, whose header has made the solver
  // busy, so an idle solver means that its solve has ended
  task automatic wait_solver();
    logic [31:0] read_data;
    int          response;
    int          polls;

    polls = 0;
    do begin
      ahb_read(REG_STATUS, read_data, response);
      polls = polls + 1;
    end while ((response != RESP_OKAY || read_data[3]) && polls < 5000);
    if (polls >= 5000)
      report_error("STATUS never showed the solver idle");
  endtask

  task automatic wait_idle();
    logic [31:0] read_data;
    int          response;
    int          polls;

    polls = 0;
    do begin
      ahb_read(REG_STATUS, read_data, response);
      polls = polls + 1;
    end while ((response != RESP_OKAY || read_data[4:0] != 0) && polls < 20000);
    if (polls >= 20000)
      report_error("STATUS never showed the block idle");
  endtask

  task automatic run_event(int index);
    int          action;
    logic [31:0] argument_0;
    logic [31:0] argument_1;
    logic [31:0] argument_2;
    bit          mid_traffic;

    action     = events[index][127:96];
    argument_0 = events[index][95:64];
    argument_1 = events[index][63:32];
    argument_2 = events[index][31:0];

    case (action)
      EV_WRITE:       checked_access(1'b1, argument_0, argument_1, argument_2);
      EV_READ:        checked_access(1'b0, argument_0, argument_1, argument_2);
      EV_WAIT_SOLVE:  wait_solve(argument_0, argument_1);
      EV_DRAIN:       wait_drain(argument_0);
      EV_STALL_OUT: begin
        stall_hold  = argument_0;
        stall_holds = stall_holds + 1;
      end
      EV_WAIT_CYCLES: repeat (argument_0) @(posedge clk);
      EV_WAIT_IDLE:   wait_idle();
      EV_WAIT_SOLVER: wait_solver();
      EV_BIST:        run_bist(argument_1, argument_2);
      EV_SWEEP:       reset_sweep();

      EV_TRAFFIC: begin
        gap_percent    = argument_0;
        stall_percent  = argument_1;
        background_ahb = argument_2[0];
        poll_solver    = argument_2[1];
      end

      // Bit 0 of the mode holds the stream through the reset and offers the
      // next word from the release on. Bit 1 probes the registers in reset.
      // Bit 2 holds the stream until a count of egress words and clk cycles
      // has passed, so the reset meets a partition returning soft symbols.
      EV_RESET_CORE: begin
        mid_traffic = !argument_0[0];
        if (argument_0[2])
          egress_reset(argument_2[31:16], argument_2[15:0],
                       argument_1 == 0 ? MINIMUM_CORE_RESET : argument_1);
        else if (argument_0[1])
          probe_core_reset(stream_position);
        else if (mid_traffic)
          fork
            core_reset(argument_1 == 0 ? MINIMUM_CORE_RESET : argument_1, stream_position);
          join_none
        else begin
          core_reset(argument_1 == 0 ? MINIMUM_CORE_RESET : argument_1, stream_position);
          no_gap_once = 1'b1;
        end
      end

      EV_RESET_FABRIC: begin
        fork
          fabric_reset(argument_1 == 0 ? MINIMUM_FABRIC_RESET : argument_1);
        join_none
      end

      EV_RESET_BOTH: begin
        fork
          fabric_reset(MINIMUM_FABRIC_RESET);
          core_reset(MINIMUM_CORE_RESET, stream_position);
        join
        no_gap_once = 1'b1;
        wait_core_ready();
      end

      default: report_error($sformatf("unknown event %0d", action));
    endcase
  endtask

  task automatic run_events_at(int position, output bit ran);
    ran = 1'b0;
    while (event_position < event_count && int'(events[event_position][159:128]) == position) begin
      run_event(event_position);
      event_position = event_position + 1;
      events_done    = events_done + 1;
      ran            = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    realtime     window_start;
    realtime     window_end;
    logic [31:0] read_data;
    int          response;
    bit          events_ran;

    rst_n      = 1'b0;
    hresetn    = 1'b0;
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_last    = 1'b0;
    in_data    = '0;
    out_ready  = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    gap_percent   = 10;
    stall_percent = 10;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_seen[p] = 1'b0;
      chain_open[p]     = 1'b0;
    end

    #0.01;
    load_case();
    for (int k = 0; k < KEYS; k++)
      key_current[k] = key_head[k];

    // Power-on reset of both domains
    repeat (24) @(posedge clk);
    hclk_step();
    hresetn = 1'b1;
    #(clk_period * (0.2 + 0.6 * random_unit()));
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    bench_ready = 1'b1;
    wait_core_ready();

    // Stream and events
    clk_step();
    for (stream_position = 0; stream_position < stream_words; stream_position++) begin
      run_events_at(stream_position, events_ran);
      if (events_ran && !no_gap_once)
        clk_step();
      offer_word(stream_position);
    end
    ingress_done = 1'b1;
    run_events_at(stream_words, events_ran);
    if (event_position != event_count)
      report_error($sformatf("events file out of order at entry %0d", event_position));

    wait_drain(500);
    poll_solver    = 1'b0;
    background_ahb = 1'b0;

    // Workload figures
    if (case_flags[0]) begin
      tile_window(window_start, window_end);
      if (tile_periods == 0) begin
        report_error("no back-to-back tile seen, tile_cycles not measured");
      end else begin
        $display("back-to-back tile periods measured: %0d", tile_periods);
        $display("FIGURE tile_cycles %0d", int'(longest_tile_period / clk_period + 0.5));
      end
      $display("FIGURE lanes %0d", LANES);

      // Pass one runs at the ingress rate. Its first four words may wait for
      // the solver to be free and for the dealer's first transfer.
      $display("pass one words held at in_ready for %0d cycles", pass_one_stalls);
      if (pass_one_stalls != 0)
        report_error("pass one did not run at the ingress rate");
      ahb_read(REG_SOLVE_CYCLES, read_data, response);
      if (response != RESP_OKAY)
        report_error("SOLVE_CYCLES read failed");
      else begin
        $display("FIGURE iteration_cycles %0d", read_data[7:0]);
        $display("solver loop of the last solve: %0d cycles", read_data[23:8]);

        // STATUS shows the solver busy from the header of a pass one on, so
        // the window is the loop's length before the last busy poll
        if (solver_best_end - solver_best_start > read_data[23:8] * clk_period)
          solver_best_start = solver_best_end - read_data[23:8] * clk_period;
      end
      if (window_end <= window_start)
        report_error("no window with all eight partitions on back-to-back tiles");
      else begin
        $display("FIGURE tile_window_start_ns %0d", longint'(window_start));
        $display("FIGURE tile_window_end_ns %0d", longint'(window_end));
      end
      if (solver_best_end <= solver_best_start)
        report_error("STATUS never showed the solver busy in two polls, no solver window");
      else begin
        $display("FIGURE solver_window_start_ns %0d", longint'(solver_best_start));
        $display("FIGURE solver_window_end_ns %0d", longint'(solver_best_end));
      end
    end

    $display("solve waits checked at %0d headers, against %0d tiles open at the end of their pass one",
             solve_waits_checked, solve_tiles_checked);
    $display("%0d ingress words, %0d egress words, %0d mismatches, %0d AHB-Lite transfers, %0d cycles",
             ingress_taken, egress_taken, mismatches, ahb_done, clk_cycles);
    finish_bench();
  end

endmodule
