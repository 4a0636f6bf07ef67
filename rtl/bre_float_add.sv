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
  // A2: add, normalize, round
  // ==========================================================================

  // Significand add
  // The field holds carry, significand, guard, round and sticky. The swap
  // keeps the difference non-negative, so no complement step follows.
  logic [WIDTH-1:0] addend_big;
  logic [WIDTH-1:0] addend_small;
  logic [WIDTH-1:0] total;

  assign addend_big   = {1'b0, big_a1, 3'b000};
  assign addend_small = {1'b0, aligned_a1, sticky_a1} ^ {WIDTH{subtract_a1}};

  // Carry tree
  // The add is written as a Kogge-Stone prefix tree, because the flow maps
  // an operator to a ripple chain that alone takes most of the stage. The
  // lowest position carries the complement's increment.
  localparam int CARRY_LEVELS = $clog2(WIDTH + 1);

  logic [CARRY_LEVELS:0][WIDTH:0] carry_generate;
  logic [CARRY_LEVELS:0][WIDTH:0] carry_propagate;

  assign carry_generate[0]  = {addend_big & addend_small, subtract_a1};
  assign carry_propagate[0] = {addend_big ^ addend_small, 1'b0};

  for (genvar level = 1; level <= CARRY_LEVELS; level++) begin : g_carry_level
    for (genvar position = 0; position <= WIDTH; position++) begin : g_carry_position
      if (position >= (1 << (level - 1))) begin : g_combine
        assign carry_generate[level][position]  = carry_generate[level-1][position] || (carry_propagate[level-1][position] && carry_generate[level-1][position-(1<<(level-1))]);
        assign carry_propagate[level][position] = carry_propagate[level-1][position] && carry_propagate[level-1][position-(1<<(level-1))];
      end else begin : g_pass
        assign carry_generate[level][position]  = carry_generate[level-1][position];
        assign carry_propagate[level][position] = carry_propagate[level-1][position];
      end
    end
  end

  assign total = carry_propagate[0][WIDTH:1] ^ carry_generate[CARRY_LEVELS][WIDTH-1:0];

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

  // Exponents of the shifted result
  // A3 picks one of the two by the leading-zero correction. Each comes with
  // its own underflow flag, tested on the count so as not to wait for the
  // subtraction.
  logic [EXPONENT_BITS-1:0] exponent_normalized;
  logic [EXPONENT_BITS-1:0] exponent_below;
  logic                     normalized_underflow;
  logic                     below_underflow;

  assign exponent_normalized  = exponent_a1 + EXPONENT_BITS'(1) - EXPONENT_BITS'(count);
  assign exponent_below       = exponent_a1 - EXPONENT_BITS'(count);
  assign normalized_underflow = EXPONENT_BITS'(count) > exponent_a1;
  assign below_underflow      = EXPONENT_BITS'(count) >= exponent_a1;

  // Rounding window
  // Only a result whose leading one lies in the top three bits of the total
  // can be inexact. Any other result is a difference of operands at most one
  // exponent apart, which is exact and needs only the normalize shift. The
  // window is therefore rounded here, straight from the total and beside the
  // shift, so that A3 only selects.
  logic                        windowed;
  logic [SIGNIFICAND_BITS-1:0] window;
  logic                        window_guard;
  logic                        window_rest;

  assign windowed = total[WIDTH-1:WIDTH-3] != '0;

  always_comb begin
    if (total[WIDTH-1]) begin
      window       = total[WIDTH-1-:SIGNIFICAND_BITS];
      window_guard = total[3];
      window_rest  = total[2:0] != '0;
    end else if (total[WIDTH-2]) begin
      window       = total[WIDTH-2-:SIGNIFICAND_BITS];
      window_guard = total[2];
      window_rest  = total[1:0] != '0;
    end else begin
      window       = total[WIDTH-3-:SIGNIFICAND_BITS];
      window_guard = total[1];
      window_rest  = total[0];
    end
  end

  // Window increment
  logic [SIGNIFICAND_BITS:0] ones_below;
  logic [SIGNIFICAND_BITS:0] window_incremented;

  assign ones_below[0] = 1'b1;

  for (genvar position = 1; position <= SIGNIFICAND_BITS; position++) begin : g_ones_below
    assign ones_below[position] = &window[position-1:0];
  end

  assign window_incremented = {1'b0, window} ^ ones_below;

  // Round to nearest even
  logic                      round_up;
  logic [SIGNIFICAND_BITS:0] rounded;
  logic                      carry;

  assign round_up = window_guard && (window_rest || window[0]);
  assign rounded  = round_up ? window_incremented : {1'b0, window};
  assign carry    = rounded[SIGNIFICAND_BITS];

  // Window exponent and range
  // Every candidate and its range flags come from the A1 exponent alone.
  // Both the plain and the carried exponent are kept, and A3 picks one by
  // the rounding carry, which comes too late here to steer a mux. Underflow
  // is taken before the carry, because a result below the normal range is
  // always exact.
  logic [EXPONENT_BITS-1:0] exponent_minus_one;
  logic [EXPONENT_BITS-1:0] exponent_plus_one;
  logic [EXPONENT_BITS-1:0] exponent_plus_two;
  logic                     overflow_same;
  logic                     overflow_plus_one;
  logic                     overflow_plus_two;
  logic                     underflow_same;
  logic                     underflow_minus_one;

  assign exponent_minus_one  = exponent_a1 - EXPONENT_BITS'(1);
  assign exponent_plus_one   = exponent_a1 + EXPONENT_BITS'(1);
  assign exponent_plus_two   = exponent_a1 + EXPONENT_BITS'(2);
  assign overflow_same       = exponent_a1 == MAX_EXPONENT;
  assign overflow_plus_one   = exponent_a1 >= MAX_EXPONENT - EXPONENT_BITS'(1);
  assign overflow_plus_two   = exponent_a1 >= MAX_EXPONENT - EXPONENT_BITS'(2);
  assign underflow_same      = exponent_a1 == '0;
  assign underflow_minus_one = exponent_a1 <= EXPONENT_BITS'(1);

  logic [EXPONENT_BITS-1:0] window_exponent;
  logic [EXPONENT_BITS-1:0] window_exponent_carried;
  logic                     window_overflow;
  logic                     window_overflow_carried;
  logic                     window_underflow;

  always_comb begin
    if (total[WIDTH-1]) begin
      window_exponent         = exponent_plus_one;
      window_exponent_carried = exponent_plus_two;
      window_overflow         = overflow_plus_one;
      window_overflow_carried = overflow_plus_two;
      window_underflow        = 1'b0;
    end else if (total[WIDTH-2]) begin
      window_exponent         = exponent_a1;
      window_exponent_carried = exponent_plus_one;
      window_overflow         = overflow_same;
      window_overflow_carried = overflow_plus_one;
      window_underflow        = underflow_same;
    end else begin
      window_exponent         = exponent_minus_one;
      window_exponent_carried = exponent_a1;
      window_overflow         = 1'b0;
      window_overflow_carried = overflow_same;
      window_underflow        = underflow_minus_one;
    end
  end

  // A2 register
  // A rounded window is stored with its leading one on top, so that the
  // correction in A3 leaves it in place. A carry out of the rounding leaves
  // a zero fraction.
  logic                      nan_a2;
  logic                      infinite_a2;
  logic                      sign_a2;
  logic                      subtract_a2;
  logic [SIGNIFICAND_BITS:0] significand_a2;
  logic [EXPONENT_BITS-1:0]  exponent_high_a2;
  logic [EXPONENT_BITS-1:0]  exponent_carried_a2;
  logic [EXPONENT_BITS-1:0]  exponent_low_a2;
  logic                      underflow_high_a2;
  logic                      underflow_low_a2;
  logic                      overflow_a2;
  logic                      overflow_carried_a2;
  logic                      carry_a2;
  logic [SIGNIFICAND_BITS:0] window_on_top;

  assign window_on_top = {carry || rounded[SIGNIFICAND_BITS-1], rounded[SIGNIFICAND_BITS-2:0], 1'b0};

  always_ff @(posedge a2_clk) begin
    nan_a2              <= nan_a1;
    infinite_a2         <= infinite_a1;
    sign_a2             <= sign_a1;
    subtract_a2         <= subtract_a1;
    significand_a2      <= windowed ? window_on_top : shift_step[0][WIDTH-1:3];
    exponent_high_a2    <= windowed ? window_exponent : exponent_normalized;
    exponent_carried_a2 <= window_exponent_carried;
    exponent_low_a2     <= exponent_below;
    underflow_high_a2   <= windowed ? window_underflow : normalized_underflow;
    underflow_low_a2    <= below_underflow;
    overflow_a2         <= windowed && window_overflow;
    overflow_carried_a2 <= window_overflow_carried;
    carry_a2            <= windowed && carry;
  end

  // ==========================================================================
  // A3: select and pack
  // ==========================================================================

  // Leading-zero correction
  logic                        leading;
  logic                        zero;
  logic [FRACTION_BITS-1:0]    fraction;
  logic [EXPONENT_BITS-1:0]    exponent_final;
  logic                        underflow;
  logic                        overflow;

  assign leading        = significand_a2[SIGNIFICAND_BITS];
  assign zero           = significand_a2[SIGNIFICAND_BITS:SIGNIFICAND_BITS-1] == '0;
  assign fraction       = leading ? significand_a2[FRACTION_BITS:1] : significand_a2[FRACTION_BITS-1:0];
  assign underflow      = leading ? underflow_high_a2 : underflow_low_a2;
  assign overflow       = carry_a2 ? overflow_carried_a2 : overflow_a2;

  always_comb begin
    if (!leading) begin
      exponent_final = exponent_low_a2;
    end else if (carry_a2) begin
      exponent_final = exponent_carried_a2;
    end else begin
      exponent_final = exponent_high_a2;
    end
  end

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
      sum = {sign_a2, exponent_final, fraction};
    end
  end

endmodule
