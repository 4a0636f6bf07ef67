// ============================================================================
// bre_crossbar.sv
// Slice decode, credits and spine broadcast
// ============================================================================

module bre_crossbar
  import bre_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset_n,
  input  logic                                  scan_en,

  // Ingress head
  input  logic                                  head_valid,
  input  logic [ADDR_BITS-1:0]                  head_addr,
  input  logic [OPCODE_BITS-1:0]                head_opcode,
  input  logic [BARRIER_BITS-1:0]               head_barrier,
  input  logic [FLIT_BITS-1:0]                  head_data,
  output logic                                  head_taken,

  // Reduces to the slices, one register set per row
  output logic [SLICES-1:0]                     reduce_valid,
  output logic [1:0][SLICE_ADDR_BITS-1:0]       row_addr,
  output logic [1:0][OPCODE_BITS-1:0]           row_opcode,
  output logic [1:0][BARRIER_BITS-1:0]          row_barrier,
  output logic [1:0][FLIT_BITS-1:0]             row_data,
  input  logic [SLICES-1:0]                     reduce_credit,

  // Loads and stores from the LSU port
  input  logic                                  access_request,
  input  logic [ADDR_BITS-SLICE_ADDR_BITS-1:0]  access_slice,
  output logic                                  access_taken,
  output logic [SLICES-1:0]                     access_valid,
  input  logic [SLICES-1:0]                     access_credit,

  // Applied words, for the busy flag
  input  logic [3:0]                            applied_words,

  // Unused opcode
  output logic                                  opcode_error,
  output logic [ADDR_BITS-1:0]                  opcode_error_addr,

  output logic                                  busy
);

  localparam int SLICE_BITS = ADDR_BITS - SLICE_ADDR_BITS;

  // ==========================================================================
  // Reduce credits
  // ==========================================================================

  logic [SLICES-1:0]      reduce_target;
  logic [SLICES-1:0]      reduce_open;
  logic [SLICES-1:0]      reduce_send;
  logic [SLICES-1:0][2:0] reduce_credits;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      reduce_target[slice] = head_addr[SLICE_BITS-1:0] == SLICE_BITS'(slice);
      reduce_open[slice]   = reduce_credits[slice] != 3'd0;
    end
  end

  assign reduce_send = head_valid ? (reduce_target & reduce_open) : '0;
  assign head_taken  = reduce_send != '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        reduce_credits[slice] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        reduce_credits[slice] <= reduce_credits[slice] - 3'(reduce_send[slice]) + 3'(reduce_credit[slice]);
      end
    end
  end

  // ==========================================================================
  // Spine broadcast registers
  // ==========================================================================

  // Row 0 holds slices 0 to 3 (north), row 1 slices 4 to 7 (south)
  logic [1:0] row_clk;
  logic [1:0] row_load;

  assign row_load[0] = head_taken & ~head_addr[SLICE_BITS-1];
  assign row_load[1] = head_taken & head_addr[SLICE_BITS-1];

  for (genvar row = 0; row < 2; row++) begin : g_row

    logic [SLICE_ADDR_BITS-1:0] addr;
    logic [OPCODE_BITS-1:0]     opcode;
    logic [BARRIER_BITS-1:0]    barrier;
    logic [FLIT_BITS-1:0]       data;

    bre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (row_load[row] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      addr    <= head_addr[ADDR_BITS-1:SLICE_BITS];
      opcode  <= head_opcode;
      barrier <= head_barrier;
      data    <= head_data;
    end

    assign row_addr[row]    = addr;
    assign row_opcode[row]  = opcode;
    assign row_barrier[row] = barrier;
    assign row_data[row]    = data;

  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reduce_valid <= '0;
    end else begin
      reduce_valid <= reduce_send;
    end
  end

  // ==========================================================================
  // Unused opcode
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      opcode_error <= 1'b0;
    end else begin
      opcode_error <= head_taken & (head_opcode > OP_IMAX);
    end
  end

  always_ff @(posedge core_clk) begin
    opcode_error_addr <= head_addr;
  end

  // ==========================================================================
  // Access credits
  // ==========================================================================

  // The skid register output reaches the slices with only this decode and
  // credit check in front of the spine wire.
  logic [SLICES-1:0]      access_target;
  logic [SLICES-1:0]      access_open;
  logic [SLICES-1:0][1:0] access_credits;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      access_target[slice] = access_slice == SLICE_BITS'(slice);
      access_open[slice]   = access_credits[slice] != 2'd0;
    end
  end

  assign access_valid = access_request ? (access_target & access_open) : '0;
  assign access_taken = access_valid != '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        access_credits[slice] <= 2'(ACCESS_DEPTH);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        access_credits[slice] <= access_credits[slice] - 2'(access_valid[slice]) + 2'(access_credit[slice]);
      end
    end
  end

  // ==========================================================================
  // Work in the slices
  // ==========================================================================

  // Every flit sent becomes two applied words, so the count returns to zero
  // only when the slices' queues and pipelines are empty.
  logic [9:0] words_pending;
  logic       accesses_pending;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      words_pending <= '0;
    end else begin
      words_pending <= words_pending + (head_taken ? 10'd2 : 10'd0) - 10'(applied_words);
    end
  end

  always_comb begin
    accesses_pending = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      accesses_pending = accesses_pending | (access_credits[slice] != 2'(ACCESS_DEPTH));
    end
  end

  assign busy = (words_pending != '0) | accesses_pending;

endmodule
