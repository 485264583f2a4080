// =============================================================================
// tb_solver.sv : solver and coefficient generator against model vectors
// =============================================================================

module tb_solver;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               start;
  logic [15:0][47:0]  corr_sum;
  logic [3:0]         corr_index;
  logic [49:0]        corr_word;
  logic [15:0]        det_floor;
  logic [8:0]         num_prb;
  logic               busy;
  logic               done;
  logic signed [15:0] omega_1;
  logic signed [15:0] omega_2;
  logic               fallback;
  logic [7:0]         iteration_cycles;
  logic [15:0]        loop_cycles;
  logic               mult_enable;
  logic signed [17:0] mult_a;
  logic signed [17:0] mult_b;
  logic signed [17:0] mult_c;
  logic signed [17:0] mult_d;
  logic               mult_subtract;
  logic signed [36:0] mult_product;
  logic [15:0]        recip_value;
  logic [16:0]        recip_result;
  logic [15:0]        phasor_angle;
  logic signed [15:0] phasor_cosine;
  logic signed [15:0] phasor_sine;

  always #1 clk = ~clk;

  // The correlation summer's read select, behind its index register. Sum 0
  // is the total of the four diagonal words, sums 4 to 9 add the words of
  // each lag part and sums 1 to 3 read as zero.
  logic [3:0]         corr_index_held;
  logic [15:0][49:0]  folded;

  always_ff @(posedge clk) begin
    corr_index_held <= corr_index;
  end

  function automatic logic [49:0] widened(input logic [47:0] value);
    widened = 50'(signed'(value));
  endfunction

  always_comb begin
    folded    = '0;
    folded[0] = widened(corr_sum[0]) + widened(corr_sum[1]) + widened(corr_sum[2])
              + widened(corr_sum[3]);
    folded[4] = widened(corr_sum[4]) + widened(corr_sum[10]) + widened(corr_sum[14]);
    folded[5] = widened(corr_sum[5]) + widened(corr_sum[11]) + widened(corr_sum[15]);
    folded[6] = widened(corr_sum[6]) + widened(corr_sum[12]);
    folded[7] = widened(corr_sum[7]) + widened(corr_sum[13]);
    folded[8] = widened(corr_sum[8]);
    folded[9] = widened(corr_sum[9]);
  end

  assign corr_word = folded[corr_index_held];

  ulrx_solver dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .corr_read        (),
    .corr_index       (corr_index),
    .corr_word        (corr_word),
    .det_floor        (det_floor),
    .num_prb          (num_prb),
    .busy             (busy),
    .done             (done),
    .omega_1          (omega_1),
    .omega_2          (omega_2),
    .fallback         (fallback),
    .iteration_cycles (iteration_cycles),
    .loop_cycles      (loop_cycles),
    .shared_enable    (mult_enable),
    .shared_a         (mult_a),
    .shared_b         (mult_b),
    .shared_c         (mult_c),
    .shared_d         (mult_d),
    .shared_subtract  (mult_subtract),
    .shared_product   (mult_product),
    .shared_value     (recip_value),
    .shared_recip     (recip_result),
    .shared_angle     (phasor_angle),
    .shared_cosine    (phasor_cosine),
    .shared_sine      (phasor_sine)
  );

  logic               coef_start;
  logic signed [15:0] coef_omega_1;
  logic signed [15:0] coef_omega_2;
  logic               coef_fallback;
  logic               coef_leak;
  logic               coef_busy;
  logic               coef_valid;
  logic               coef_ready;
  logic [6:0]         coef_addr;
  logic [31:0]        coef_data;
  logic               coef_done;

  ulrx_coef_gen coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (coef_start),
    .omega_1       (coef_omega_1),
    .omega_2       (coef_omega_2),
    .fallback      (coef_fallback),
    .leak_enable   (coef_leak),
    .busy          (coef_busy),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .done          (coef_done),
    .mult_enable   (mult_enable),
    .mult_a        (mult_a),
    .mult_b        (mult_b),
    .mult_c        (mult_c),
    .mult_d        (mult_d),
    .mult_subtract (mult_subtract),
    .mult_product  (mult_product),
    .recip_value   (recip_value),
    .recip_result  (recip_result),
    .phasor_angle  (phasor_angle),
    .phasor_cosine (phasor_cosine),
    .phasor_sine   (phasor_sine)
  );

  int errors = 0;
  int solves = 0;
  int fallbacks = 0;
  int entries_checked = 0;

  // ---------------------------------------------------------------------------
  // Solver vectors
  // ---------------------------------------------------------------------------
  task automatic run_solves(input string path);
    int          file;
    string       line;
    logic [47:0] words [16];
    logic [15:0] floor_value;
    logic [8:0]  prb_value;
    logic [15:0] expect_1;
    logic [15:0] expect_2;
    int          expect_fallback;
    logic [15:0] expect_det;
    int          cycles;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 10 || line[0] == "#") continue;
      void'($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %d %h",
                    words[0], words[1], words[2], words[3], words[4], words[5], words[6],
                    words[7], words[8], words[9], words[10], words[11], words[12], words[13],
                    words[14], words[15], floor_value, prb_value, expect_1, expect_2,
                    expect_fallback, expect_det));
      for (int i = 0; i < 16; i++) corr_sum[i] = words[i];
      det_floor = floor_value;
      num_prb   = prb_value;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 4000) begin
          $display("FAIL solve %0d never finished", solves);
          $finish;
        end
      end
      if (omega_1 !== expect_1 || omega_2 !== expect_2 || fallback !== expect_fallback[0]) begin
        $display("FAIL solve %0d: rtl %0d %0d %0d model %0d %0d %0d", solves, omega_1, omega_2,
                 fallback, $signed(expect_1), $signed(expect_2), expect_fallback);
        errors++;
      end
      fallbacks += expect_fallback;
      solves++;
      @(negedge clk);
    end
    $fclose(file);
    $display("solves %0d (fallbacks %0d), solve time %0d cycles", solves, fallbacks, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient vectors, with a ready pattern that stalls
  // ---------------------------------------------------------------------------
  logic [31:0] pending;
  logic        pending_valid;

  always_ff @(posedge clk) begin
    if (coef_valid && !coef_ready) begin
      pending       <= coef_data;
      pending_valid <= 1'b1;
    end else begin
      pending_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (pending_valid && coef_valid && coef_data !== pending) begin
      $display("FAIL coefficient data changed while stalled");
      errors++;
    end
  end

  task automatic run_coefficients(input string path);
    int          file;
    string       line;
    string       rest;
    logic [15:0] o1;
    logic [15:0] o2;
    int          fb;
    int          le;
    logic [31:0] expect_data [52];
    int          address;
    int          offset;
    int          sets;
    int          cycles;
    sets = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 10 || line[0] == "#") continue;
      void'($sscanf(line, "%h %h %d %d", o1, o2, fb, le));
      offset = 14;
      for (int i = 0; i < 52; i++) begin
        rest = line.substr(offset + 9 * i, offset + 9 * i + 7);
        expect_data[i] = rest.atohex();
      end
      coef_omega_1  = o1;
      coef_omega_2  = o2;
      coef_fallback = fb[0];
      coef_leak     = le[0];
      @(negedge clk);
      coef_start = 1'b1;
      @(negedge clk);
      coef_start = 1'b0;
      address = 0;
      cycles  = 1;
      while (address < 52) begin
        coef_ready = (sets == 0) || ($urandom_range(0, 3) != 0);
        @(posedge clk);
        cycles++;
        if (coef_valid && coef_ready) begin
          if (coef_addr !== 7'(address) || coef_data !== expect_data[address]) begin
            $display("FAIL coefficients set %0d entry %0d: rtl %0d %08h model %08h", sets,
                     address, coef_addr, coef_data, expect_data[address]);
            errors++;
          end
          address++;
          entries_checked++;
        end
        @(negedge clk);
      end
      coef_ready = 1'b0;
      while (coef_busy) @(negedge clk);
      if (sets == 0) begin
        $display("coefficient set time %0d cycles with coef_ready high", cycles);
      end
      sets++;
    end
    $fclose(file);
    $display("coefficient sets %0d, entries %0d", sets, entries_checked);
  endtask

  string cases = "tests/cases/solver_unit";

  initial begin
    void'($value$plusargs("cases=%s", cases));
    rst_n      = 1'b0;
    start      = 1'b0;
    coef_start = 1'b0;
    coef_ready = 1'b0;
    corr_sum   = '0;
    det_floor  = '0;
    num_prb    = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_solves({cases, "/solve.txt"});
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE loop_cycles %0d", loop_cycles);
    if (iteration_cycles > 8'd32) begin
      $display("FAIL iteration exceeds 32 cycles");
      errors++;
    end
    run_coefficients({cases, "/coef.txt"});
    if (errors == 0 && solves >= 20 && fallbacks > 0) begin
      $display("PASS solver unit bench");
    end else begin
      $display("FAIL solver unit bench, %0d errors", errors);
    end
    $finish;
  end

endmodule
