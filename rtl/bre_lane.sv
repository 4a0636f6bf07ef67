// ============================================================================
// bre_lane.sv
// Adder lane: FP32, paired BF16, INT32 add, min and max
// ============================================================================

module bre_lane
  import bre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic [OPCODE_BITS-1:0] opcode,
  input  logic [31:0]            operand_old,
  input  logic [31:0]            operand_new,
  output logic [31:0]            result
);

endmodule
