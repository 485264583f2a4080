// =============================================================================
// fakeram_256x64.sv : bench model of the 256x64 macro with stuck bit
// =============================================================================

// A model whose instance path contains the +stuck_macro string reads bit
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

  function automatic bit path_contains(string path, string pattern);
    for (int i = 0; i + pattern.len() <= path.len(); i++) begin
      if (path.substr(i, i + pattern.len() - 1) == pattern) begin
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
      stuck = path_contains($sformatf("%m"), pattern);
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
