// ============================================================================
// bre_slice.sv
// Bank slice partition: four sub-banks and reduce pipeline
// ============================================================================

module bre_slice
  import bre_pkg::*;
(
  // Clock, reset and test
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Network reduces from the crossbar
  input  logic                         reduce_valid,
  input  logic [SLICE_ADDR_BITS-1:0]   reduce_addr,
  input  logic [OPCODE_BITS-1:0]       reduce_opcode,
  input  logic [BARRIER_BITS-1:0]      reduce_barrier,
  input  logic [FLIT_BITS-1:0]         reduce_data,
  output logic                         reduce_credit,

  // LSU loads and stores
  input  logic                         access_valid,
  input  logic                         access_store,
  input  logic [SLICE_ADDR_BITS-1:0]   access_addr,
  input  logic [MASK_BITS-1:0]         access_mask,
  input  logic [TAG_BITS-1:0]          access_tag,
  input  logic [FLIT_BITS-1:0]         access_wdata,
  output logic                         access_credit,

  // Load responses to the landing register
  output logic                         response_valid,
  output logic [TAG_BITS-1:0]          response_tag,
  output logic [FLIT_BITS-1:0]         response_data,
  input  logic                         response_credit,

  // Applied words to the barriers
  output logic                         applied_valid,
  output logic [BARRIER_BITS-1:0]      applied_barrier
);

endmodule
