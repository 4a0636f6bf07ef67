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

  // ==========================================================================
  // Stage valid bits and clock gates
  // ==========================================================================

  // Valid bits run on the free clock, because a gated valid bit would never
  // clear after a bubble.
  logic valid_a1;
  logic valid_a2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a1 <= 1'b0;
      valid_a2 <= 1'b0;
    end else begin
      valid_a1 <= valid;
      valid_a2 <= valid_a1;
    end
  end

  logic a1_enable;
  logic a2_enable;
  logic a3_enable;
  logic a1_clk;
  logic a2_clk;
  logic a3_clk;

  assign a1_enable = valid || !rst_n;
  assign a2_enable = valid_a1 || !rst_n;
  assign a3_enable = valid_a2 || !rst_n;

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

  // ==========================================================================
  // Floating-point adders
  // ==========================================================================

  logic [31:0] fp32_sum;
  logic [15:0] bf16_low_sum;
  logic [15:0] bf16_high_sum;

  bre_float_add #(
    .FRACTION_BITS (23)
  ) u_fp32 (
    .a1_clk      (a1_clk),
    .a2_clk      (a2_clk),
    .operand_old (operand_old),
    .operand_new (operand_new),
    .sum         (fp32_sum)
  );

  bre_float_add #(
    .FRACTION_BITS (7)
  ) u_bf16_low (
    .a1_clk      (a1_clk),
    .a2_clk      (a2_clk),
    .operand_old (operand_old[15:0]),
    .operand_new (operand_new[15:0]),
    .sum         (bf16_low_sum)
  );

  bre_float_add #(
    .FRACTION_BITS (7)
  ) u_bf16_high (
    .a1_clk      (a1_clk),
    .a2_clk      (a2_clk),
    .operand_old (operand_old[31:16]),
    .operand_new (operand_new[31:16]),
    .sum         (bf16_high_sum)
  );

  // ==========================================================================
  // Integer operations
  // ==========================================================================

  logic [31:0] integer_sum;
  logic        old_less;
  logic [31:0] integer_result;

  assign integer_sum = operand_old + operand_new;
  assign old_less    = signed'(operand_old) < signed'(operand_new);

  // Unused opcodes keep the old word
  always_comb begin
    case (opcode)
      OP_IADD: integer_result = integer_sum;
      OP_IMIN: integer_result = old_less ? operand_old : operand_new;
      OP_IMAX: integer_result = old_less ? operand_new : operand_old;
      default: integer_result = operand_old;
    endcase
  end

  // ==========================================================================
  // Pipeline registers and result select
  // ==========================================================================

  logic        fp32_a1;
  logic        bf16_a1;
  logic [31:0] integer_a1;
  logic        fp32_a2;
  logic        bf16_a2;
  logic [31:0] integer_a2;

  always_ff @(posedge a1_clk) begin
    fp32_a1    <= opcode == OP_FADD;
    bf16_a1    <= opcode == OP_BFADD;
    integer_a1 <= integer_result;
  end

  always_ff @(posedge a2_clk) begin
    fp32_a2    <= fp32_a1;
    bf16_a2    <= bf16_a1;
    integer_a2 <= integer_a1;
  end

  always_ff @(posedge a3_clk) begin
    if (fp32_a2) begin
      result <= fp32_sum;
    end else if (bf16_a2) begin
      result <= {bf16_high_sum, bf16_low_sum};
    end else begin
      result <= integer_a2;
    end
  end

endmodule
