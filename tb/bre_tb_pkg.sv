// ============================================================================
// bre_tb_pkg.sv
// Testbench reduce arithmetic and stimulus values
// ============================================================================

package bre_tb_pkg;

  import bre_pkg::*;

  // ==========================================================================
  // Floating-point add
  // ==========================================================================

  localparam int WIDE_BITS = 320;

  // Both formats have an 8-bit exponent, so only the fraction width differs.
  // The sum is formed exactly in a wide integer and rounded once.
  function automatic logic [31:0] float_add(input logic [31:0] a,
                                            input logic [31:0] b,
                                            input int          fraction_bits);
    /*verilator no_inline_task*/
    logic                 sign_a;
    logic                 sign_b;
    logic                 sign_sum;
    int                   exponent_a;
    int                   exponent_b;
    int                   exponent_min;
    int                   exponent_sum;
    int                   leading;
    int                   shift;
    logic [31:0]          fraction_a;
    logic [31:0]          fraction_b;
    logic [31:0]          fraction_mask;
    logic [31:0]          nan_value;
    logic [31:0]          infinity;
    logic [WIDE_BITS-1:0] one;
    logic [WIDE_BITS-1:0] mantissa_a;
    logic [WIDE_BITS-1:0] mantissa_b;
    logic [WIDE_BITS-1:0] sum;
    logic [WIDE_BITS-1:0] kept;
    logic [WIDE_BITS-1:0] remainder;
    logic [WIDE_BITS-1:0] half;

    one           = 1;
    fraction_mask = (32'd1 << fraction_bits) - 1;
    sign_a        = a[8 + fraction_bits];
    sign_b        = b[8 + fraction_bits];
    exponent_a    = int'((a >> fraction_bits) & 32'hFF);
    exponent_b    = int'((b >> fraction_bits) & 32'hFF);
    fraction_a    = a & fraction_mask;
    fraction_b    = b & fraction_mask;
    nan_value     = (fraction_bits == 23) ? FP32_QNAN : {16'h0000, BF16_QNAN};
    infinity      = 32'hFF << fraction_bits;

    // NaN and infinity
    if ((exponent_a == 255 && fraction_a != 0) || (exponent_b == 255 && fraction_b != 0)) begin
      return nan_value;
    end
    if (exponent_a == 255 && exponent_b == 255) begin
      return (sign_a == sign_b) ? a : nan_value;
    end
    if (exponent_a == 255) begin
      return a;
    end
    if (exponent_b == 255) begin
      return b;
    end

    // Subnormal operands count as zero of their sign
    if (exponent_a == 0 && exponent_b == 0) begin
      return (sign_a && sign_b) ? (32'd1 << (8 + fraction_bits)) : 32'd0;
    end
    if (exponent_a == 0) begin
      return b;
    end
    if (exponent_b == 0) begin
      return a;
    end

    // Exact sum in units of the smaller exponent
    exponent_min = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    mantissa_a   = WIDE_BITS'(fraction_a | (32'd1 << fraction_bits)) << (exponent_a - exponent_min);
    mantissa_b   = WIDE_BITS'(fraction_b | (32'd1 << fraction_bits)) << (exponent_b - exponent_min);
    if (sign_a == sign_b) begin
      sum      = mantissa_a + mantissa_b;
      sign_sum = sign_a;
    end else if (mantissa_a >= mantissa_b) begin
      sum      = mantissa_a - mantissa_b;
      sign_sum = sign_a;
    end else begin
      sum      = mantissa_b - mantissa_a;
      sign_sum = sign_b;
    end
    if (sum == 0) begin
      return 32'd0;
    end

    // Normalize and round to nearest even
    leading = WIDE_BITS - 1;
    while (!sum[leading]) begin
      leading--;
    end
    exponent_sum = leading - fraction_bits + exponent_min;
    if (leading > fraction_bits) begin
      shift     = leading - fraction_bits;
      kept      = sum >> shift;
      remainder = sum & ((one << shift) - 1);
      half      = one << (shift - 1);
      if (remainder > half || (remainder == half && kept[0])) begin
        kept = kept + 1;
      end
      if ((kept >> (fraction_bits + 1)) != 0) begin
        kept         = kept >> 1;
        exponent_sum = exponent_sum + 1;
      end
    end else begin
      kept = sum << (fraction_bits - leading);
    end

    // Overflow and flush of results below the smallest normal
    if (exponent_sum >= 255) begin
      return infinity | (32'(sign_sum) << (8 + fraction_bits));
    end
    if (exponent_sum <= 0) begin
      return 32'(sign_sum) << (8 + fraction_bits);
    end
    return (32'(sign_sum) << (8 + fraction_bits))
         | (32'(exponent_sum) << fraction_bits)
         | (32'(kept) & fraction_mask);
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    return float_add(a, b, 23);
  endfunction

  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    /*verilator no_inline_task*/
    logic [31:0] sum;
    sum = float_add({16'h0000, a}, {16'h0000, b}, 7);
    return sum[15:0];
  endfunction

  // ==========================================================================
  // Reduce operations
  // ==========================================================================

  function automatic logic [31:0] reduce_element(input logic [2:0]  opcode,
                                                 input logic [31:0] old_value,
                                                 input logic [31:0] operand);
    /*verilator no_inline_task*/
    case (opcode)
      OP_FADD:  return fp32_add(old_value, operand);
      OP_BFADD: return {bf16_add(old_value[31:16], operand[31:16]), bf16_add(old_value[15:0], operand[15:0])};
      OP_IADD:  return old_value + operand;
      OP_IMIN:  return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_IMAX:  return ($signed(old_value) < $signed(operand)) ? operand : old_value;
      default:  return old_value;
    endcase
  endfunction

  function automatic logic [WORD_BITS-1:0] reduce_word(input logic [2:0]           opcode,
                                                       input logic [WORD_BITS-1:0] old_word,
                                                       input logic [WORD_BITS-1:0] operand);
    /*verilator no_inline_task*/
    logic [WORD_BITS-1:0] result;
    for (int element = 0; element < ELEMENTS; element++) begin
      result[element*32 +: 32] = reduce_element(opcode, old_word[element*32 +: 32], operand[element*32 +: 32]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus values
  // ==========================================================================

  // Mostly moderate magnitudes, so that sums stay finite and round often
  function automatic logic [31:0] random_fp32();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 2) begin
      case ($urandom_range(0, 9))
        0:       return 32'h7F80_0000;
        1:       return 32'hFF80_0000;
        2:       return 32'h7FC0_0000;
        3:       return 32'h7F80_0001;
        4:       return 32'h8000_0000;
        5:       return 32'h0000_0000;
        6:       return 32'h0000_0123;
        7:       return 32'h807F_FFFF;
        8:       return 32'h7F7F_FFFF;
        default: return 32'h0080_0000;
      endcase
    end else if (pick < 8) begin
      return $urandom();
    end else begin
      return {1'($urandom_range(0, 1)), 8'($urandom_range(117, 137)), 23'($urandom())};
    end
  endfunction

  function automatic logic [15:0] random_bf16();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 2) begin
      case ($urandom_range(0, 5))
        0:       return 16'h7F80;
        1:       return 16'hFF80;
        2:       return 16'h7FC1;
        3:       return 16'h8000;
        4:       return 16'h0012;
        default: return 16'h7F7F;
      endcase
    end else if (pick < 8) begin
      return 16'($urandom());
    end else begin
      return {1'($urandom_range(0, 1)), 8'($urandom_range(117, 137)), 7'($urandom())};
    end
  endfunction

  function automatic logic [31:0] random_integer();
    /*verilator no_inline_task*/
    case ($urandom_range(0, 7))
      0:       return 32'h7FFF_FFFF;
      1:       return 32'h8000_0000;
      2:       return 32'($urandom_range(0, 15)) - 32'd8;
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] random_element(input logic [2:0] opcode);
    /*verilator no_inline_task*/
    case (opcode)
      OP_FADD:  return random_fp32();
      OP_BFADD: return {random_bf16(), random_bf16()};
      default:  return random_integer();
    endcase
  endfunction

  function automatic logic [FLIT_BITS-1:0] random_flit(input logic [2:0] opcode);
    /*verilator no_inline_task*/
    logic [FLIT_BITS-1:0] flit;
    for (int element = 0; element < FLIT_BITS / 32; element++) begin
      flit[element*32 +: 32] = random_element(opcode);
    end
    return flit;
  endfunction

  function automatic logic [FLIT_BITS-1:0] fill_elements(input logic [31:0] value);
    /*verilator no_inline_task*/
    return {(FLIT_BITS / 32){value}};
  endfunction

  // Large and small magnitudes alternate, so the sum rounds differently in any other order
  function automatic logic [FLIT_BITS-1:0] order_sensitive_flit(input int index);
    /*verilator no_inline_task*/
    logic [FLIT_BITS-1:0] flit;
    for (int element = 0; element < FLIT_BITS / 32; element++) begin
      if ((index + element) % 2 == 0) begin
        flit[element*32 +: 32] = {1'($urandom_range(0, 1)), 8'($urandom_range(150, 156)), 23'($urandom())};
      end else begin
        flit[element*32 +: 32] = {1'b0, 8'($urandom_range(124, 130)), 23'($urandom())};
      end
    end
    return flit;
  endfunction

  // Opposite signs and one exponent, with significands that differ by a
  // number whose leading one is at the given bit, so the sum needs a
  // normalize shift of fraction_bits - position
  function automatic void cancelling_pair(input  int          fraction_bits,
                                          input  int          position,
                                          output logic [31:0] first,
                                          output logic [31:0] second);
    /*verilator no_inline_task*/
    logic [31:0] difference;
    logic [31:0] larger;
    logic [31:0] exponent;
    logic [31:0] fraction_mask;
    logic        sign;
    fraction_mask = (32'd1 << fraction_bits) - 1;
    difference    = (32'd1 << position) | ($urandom() & ((32'd1 << position) - 1));
    larger        = $urandom_range((1 << (fraction_bits + 1)) - 1, (1 << fraction_bits) + int'(difference));
    exponent      = $urandom_range(100, 150);
    sign          = 1'($urandom_range(0, 1));
    first         = (32'(sign) << (8 + fraction_bits)) | (exponent << fraction_bits) | (larger & fraction_mask);
    second        = (32'(!sign) << (8 + fraction_bits)) | (exponent << fraction_bits) | ((larger - difference) & fraction_mask);
  endfunction

  // Opcodes 0 to 4 with FP32 add most often
  function automatic logic [2:0] random_opcode();
    /*verilator no_inline_task*/
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return OP_FADD;
      4, 5:       return OP_BFADD;
      6, 7:       return OP_IADD;
      8:          return OP_IMIN;
      default:    return OP_IMAX;
    endcase
  endfunction

endpackage
