// =============================================================================
// fakeram_256x64.sv : bench model of the 256x64 macro with stuck bit
// =============================================================================

// A model whose instance path holds the +stuck_macro path reads bit
// +stuck_bit of every word as +stuck_value.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];
  logic         stuck;
  int           stuck_bit;
  int           stuck_value;

  function automatic int part_end(string path, int start);
    int position;
    position = start;
    while (position < path.len() && path[position] != ".")
      position++;
    return position;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // A gate-level simulation joins the hierarchy below the netlist's top into
  // one cell name and may prefix it (u_tile_store becomes u_u_tile_store), so
  // each part of the pattern between dots need only end its part of the path.
  // The parts must still follow one another, so g_bank[1] never matches
  // g_bank[0] and u_part5 never matches u_part15.
  function automatic bit path_matches(string path, string pattern);
    int  path_start;
    int  path_stop;
    int  pattern_start;
    int  pattern_stop;
    bit  matched;

    if (pattern.len() == 0)
      return 1'b0;

    for (int start = 0; start < path.len(); start++) begin
      if (start == 0 || path[start - 1] == ".") begin
        path_start    = start;
        pattern_start = 0;
        matched       = 1'b1;
        while (matched && pattern_start < pattern.len()) begin
          path_stop     = part_end(path, path_start);
          pattern_stop  = part_end(pattern, pattern_start);
          matched       = path_start < path.len()
                          && ends_with(path.substr(path_start, path_stop - 1),
                                       pattern.substr(pattern_start, pattern_stop - 1));
          path_start    = path_stop + 1;
          pattern_start = pattern_stop + 1;
        end
        if (matched)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string pattern;
    stuck       = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", pattern)) begin
      stuck = path_matches($sformatf("%m"), pattern);
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck) begin
        $display("fakeram_256x64: %m bit %0d stuck at %0d", stuck_bit, stuck_value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (stuck) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule
