// ============================================================================
// bre_issue.sv
// Sub-bank arbitration, same-word hazards and stage tracking
// ============================================================================

module bre_issue
  import bre_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Head word of the request queue
  input  logic                               head_valid,
  input  logic [1:0]                         head_subbank,
  input  logic [SUBBANKS-1:0]                head_onehot,
  input  logic [ROW_BITS-1:0]                head_row,
  input  logic                               head_half,
  input  logic [1:0]                         head_entry,
  input  logic                               advance_valid,
  input  logic [1:0]                         advance_subbank,
  input  logic [ROW_BITS-1:0]                advance_row,
  output logic                               issue,

  // Queue read in the R stage
  output logic [1:0]                         read_entry,
  output logic [READ_GROUPS-1:0]             read_half,
  output logic                               release_entry,
  input  logic [BARRIER_BITS-1:0]            read_barrier,

  // Head of the access buffer
  input  logic                               request,
  input  logic                               request_store,
  input  logic [SUBBANKS-1:0]                request_subbanks,
  input  logic [ROW_BITS-1:0]                request_row,
  input  logic [SUBBANKS-1:0]                store_pending,
  output logic                               grant,

  // Sub-bank ports
  output logic [SUBBANKS-1:0]                sram_enable,
  output logic [SUBBANKS-1:0]                sram_write,
  output logic [SUBBANKS-1:0][ROW_BITS-1:0]  sram_addr,

  // Datapath controls
  output logic [SUBBANKS-1:0]                read_select,
  output logic [SUBBANKS-1:0]                write_select,
  output logic                               operand_load,
  output logic                               operand_new_load,
  output logic                               operand_from_write,
  output logic                               lane_valid,
  output logic                               lane_pair,
  output logic                               lane_forward,
  output logic                               result_load,

  // Applied words
  output logic                               applied_valid,
  output logic [BARRIER_BITS-1:0]            applied_barrier
);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // R, A1, A2 and A3 keep their sub-bank and row for the hazard checks. At
  // two lanes the second element pair adds stage A4 ahead of W.
  logic                      r_valid;
  logic [1:0]                r_subbank;
  logic [SUBBANKS-1:0]       r_onehot;
  logic [ROW_BITS-1:0]       r_row;
  logic                      r_half;
  logic [1:0]                r_entry;
  logic                      r_forward;

  logic                      a1_valid;
  logic [1:0]                a1_subbank;
  logic [ROW_BITS-1:0]       a1_row;
  logic [BARRIER_BITS-1:0]   a1_barrier;
  logic                      a1_forward;

  logic                      a2_valid;
  logic [1:0]                a2_subbank;
  logic [ROW_BITS-1:0]       a2_row;
  logic [BARRIER_BITS-1:0]   a2_barrier;

  logic                      a3_valid;
  logic [1:0]                a3_subbank;
  logic [ROW_BITS-1:0]       a3_row;
  logic [BARRIER_BITS-1:0]   a3_barrier;

  logic                      w_valid;
  logic [1:0]                w_subbank;
  logic [SUBBANKS-1:0]       w_write;
  logic [ROW_BITS-1:0]       w_row;
  logic [BARRIER_BITS-1:0]   w_barrier;

  // Stage ahead of W
  logic                      last_valid;
  logic [1:0]                last_subbank;
  logic [ROW_BITS-1:0]       last_row;
  logic [BARRIER_BITS-1:0]   last_barrier;

  // ==========================================================================
  // Word compare
  // ==========================================================================

  function automatic logic same_word(
    input logic                valid,
    input logic [1:0]          subbank,
    input logic [ROW_BITS-1:0] row,
    input logic [1:0]          other_subbank,
    input logic [ROW_BITS-1:0] other_row
  );
    return valid && subbank == other_subbank && row == other_row;
  endfunction

  // ==========================================================================
  // Precomputed hazards of the next head word
  // ==========================================================================

  // The hold and W-conflict bits are registered a cycle early against the
  // stages as they will be, which keeps the compares off the I-stage path.
  // The head never matches the word issued just before it, because the two
  // differ in sub-bank bit 0. A hold therefore lasts one cycle: the matching
  // word then leaves the window and only that predecessor remains in it.
  logic take;
  logic advance_hold;
  logic advance_conflict;
  logic current_conflict;
  logic head_hold;
  logic head_conflict;

  assign take = issue || !head_valid;

  if (LANES == ELEMENTS) begin : g_hold_four
    assign advance_hold = same_word(r_valid, r_subbank, r_row, advance_subbank, advance_row);
  end else begin : g_hold_two
    assign advance_hold = same_word(r_valid, r_subbank, r_row, advance_subbank, advance_row)
                       || same_word(a1_valid, a1_subbank, a1_row, advance_subbank, advance_row);
  end

  assign advance_conflict = last_valid && advance_subbank == last_subbank;
  assign current_conflict = last_valid && head_subbank == last_subbank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_hold     <= 1'b0;
      head_conflict <= 1'b0;
    end else if (take) begin
      head_hold     <= advance_valid && advance_hold;
      head_conflict <= advance_valid && advance_conflict;
    end else begin
      head_hold     <= 1'b0;
      head_conflict <= current_conflict;
    end
  end

  // ==========================================================================
  // Sub-bank arbitration
  // ==========================================================================

  // Priority is the W write, then the LSU access, then the reduce issue. A
  // claimed sub-bank stays closed to reduces even while the access waits for
  // the W write, so the access waits at most one read-to-write distance.
  logic                      slot_free;
  logic                      head_clear;
  logic [SUBBANKS-1:0]       write_use;
  logic [SUBBANKS-1:0]       claim;
  logic [SUBBANKS-1:0]       access_use;
  logic [SUBBANKS-1:0]       reduce_use;

  if (LANES == ELEMENTS) begin : g_slot_four
    assign slot_free = 1'b1;
  end else begin : g_slot_two
    assign slot_free = !r_valid;
  end

  assign write_use  = w_write;
  assign claim      = request ? request_subbanks : '0;
  assign grant      = request && (request_subbanks & write_use) == '0;
  assign access_use = grant ? request_subbanks : '0;
  assign head_clear = head_valid && !head_hold && !head_conflict && slot_free;
  assign reduce_use = head_clear ? head_onehot & ~claim & ~store_pending : '0;
  assign issue      = reduce_use != '0;

  // ==========================================================================
  // Sub-bank ports
  // ==========================================================================

  // Enable and write are held low in scan shift, so shift cannot write
  // the memories.
  for (genvar subbank = 0; subbank < SUBBANKS; subbank++) begin : g_port
    assign sram_enable[subbank] = !scan_en && (write_use[subbank] || access_use[subbank] || reduce_use[subbank]);
    assign sram_write[subbank]  = !scan_en && (write_use[subbank] || (access_use[subbank] && request_store));
    assign sram_addr[subbank]   = write_use[subbank] ? w_row : claim[subbank] ? request_row : head_row;
  end

  // ==========================================================================
  // R stage
  // ==========================================================================

  logic r_enable;
  logic r_clk;

  assign r_enable = issue || !rst_n;

  bre_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_enable),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  // The capture takes the W register when the older word will be in W then
  always_ff @(posedge r_clk) begin
    r_subbank <= head_subbank;
    r_onehot  <= head_onehot;
    r_row     <= head_row;
    r_half    <= head_half;
    r_entry   <= head_entry;
    r_forward <= same_word(last_valid, last_subbank, last_row, head_subbank, head_row);
  end

  // The half select of the queue read reaches 1,024 mux inputs across the
  // lanes, so each byte group of the word takes its own copy of r_half.
  // Synthesis would merge the copies with r_subbank[0], as it did r_half.
  logic [READ_GROUPS-1:0] r_read_half;

  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_read_half
    (* keep *)
    always_ff @(posedge r_clk) begin
      r_read_half[group] <= head_half;
    end
  end

  assign read_entry    = r_entry;
  assign read_half     = r_read_half;
  assign release_entry = r_valid && r_half;

  // ==========================================================================
  // A1 to A3 stages
  // ==========================================================================

  logic a1_enable;
  logic a2_enable;
  logic a3_enable;
  logic a1_clk;
  logic a2_clk;
  logic a3_clk;

  assign a1_enable = r_valid || !rst_n;
  assign a2_enable = a1_valid || !rst_n;
  assign a3_enable = a2_valid || !rst_n;

  bre_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (a1_enable),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  bre_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a2_enable),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  bre_clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a3_enable),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a1_valid <= r_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
    end
  end

  // A1 takes the W register when the older word will be in W then. The flag
  // carries the valid bit, so its 128-bit select starts at a flop output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_forward <= 1'b0;
    end else begin
      a1_forward <= r_valid && same_word(last_valid, last_subbank, last_row, r_subbank, r_row);
    end
  end

  always_ff @(posedge a1_clk) begin
    a1_subbank <= r_subbank;
    a1_row     <= r_row;
    a1_barrier <= read_barrier;
  end

  always_ff @(posedge a2_clk) begin
    a2_subbank <= a1_subbank;
    a2_row     <= a1_row;
    a2_barrier <= a1_barrier;
  end

  always_ff @(posedge a3_clk) begin
    a3_subbank <= a2_subbank;
    a3_row     <= a2_row;
    a3_barrier <= a2_barrier;
  end

  // ==========================================================================
  // Lane sequencing
  // ==========================================================================

  if (LANES == ELEMENTS) begin : g_four_lanes
    assign last_valid         = a3_valid;
    assign last_subbank       = a3_subbank;
    assign last_row           = a3_row;
    assign last_barrier       = a3_barrier;
    assign operand_load       = r_valid;
    assign operand_from_write = r_forward;
    assign lane_valid         = a1_valid;
    assign lane_pair          = 1'b0;
    assign result_load        = 1'b0;
  end else begin : g_two_lanes
    logic                    a4_valid;
    logic [1:0]              a4_subbank;
    logic [ROW_BITS-1:0]     a4_row;
    logic [BARRIER_BITS-1:0] a4_barrier;
    logic                    a4_enable;
    logic                    a4_clk;

    assign a4_enable = a3_valid || !rst_n;

    bre_clock_gate u_a4_gate (
      .clk         (clk),
      .enable      (a4_enable),
      .test_enable (scan_en),
      .gated_clk   (a4_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a4_valid <= 1'b0;
      end else begin
        a4_valid <= a3_valid;
      end
    end

    always_ff @(posedge a4_clk) begin
      a4_subbank <= a3_subbank;
      a4_row     <= a3_row;
      a4_barrier <= a3_barrier;
    end

    // The first pair runs in the A1 cycle and the second in the A2 cycle.
    // A forward into A1 also reloads the old operand from the W register,
    // because the second pair of the older word leaves W in that cycle.
    assign last_valid         = a4_valid;
    assign last_subbank       = a4_subbank;
    assign last_row           = a4_row;
    assign last_barrier       = a4_barrier;
    assign operand_load       = r_valid || a1_forward;
    assign operand_from_write = !r_valid || r_forward;
    assign lane_valid         = a1_valid || a2_valid;
    assign lane_pair          = a2_valid;
    assign result_load        = a4_valid;
  end

  assign operand_new_load = r_valid;
  assign lane_forward     = a1_forward;

  // ==========================================================================
  // W stage
  // ==========================================================================

  logic w_enable;
  logic w_clk;

  assign w_enable = last_valid || !rst_n;

  bre_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_enable),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // The write one-hot carries the valid bit, so the port selects start at a
  // flop output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_write <= '0;
    end else begin
      w_valid <= last_valid;
      w_write <= last_valid ? SUBBANKS'(1) << last_subbank : '0;
    end
  end

  // The barrier drives applied_barrier and is cleared in reset
  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      w_barrier <= '0;
    end else begin
      w_barrier <= last_barrier;
    end
    w_subbank <= last_subbank;
    w_row     <= last_row;
  end

  assign read_select     = r_onehot;
  assign write_select    = write_use;
  assign applied_valid   = w_valid;
  assign applied_barrier = w_barrier;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic held_word;
  logic w_holds_r;
  logic w_holds_a1;

  if (LANES == ELEMENTS) begin : g_check_four
    assign held_word = same_word(r_valid, r_subbank, r_row, head_subbank, head_row)
                    || same_word(a1_valid, a1_subbank, a1_row, head_subbank, head_row);
  end else begin : g_check_two
    assign held_word = same_word(r_valid, r_subbank, r_row, head_subbank, head_row)
                    || same_word(a1_valid, a1_subbank, a1_row, head_subbank, head_row)
                    || same_word(a2_valid, a2_subbank, a2_row, head_subbank, head_row);
  end

  assign w_holds_r  = same_word(w_valid, w_subbank, w_row, r_subbank, r_row);
  assign w_holds_a1 = same_word(w_valid, w_subbank, w_row, a1_subbank, a1_row);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // One user per sub-bank and cycle
      assert ((write_use & access_use) == '0);
      assert ((write_use & reduce_use) == '0);
      assert ((access_use & reduce_use) == '0);

      // Same-word window: R and A1 (and A2 at two lanes) hold the issue
      assert (!issue || !held_word);

      // A reduce never reads a sub-bank with a buffered store
      assert ((reduce_use & store_pending) == '0);

      // Forwarding finds the older word in W
      assert (!(r_valid && r_forward) || w_holds_r);
      assert (!lane_forward || w_holds_a1);
    end
  end

endmodule
