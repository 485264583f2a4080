// =============================================================================
// ulrx_part_mbist.sv : March C- engine for the eight partition macros
// =============================================================================

module ulrx_part_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  input  logic [127:0] tile_rdata [6],
  input  logic [63:0]  estimate_rdata [2],
  output logic         done,
  output logic [7:0]   fail
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic       running;
  logic       write_phase;
  logic       last_read;
  logic       down;
  logic       last_address;
  logic       read_cycle;
  logic       read_value;

  assign down         = element == 3'd3 || element == 3'd4;
  assign last_address = down ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign read_cycle   = running && element != 3'd0 && !write_phase;
  assign read_value   = element == 3'd2 || element == 3'd4;

  assign bist_ce   = running;
  assign bist_we   = running && (element == 3'd0 || write_phase);
  assign bist_data = element == 3'd1 || element == 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= '0;
      bist_addr   <= '0;
      write_phase <= 1'b0;
      last_read   <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= '0;
      bist_addr   <= '0;
      write_phase <= 1'b0;
      last_read   <= 1'b0;
    end else begin
      last_read <= running && element == 3'd5 && last_address;

      if (running) begin
        if (element == 3'd0 || element == 3'd5 || write_phase) begin
          write_phase <= 1'b0;
          if (last_address) begin
            element   <= element + 3'd1;
            bist_addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              running <= 1'b0;
            end
          end else begin
            bist_addr <= down ? bist_addr - 8'd1 : bist_addr + 8'd1;
          end
        end else begin
          write_phase <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // Read data is compared in the cycle after the read, straight off the macro
  // outputs, to avoid a register bank of 896 bits.
  logic       compare;
  logic       expected;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare  <= 1'b0;
      expected <= 1'b0;
    end else begin
      compare  <= read_cycle;
      expected <= read_value;
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      mismatch[j] = |(tile_rdata[j] ^ {128{expected}});
    end
    for (int j = 0; j < 2; j++) begin
      mismatch[6 + j] = |(estimate_rdata[j] ^ {64{expected}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (compare) begin
        fail <= fail | mismatch;
      end
      if (last_read) begin
        done <= 1'b1;
      end
    end
  end

endmodule
