// =============================================================================
// ulrx_bank_manager.sv : solve sequence and coefficient bank tags
// =============================================================================

module ulrx_bank_manager
  import ulrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_one_open,
  input  logic               pass_one_failed,
  input  logic               pass_one_closed,
  input  logic [2:0]         match_carrier,
  input  logic [4:0]         match_slot,
  output logic               match_hit,
  output logic               match_bank,
  output logic               match_wait,
  input  logic               pass_two_open,
  input  logic               pass_two_done,
  input  logic               dealer_bank,
  input  logic               record_push,
  input  logic               record_bank,
  input  logic               tile_done,
  input  logic               tile_done_bank,
  output logic [1:0]         last_tile,
  input  logic               bist_clear,

  input  logic               corr_complete,
  output logic               corr_clear,

  input  logic [15:0]        det_floor,
  input  logic               leak_enable,
  output logic               solver_start,
  output logic [15:0]        solver_det_floor,
  input  logic               solver_done,
  input  logic signed [15:0] solver_omega_1,
  input  logic signed [15:0] solver_omega_2,
  input  logic               solver_fallback,
  input  logic [7:0]         solver_iteration_cycles,
  input  logic [15:0]        solver_loop_cycles,

  output logic               coef_start,
  output logic               coef_leak_enable,
  input  logic               coef_busy,
  input  logic               coef_done,
  input  logic               coef_drained,
  output logic               write_bank,

  output logic               solve_idle,
  output logic               solver_busy,
  output logic               tiles_outstanding,
  output logic               coefficients_pending,
  output logic [2:0]         result_carrier,
  output logic [4:0]         result_slot,
  output logic               result_fallback,
  output logic signed [15:0] result_omega_1,
  output logic signed [15:0] result_omega_2,
  output logic [CARRIERS-1:0] fallback_carriers,
  output logic [7:0]         result_iteration_cycles,
  output logic [15:0]        result_loop_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SOLVE,
    WAIT_BANK,
    WRITE,
    SETTLE
  } state_t;

  state_t     state;
  logic       failed;
  logic [7:0] solve_tag;

  // ---------------------------------------------------------------------------
  // Bank states
  // ---------------------------------------------------------------------------
  // A bank is free, solved (tag written, waiting for its pass two) or in use
  // (pass two dealing or tiles outstanding). The bank being written is none
  // of these until its tag is set.
  logic [1:0]      solved;
  logic [1:0][7:0] tag;
  logic [1:0]      dealing;
  logic [1:0][5:0] outstanding;
  logic [1:0]      in_use;
  logic [1:0]      writing;
  logic [1:0]      free;
  logic [1:0]      same_carrier;
  logic [1:0]      hit;
  logic            newest;
  logic [7:0]      header_tag;
  logic            settle_done;
  logic            bank_found;
  logic            bank_chosen;
  logic            write_bank_next;

  assign settle_done = state == SETTLE && coef_drained && !coef_busy;
  assign header_tag  = {match_carrier, match_slot};

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign in_use[b]       = dealing[b] || outstanding[b] != '0;
    assign writing[b]      = (state == WRITE || state == SETTLE) && write_bank == 1'(b);
    assign free[b]         = !solved[b] && !in_use[b] && !writing[b];
    assign same_carrier[b] = solved[b] && tag[b][7:5] == solve_tag[7:5];
    assign hit[b]          = solved[b] && tag[b] == header_tag;
    assign last_tile[b]    = !dealing[b] && outstanding[b] == 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[b] <= '0;
      end else begin
        outstanding[b] <= outstanding[b]
                        + 6'(record_push && record_bank == 1'(b))
                        - 6'(tile_done && tile_done_bank == 1'(b));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dealing[b] <= 1'b0;
      end else if (pass_two_open && match_bank == 1'(b)) begin
        dealing[b] <= 1'b1;
      end else if (pass_two_done && dealer_bank == 1'(b)) begin
        dealing[b] <= 1'b0;
      end
    end

    // A solved bank leaves that state when its pass two opens, when it is
    // chosen for rewriting, when BIST overwrites the macros and when a pass
    // one of the same carrier and slot fails.
    always_ff @(posedge clk) begin
      if (!rst_n || bist_clear) begin
        solved[b] <= 1'b0;
      end else if (pass_two_open && match_bank == 1'(b)) begin
        solved[b] <= 1'b0;
      end else if (bank_chosen && write_bank_next == 1'(b)) begin
        solved[b] <= 1'b0;
      end else if (settle_done && write_bank == 1'(b)) begin
        solved[b] <= 1'b1;
      end else if (pass_one_failed && tag[b] == solve_tag) begin
        solved[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (settle_done && write_bank == 1'(b)) begin
        tag[b] <= solve_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b0;
    end else if (settle_done) begin
      newest <= write_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank choice
  // ---------------------------------------------------------------------------
  // A solved carrier replaces a solved bank of its own carrier, else takes a
  // free bank, else the older solved bank when no bank is in use. Otherwise
  // it waits for an in-use bank, which frees on egress alone.
  always_comb begin
    bank_found      = 1'b1;
    write_bank_next = 1'b0;
    if (same_carrier != '0) begin
      write_bank_next = same_carrier[1];
    end else if (free != '0) begin
      write_bank_next = !free[0];
    end else if (in_use == '0) begin
      write_bank_next = !newest;
    end else begin
      bank_found = 1'b0;
    end
  end

  // A pass two that opens on a solved bank in the same cycle keeps it, and
  // the choice is made again in the next cycle.
  assign bank_chosen = state == WAIT_BANK && bank_found && !pass_two_open;

  // ---------------------------------------------------------------------------
  // Pass-two matching
  // ---------------------------------------------------------------------------
  // A pass two of the carrier in the solve sequence waits for its bank. The
  // sequence never waits on ingress, so the stream cannot stop for good.
  assign match_hit  = hit != '0;
  assign match_bank = !hit[0];
  assign match_wait = !match_hit
                   && solve_tag == header_tag
                   && ((state == COLLECT && !failed)
                    || state == SOLVE
                    || state == WAIT_BANK
                    || state == WRITE
                    || state == SETTLE);

  // ---------------------------------------------------------------------------
  // Solve sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      failed       <= 1'b0;
      solver_start <= 1'b0;
      coef_start   <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      coef_start   <= 1'b0;
      case (state)
        IDLE: begin
          if (pass_one_open) begin
            state     <= COLLECT;
            failed    <= 1'b0;
            solve_tag <= header_tag;
          end
        end

        COLLECT: begin
          if (pass_one_failed) begin
            failed <= 1'b1;
          end
          if (corr_complete) begin
            state        <= failed ? IDLE : SOLVE;
            solver_start <= !failed;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            state <= WAIT_BANK;
          end
        end

        WAIT_BANK: begin
          if (bank_chosen) begin
            state      <= WRITE;
            write_bank <= write_bank_next;
            coef_start <= 1'b1;
          end
        end

        WRITE: begin
          if (coef_done) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (settle_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign corr_clear = state == IDLE && pass_one_open;

  // CONTROL and DET_FLOOR are taken with the last word of the pass one.
  always_ff @(posedge clk) begin
    if (pass_one_closed) begin
      solver_det_floor <= det_floor;
      coef_leak_enable <= leak_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Solve results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_carrier          <= '0;
      result_slot             <= '0;
      result_fallback         <= 1'b0;
      result_omega_1          <= '0;
      result_omega_2          <= '0;
      fallback_carriers       <= '0;
      result_iteration_cycles <= '0;
      result_loop_cycles      <= '0;
    end else if (state == SOLVE && solver_done) begin
      result_carrier          <= solve_tag[7:5];
      result_slot             <= solve_tag[4:0];
      result_fallback         <= solver_fallback;
      result_omega_1          <= solver_omega_1;
      result_omega_2          <= solver_omega_2;
      fallback_carriers[solve_tag[7:5]] <= solver_fallback;
      result_iteration_cycles <= solver_iteration_cycles;
      result_loop_cycles      <= solver_loop_cycles;
    end
  end

  assign solve_idle           = state == IDLE;
  assign solver_busy          = state != IDLE;
  assign tiles_outstanding    = in_use != '0;
  assign coefficients_pending = state == WAIT_BANK
                             || state == WRITE
                             || state == SETTLE
                             || solved != '0;

endmodule
