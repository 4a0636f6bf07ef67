// ============================================================================
// bre_access.sv
// In-order buffer of LSU loads and stores
// ============================================================================

module bre_access
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Loads and stores from the LSU port
  input  logic                       access_valid,
  input  logic                       access_store,
  input  logic [SLICE_ADDR_BITS-1:0] access_addr,
  input  logic [MASK_BITS-1:0]       access_mask,
  input  logic [TAG_BITS-1:0]        access_tag,
  input  logic [FLIT_BITS-1:0]       access_wdata,
  output logic                       access_credit,

  // Head of the buffer, offered to arbitration
  input  logic                       load_room,
  output logic                       request,
  output logic                       request_store,
  output logic [SUBBANKS-1:0]        request_subbanks,
  output logic [ROW_BITS-1:0]        request_row,
  output logic                       request_select,
  output logic [TAG_BITS-1:0]        request_tag,
  output logic [FLIT_BITS-1:0]       store_data,
  input  logic                       grant,

  // Sub-banks that a buffered store will write
  output logic [SUBBANKS-1:0]        store_pending
);

  // ==========================================================================
  // Sub-banks of the incoming access
  // ==========================================================================

  // A load reads both words of its flit, a store writes the words of its mask
  logic [MASK_BITS-1:0] incoming_halves;
  logic [SUBBANKS-1:0]  incoming_subbanks;

  assign incoming_halves   = access_store ? access_mask : 2'b11;
  assign incoming_subbanks = access_addr[0] ? {incoming_halves, 2'b00} : {2'b00, incoming_halves};

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The first entry is the head, so its fields reach arbitration and the
  // sub-bank ports without a pointer mux. It takes the second entry when that
  // one moves up, else the port.
  logic                       first_valid;
  logic                       second_valid;
  logic                       first_free;
  logic                       first_load;
  logic                       second_load;
  logic                       first_clk;
  logic                       second_clk;
  logic                       first_enable;
  logic                       second_enable;

  logic                       first_store;
  logic [SUBBANKS-1:0]        first_subbanks;
  logic [SLICE_ADDR_BITS-1:0] first_addr;
  logic [TAG_BITS-1:0]        first_tag;
  logic [FLIT_BITS-1:0]       first_wdata;
  logic                       second_store;
  logic [SUBBANKS-1:0]        second_subbanks;
  logic [SLICE_ADDR_BITS-1:0] second_addr;
  logic [TAG_BITS-1:0]        second_tag;
  logic [FLIT_BITS-1:0]       second_wdata;

  assign first_free  = !first_valid || grant;
  assign first_load  = first_free && (second_valid || access_valid);
  assign second_load = access_valid && (!first_free || second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (first_free) begin
      first_valid  <= second_valid || access_valid;
      second_valid <= second_valid && access_valid;
    end else begin
      second_valid <= second_valid || access_valid;
    end
  end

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

  always_ff @(posedge first_clk) begin
    if (second_valid) begin
      first_store    <= second_store;
      first_subbanks <= second_subbanks;
      first_addr     <= second_addr;
      first_tag      <= second_tag;
      first_wdata    <= second_wdata;
    end else begin
      first_store    <= access_store;
      first_subbanks <= incoming_subbanks;
      first_addr     <= access_addr;
      first_tag      <= access_tag;
      first_wdata    <= access_wdata;
    end
  end

  always_ff @(posedge second_clk) begin
    second_store    <= access_store;
    second_subbanks <= incoming_subbanks;
    second_addr     <= access_addr;
    second_tag      <= access_tag;
    second_wdata    <= access_wdata;
  end

  // ==========================================================================
  // Head request
  // ==========================================================================

  // A load waits at the head until the response buffer has room for it, and
  // the entry behind waits with it to keep the buffer in order.
  assign request_store    = first_store;
  assign request          = first_valid && (first_store || load_room);
  assign request_subbanks = first_subbanks;
  assign request_row      = first_addr[SLICE_ADDR_BITS-1:1];
  assign request_select   = first_addr[0];
  assign request_tag      = first_tag;
  assign store_data       = first_wdata;

  // ==========================================================================
  // Store pending bits
  // ==========================================================================

  assign store_pending = (first_valid && first_store ? first_subbanks : '0)
                       | (second_valid && second_store ? second_subbanks : '0);

  // ==========================================================================
  // Credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_credit <= 1'b0;
    end else begin
      access_credit <= grant;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(access_valid && second_valid && !first_free));
      assert (!grant || request);
    end
  end

endmodule
