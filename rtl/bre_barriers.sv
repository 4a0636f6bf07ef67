// ============================================================================
// bre_barriers.sv
// Sixteen transaction-count barriers and completion posting
// ============================================================================

module bre_barriers
  import bre_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset_n,

  // Applied words from the slices
  input  logic [SLICES-1:0]                     applied_valid,
  input  logic [SLICES-1:0][BARRIER_BITS-1:0]   applied_barrier,

  // Arms from the LSU port
  input  logic [BARRIERS-1:0]                   arm_select,
  input  logic [ARM_BYTES_BITS-5:0]             arm_units,

  // Completions
  output logic                                  lsu_done_valid,
  output logic [BARRIER_BITS-1:0]               lsu_done_barrier,
  output logic                                  net_post_valid,
  output logic [BARRIER_BITS-1:0]               net_post_barrier,

  // Register view
  output logic [BARRIERS-1:0]                   armed,
  output logic [BARRIERS-1:0][COUNT_BITS-1:0]   counts,
  output logic [3:0]                            applied_words,
  output logic [31:0]                           applied_total,
  output logic [31:0]                           completed_total,

  output logic                                  busy
);

  // Every update is a multiple of 16 bytes, so the count is kept in 16-byte
  // words and its low four bits, always zero, are not stored.
  localparam int UNIT_BITS = COUNT_BITS - 4;

  // ==========================================================================
  // Applied word registers
  // ==========================================================================

  logic [SLICES-1:0]                   applied_valid_q;
  logic [SLICES-1:0][BARRIER_BITS-1:0] applied_barrier_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      applied_valid_q <= '0;
    end else begin
      applied_valid_q <= applied_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    applied_barrier_q <= applied_barrier;
  end

  // ==========================================================================
  // Matching words per barrier
  // ==========================================================================

  // The words of each barrier are counted a cycle ahead of the update, so the
  // update itself is a single add and a zero test.
  logic [BARRIERS-1:0][3:0] hits;
  logic [BARRIERS-1:0][3:0] hits_q;
  logic [3:0]               applied_count;

  always_comb begin
    applied_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      applied_count = applied_count + 4'(applied_valid_q[slice]);
    end
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      hits[barrier] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        hits[barrier] = hits[barrier] + 4'(applied_valid_q[slice] & (applied_barrier_q[slice] == BARRIER_BITS'(barrier)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hits_q        <= '0;
      applied_words <= '0;
    end else begin
      hits_q        <= hits;
      applied_words <= applied_count;
    end
  end

  // ==========================================================================
  // Count update
  // ==========================================================================

  logic [BARRIERS-1:0][UNIT_BITS-1:0] units;
  logic [BARRIERS-1:0][UNIT_BITS-1:0] units_next;
  logic [BARRIERS-1:0]                armed_next;
  logic [BARRIERS-1:0]                complete;

  always_comb begin
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      units_next[barrier] = units[barrier] + (arm_select[barrier] ? UNIT_BITS'(arm_units) : '0) - UNIT_BITS'(hits_q[barrier]);
      armed_next[barrier] = armed[barrier] | arm_select[barrier];
      complete[barrier]   = armed_next[barrier] & (units_next[barrier] == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      units <= '0;
      armed <= '0;
    end else begin
      units <= units_next;
      armed <= armed_next & ~complete;
    end
  end

  always_comb begin
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      counts[barrier] = {units[barrier], 4'd0};
    end
  end

  // ==========================================================================
  // Completion posting
  // ==========================================================================

  logic [BARRIERS-1:0] lsu_pending;
  logic [BARRIERS-1:0] net_pending;
  logic [BARRIERS-1:0] lsu_first;
  logic [BARRIERS-1:0] net_first;

  assign lsu_first = lsu_pending & (~lsu_pending + 1'b1);
  assign net_first = net_pending & (~net_pending + 1'b1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lsu_pending <= '0;
      net_pending <= '0;
    end else begin
      lsu_pending <= (lsu_pending & ~lsu_first) | complete;
      net_pending <= (net_pending & ~net_first) | complete;
    end
  end

  logic [BARRIER_BITS-1:0] lsu_index;
  logic [BARRIER_BITS-1:0] net_index;

  always_comb begin
    lsu_index = '0;
    net_index = '0;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      if (lsu_first[barrier]) begin
        lsu_index = lsu_index | BARRIER_BITS'(barrier);
      end
      if (net_first[barrier]) begin
        net_index = net_index | BARRIER_BITS'(barrier);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lsu_done_valid   <= 1'b0;
      lsu_done_barrier <= '0;
    end else begin
      lsu_done_valid   <= lsu_pending != '0;
      lsu_done_barrier <= lsu_index;
    end
  end

  // The egress registers the network post
  assign net_post_valid   = net_pending != '0;
  assign net_post_barrier = net_index;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [BARRIERS-1:0] complete_q;
  logic [4:0]          completions;
  logic [4:0]          completions_q;

  always_comb begin
    completions = '0;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      completions = completions + 5'(complete_q[barrier]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      complete_q      <= '0;
      completions_q   <= '0;
      applied_total   <= '0;
      completed_total <= '0;
    end else begin
      complete_q      <= complete;
      completions_q   <= completions;
      applied_total   <= applied_total + 32'(applied_words);
      completed_total <= completed_total + 32'(completions_q);
    end
  end

  assign busy = (applied_valid_q != '0) | (hits_q != '0) | (lsu_pending != '0) | (net_pending != '0) | lsu_done_valid;

endmodule
