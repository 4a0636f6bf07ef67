// ============================================================================
// bre_float_add.sv
// Pipelined floating-point adder with flush to zero
// ============================================================================

module bre_float_add #(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     a1_clk,
  input  logic                     a2_clk,
  input  logic [FRACTION_BITS+8:0] operand_old,
  input  logic [FRACTION_BITS+8:0] operand_new,
  output logic [FRACTION_BITS+8:0] sum
);

  localparam int EXPONENT_BITS    = 8;
  localparam int FORMAT_BITS      = FRACTION_BITS + EXPONENT_BITS + 1;
  localparam int SIGNIFICAND_BITS = FRACTION_BITS + 1;
  localparam int WIDTH            = SIGNIFICAND_BITS + 4;
  localparam int LEVELS           = (WIDTH > 16) ? 5 : 4;
  localparam int PADDED           = 1 << LEVELS;

  localparam logic [EXPONENT_BITS-1:0] MAX_EXPONENT = '1;
  localparam logic [FORMAT_BITS-1:0]   QUIET_NAN    = {1'b0, MAX_EXPONENT, 1'b1, {(FRACTION_BITS - 1){1'b0}}};

  // ==========================================================================
  // A1: unpack, compare, swap, align
  // ==========================================================================

  // Unpack
  logic                     old_sign;
  logic                     new_sign;
  logic [EXPONENT_BITS-1:0] old_exponent;
  logic [EXPONENT_BITS-1:0] new_exponent;
  logic [FRACTION_BITS-1:0] old_fraction;
  logic [FRACTION_BITS-1:0] new_fraction;

  assign old_sign     = operand_old[FORMAT_BITS-1];
  assign new_sign     = operand_new[FORMAT_BITS-1];
  assign old_exponent = operand_old[FRACTION_BITS+:EXPONENT_BITS];
  assign new_exponent = operand_new[FRACTION_BITS+:EXPONENT_BITS];
  assign old_fraction = operand_old[FRACTION_BITS-1:0];
  assign new_fraction = operand_new[FRACTION_BITS-1:0];

  // Special operands
  logic old_nan;
  logic new_nan;
  logic old_infinite;
  logic new_infinite;
  logic special_nan;
  logic special_infinite;

  assign old_nan          = (old_exponent == MAX_EXPONENT) && (old_fraction != '0);
  assign new_nan          = (new_exponent == MAX_EXPONENT) && (new_fraction != '0);
  assign old_infinite     = (old_exponent == MAX_EXPONENT) && (old_fraction == '0);
  assign new_infinite     = (new_exponent == MAX_EXPONENT) && (new_fraction == '0);
  assign special_nan      = old_nan || new_nan || (old_infinite && new_infinite && (old_sign != new_sign));
  assign special_infinite = (old_infinite || new_infinite) && !special_nan;

  // Flush subnormal operands
  logic [SIGNIFICAND_BITS-1:0] old_significand;
  logic [SIGNIFICAND_BITS-1:0] new_significand;

  assign old_significand = (old_exponent != '0) ? {1'b1, old_fraction} : '0;
  assign new_significand = (new_exponent != '0) ? {1'b1, new_fraction} : '0;

  // Magnitude compare and swap
  // The raw compare may order a subnormal above a zero, which is harmless
  // because both significands are flushed and only the signs then matter.
  logic                        old_larger;
  logic                        big_sign;
  logic [EXPONENT_BITS-1:0]    big_exponent;
  logic [SIGNIFICAND_BITS-1:0] big_significand;
  logic [SIGNIFICAND_BITS-1:0] small_significand;
  logic                        subtract;

  assign old_larger        = operand_old[FORMAT_BITS-2:0] >= operand_new[FORMAT_BITS-2:0];
  assign big_sign          = old_larger ? old_sign : new_sign;
  assign big_exponent      = old_larger ? old_exponent : new_exponent;
  assign big_significand   = old_larger ? old_significand : new_significand;
  assign small_significand = old_larger ? new_significand : old_significand;
  assign subtract          = old_sign != new_sign;

  // Exponent difference
  // Taken from the exponents alone so that the shifter need not wait for
  // the full magnitude compare. Equal exponents give a distance of zero.
  logic [EXPONENT_BITS:0]   old_minus_new;
  logic [EXPONENT_BITS:0]   new_minus_old;
  logic [EXPONENT_BITS-1:0] distance;

  assign old_minus_new = {1'b0, old_exponent} - {1'b0, new_exponent};
  assign new_minus_old = {1'b0, new_exponent} - {1'b0, old_exponent};
  assign distance      = old_minus_new[EXPONENT_BITS] ? new_minus_old[EXPONENT_BITS-1:0] : old_minus_new[EXPONENT_BITS-1:0];

  // Alignment shift
  logic [SIGNIFICAND_BITS+1:0] aligned;

  assign aligned = {small_significand, 2'b00} >> distance;

  // Sticky from the bits shifted below the round position
  logic [SIGNIFICAND_BITS-1:0] lost_mask;
  logic                        sticky;

  for (genvar position = 0; position < SIGNIFICAND_BITS; position++) begin : g_lost
    assign lost_mask[position] = distance > EXPONENT_BITS'(position + 2);
  end

  assign sticky = (small_significand & lost_mask) != '0;

  // A1 register
  logic                        nan_a1;
  logic                        infinite_a1;
  logic                        sign_a1;
  logic                        subtract_a1;
  logic [EXPONENT_BITS-1:0]    exponent_a1;
  logic [SIGNIFICAND_BITS-1:0] big_a1;
  logic [SIGNIFICAND_BITS+1:0] aligned_a1;
  logic                        sticky_a1;

  always_ff @(posedge a1_clk) begin
    nan_a1      <= special_nan;
    infinite_a1 <= special_infinite;
    sign_a1     <= big_sign;
    subtract_a1 <= subtract;
    exponent_a1 <= big_exponent;
    big_a1      <= big_significand;
    aligned_a1  <= aligned;
    sticky_a1   <= sticky;
  end

  // ==========================================================================
  // A2: add, anticipate leading zeros, normalize
  // ==========================================================================

  // Significand add
  // The field holds carry, significand, guard, round and sticky. The swap
  // keeps the difference non-negative, so no complement step follows.
  logic [WIDTH-1:0] addend_big;
  logic [WIDTH-1:0] addend_small;
  logic [WIDTH-1:0] total;

  assign addend_big   = {1'b0, big_a1, 3'b000};
  assign addend_small = {1'b0, aligned_a1, sticky_a1} ^ {WIDTH{subtract_a1}};
  assign total        = addend_big + addend_small + WIDTH'(subtract_a1);

  // Leading-zero anticipation
  // The indicator marks the leading one of the difference or the position
  // above it. A3 corrects the second case with a one-bit shift. An addition
  // is never shifted here, so its top indicator bit is forced. The lowest bit
  // only separates a difference of one from zero, and the full shift suits
  // both, so it is tied high.
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] not_kill;
  logic [WIDTH-1:0] indicator;

  assign propagate = addend_big ^ addend_small;
  assign not_kill  = addend_big | addend_small;

  assign indicator[WIDTH-1]   = !subtract_a1 || (propagate[WIDTH-1] != not_kill[WIDTH-2]);
  assign indicator[WIDTH-2:1] = propagate[WIDTH-2:1] ^ not_kill[WIDTH-3:0];
  assign indicator[0]         = 1'b1;

  // Leading-zero count tree
  logic [LEVELS:0][PADDED-1:0]             node_any;
  logic [LEVELS:0][PADDED-1:0][LEVELS-1:0] node_count;
  logic [LEVELS-1:0]                       count;

  assign node_any[0] = {indicator, {(PADDED - WIDTH){1'b0}}};

  for (genvar level = 1; level <= LEVELS; level++) begin : g_count_level
    for (genvar node = 0; node < (PADDED >> level); node++) begin : g_count_node
      assign node_any[level][node]              = node_any[level-1][2*node+1] || node_any[level-1][2*node];
      assign node_count[level][node][level-1]   = !node_any[level-1][2*node+1];
      if (level > 1) begin : g_lower
        assign node_count[level][node][level-2:0] = node_any[level-1][2*node+1] ? node_count[level-1][2*node+1][level-2:0] : node_count[level-1][2*node][level-2:0];
      end
    end
  end

  assign count = node_count[LEVELS][0];

  // Normalize shift
  // Stages run from the largest step down, because the tree settles the
  // high count bits first.
  logic [LEVELS:0][WIDTH-1:0] shift_step;

  assign shift_step[LEVELS] = total;

  for (genvar level = 0; level < LEVELS; level++) begin : g_shift
    assign shift_step[level] = count[level] ? (shift_step[level+1] << (1 << level)) : shift_step[level+1];
  end

  // Exponent before correction and rounding
  logic [EXPONENT_BITS+1:0] exponent_normalized;

  assign exponent_normalized = {2'b00, exponent_a1} + (EXPONENT_BITS + 2)'(1) - (EXPONENT_BITS + 2)'(count);

  // A2 register
  logic                     nan_a2;
  logic                     infinite_a2;
  logic                     sign_a2;
  logic                     subtract_a2;
  logic [EXPONENT_BITS+1:0] exponent_a2;
  logic [WIDTH-1:0]         normalized_a2;

  always_ff @(posedge a2_clk) begin
    nan_a2        <= nan_a1;
    infinite_a2   <= infinite_a1;
    sign_a2       <= sign_a1;
    subtract_a2   <= subtract_a1;
    exponent_a2   <= exponent_normalized;
    normalized_a2 <= shift_step[0];
  end

  // ==========================================================================
  // A3: correct, round, pack
  // ==========================================================================

  // Leading-zero correction
  logic                        leading;
  logic [WIDTH-1:0]            corrected;
  logic [SIGNIFICAND_BITS-1:0] kept;
  logic                        guard;
  logic                        round_sticky;
  logic                        zero;

  assign leading      = normalized_a2[WIDTH-1];
  assign corrected    = leading ? normalized_a2 : {normalized_a2[WIDTH-2:0], 1'b0};
  assign kept         = corrected[WIDTH-1:4];
  assign guard        = corrected[3];
  assign round_sticky = corrected[2:0] != '0;
  assign zero         = !leading && !normalized_a2[WIDTH-2];

  // Round to nearest even
  logic                      round_up;
  logic [SIGNIFICAND_BITS:0] incremented;
  logic [SIGNIFICAND_BITS:0] rounded;
  logic                      carry;

  assign round_up    = guard && (round_sticky || kept[0]);
  assign incremented = {1'b0, kept} + (SIGNIFICAND_BITS + 1)'(1);
  assign rounded     = round_up ? incremented : {1'b0, kept};
  assign carry       = rounded[SIGNIFICAND_BITS];

  // Exponent adjust
  // A result below the normal range is always exact, so the underflow test
  // does not wait for the rounding carry.
  logic [EXPONENT_BITS+1:0] exponent_corrected;
  logic [EXPONENT_BITS+1:0] exponent_final;
  logic                     underflow;
  logic                     overflow;

  assign exponent_corrected = exponent_a2 - (EXPONENT_BITS + 2)'(!leading);
  assign exponent_final     = exponent_corrected + (EXPONENT_BITS + 2)'(carry);
  assign underflow          = exponent_corrected[EXPONENT_BITS+1] || (exponent_corrected == '0);
  assign overflow           = !exponent_final[EXPONENT_BITS+1] && (exponent_final[EXPONENT_BITS:0] >= (EXPONENT_BITS + 1)'(MAX_EXPONENT));

  // Special values and pack
  always_comb begin
    if (nan_a2) begin
      sum = QUIET_NAN;
    end else if (infinite_a2 || overflow) begin
      sum = {sign_a2, MAX_EXPONENT, {FRACTION_BITS{1'b0}}};
    end else if (zero) begin
      sum = {sign_a2 && !subtract_a2, {(FORMAT_BITS - 1){1'b0}}};
    end else if (underflow) begin
      sum = {sign_a2, {(FORMAT_BITS - 1){1'b0}}};
    end else begin
      sum = {sign_a2, exponent_final[EXPONENT_BITS-1:0], rounded[FRACTION_BITS-1:0]};
    end
  end

endmodule
