// ============================================================================
// bre_egress.sv
// Network credit and completion egress
// ============================================================================

module bre_egress
  import bre_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,

  // Freed ingress entries
  input  logic                    entry_freed,

  // Barrier completions
  input  logic                    post_valid,
  input  logic [BARRIER_BITS-1:0] post_barrier,

  // Network egress
  output logic                    net_out_credit_valid,
  output logic [2:0]              net_out_credit_count,
  output logic                    net_out_done_valid,
  output logic [BARRIER_BITS-1:0] net_out_done_barrier
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The whole buffer is returned in the first cycle after a core reset, and
  // one entry at a time after that.
  logic restarting;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      restarting           <= 1'b1;
      net_out_credit_valid <= 1'b0;
      net_out_credit_count <= '0;
    end else begin
      restarting           <= 1'b0;
      net_out_credit_valid <= restarting | entry_freed;
      net_out_credit_count <= restarting ? 3'(INGRESS_DEPTH) : 3'(entry_freed);
    end
  end

  // ==========================================================================
  // Completions
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      net_out_done_valid   <= 1'b0;
      net_out_done_barrier <= '0;
    end else begin
      net_out_done_valid   <= post_valid;
      net_out_done_barrier <= post_barrier;
    end
  end

endmodule
