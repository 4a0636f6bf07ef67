// ============================================================================
// bre_pkg.sv
// Shared constants of the bulk-reduction engine
// ============================================================================

package bre_pkg;

  // Size parameter
  localparam int LANES = 4;

  // Storage geometry
  localparam int SLICES          = 8;
  localparam int SUBBANKS        = 4;
  localparam int FLIT_BITS       = 256;
  localparam int WORD_BITS       = 128;
  localparam int ELEMENT_BITS    = 32;
  localparam int ELEMENTS        = WORD_BITS / ELEMENT_BITS;
  localparam int ADDR_BITS       = 12;
  localparam int SLICE_ADDR_BITS = 9;
  localparam int ROW_BITS        = 8;
  localparam int READ_GROUPS     = WORD_BITS / 8;

  // Requests
  localparam int OPCODE_BITS  = 3;
  localparam int KIND_BITS    = 2;
  localparam int MASK_BITS    = 2;
  localparam int TAG_BITS     = 6;
  localparam int BARRIERS     = 16;
  localparam int BARRIER_BITS = 4;

  // Signed barrier count, at least 21 bits
  localparam int COUNT_BITS = 22;

  // Arm byte count in lsu_req_wdata
  localparam int ARM_BYTES_BITS = 20;

  // Buffer depths
  localparam int INGRESS_DEPTH  = 4;
  localparam int QUEUE_DEPTH    = 4;
  localparam int ACCESS_DEPTH   = 2;
  localparam int RESPONSE_DEPTH = 2;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS  = 7;
  localparam int TOP_SCAN_CHAINS    = 10;
  localparam int ENGINE_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Reduce opcodes
  localparam logic [OPCODE_BITS-1:0] OP_FADD  = 3'd0;
  localparam logic [OPCODE_BITS-1:0] OP_BFADD = 3'd1;
  localparam logic [OPCODE_BITS-1:0] OP_IADD  = 3'd2;
  localparam logic [OPCODE_BITS-1:0] OP_IMIN  = 3'd3;
  localparam logic [OPCODE_BITS-1:0] OP_IMAX  = 3'd4;

  // LSU request kinds
  localparam logic [KIND_BITS-1:0] KIND_LOAD  = 2'd0;
  localparam logic [KIND_BITS-1:0] KIND_STORE = 2'd1;
  localparam logic [KIND_BITS-1:0] KIND_ARM   = 2'd2;

  // Canonical quiet NaNs
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

endpackage
