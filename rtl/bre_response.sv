// ============================================================================
// bre_response.sv
// Load response buffer with landing register credit
// ============================================================================

module bre_response
  import bre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Load granted this cycle
  input  logic                 load_issue,
  input  logic                 load_select,
  input  logic [TAG_BITS-1:0]  load_tag,
  output logic                 load_room,

  // Read data of the sub-bank pairs
  input  logic [FLIT_BITS-1:0] read_low,
  input  logic [FLIT_BITS-1:0] read_high,

  // Landing register at the top
  output logic                 response_valid,
  output logic [TAG_BITS-1:0]  response_tag,
  output logic [FLIT_BITS-1:0] response_data,
  input  logic                 response_credit
);

  // ==========================================================================
  // Load in flight
  // ==========================================================================

  logic                inflight_valid;
  logic                inflight_select;
  logic [TAG_BITS-1:0] inflight_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      inflight_select <= load_select;
      inflight_tag    <= load_tag;
    end
  end

  logic [FLIT_BITS-1:0] incoming_data;

  assign incoming_data = inflight_select ? read_high : read_low;

  // ==========================================================================
  // Buffer occupancy
  // ==========================================================================

  // Entry 0 is the output register itself, so response_* come straight from
  // flops. Entry 0 counts as full while it is being sent.
  logic first_full;
  logic second_full;
  logic first_free;
  logic first_load;
  logic second_load;
  logic first_full_next;
  logic second_full_next;

  assign first_free       = !first_full || response_valid;
  assign first_load       = first_free && (second_full || inflight_valid);
  assign second_load      = inflight_valid && (!first_free || second_full);
  assign first_full_next  = first_free ? second_full || inflight_valid : 1'b1;
  assign second_full_next = first_free ? second_full && inflight_valid : second_full || inflight_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_full  <= 1'b0;
      second_full <= 1'b0;
    end else begin
      first_full  <= first_full_next;
      second_full <= second_full_next;
    end
  end

  // Room counts the load in flight and ignores a send in this cycle, which
  // keeps the grant path short.
  logic first_waiting;

  assign first_waiting = first_full && !response_valid;
  assign load_room     = !(first_waiting && second_full)
                      && !(first_waiting && inflight_valid)
                      && !(second_full && inflight_valid);

  // ==========================================================================
  // Landing register credit
  // ==========================================================================

  logic credit;
  logic credit_return;
  logic credit_available;
  logic send;

  assign credit_available = credit || credit_return;
  assign send             = first_full_next && credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit         <= 1'b1;
      credit_return  <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit         <= credit_available && !send;
      credit_return  <= response_credit;
      response_valid <= send;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic                 first_enable;
  logic                 second_enable;
  logic                 first_clk;
  logic                 second_clk;
  logic [TAG_BITS-1:0]  second_tag;
  logic [FLIT_BITS-1:0] second_data;

  assign first_enable  = first_load || !rst_n;
  assign second_enable = second_load || !rst_n;

  bre_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  bre_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Output register, cleared in reset so the data port stays low
  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      response_tag  <= '0;
      response_data <= '0;
    end else if (second_full) begin
      response_tag  <= second_tag;
      response_data <= second_data;
    end else begin
      response_tag  <= inflight_tag;
      response_data <= incoming_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_tag  <= inflight_tag;
    second_data <= incoming_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(inflight_valid && second_full && !first_free));
      assert (!(credit && credit_return));
      assert (!load_issue || load_room);
    end
  end

endmodule
