// ============================================================================
// lane_tb.cpp
// Random and directed unit test of bre_lane
// ============================================================================

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "Vbre_lane.h"
#include "verilated.h"

// ============================================================================
// Reference arithmetic
// ============================================================================

namespace {

constexpr uint32_t kFp32QuietNan = 0x7FC00000u;
constexpr uint32_t kBf16QuietNan = 0x7FC0u;
constexpr uint64_t kVectorsPerOpcode = 1000000;
constexpr int kLatency = 3;

uint32_t flush_fp32(uint32_t x) {
  if (((x >> 23) & 0xFF) == 0) {
    return x & 0x80000000u;
  }
  return x;
}

bool is_nan_fp32(uint32_t x) {
  return ((x >> 23) & 0xFF) == 0xFF && (x & 0x7FFFFF) != 0;
}

float to_float(uint32_t x) {
  float f;
  std::memcpy(&f, &x, sizeof f);
  return f;
}

uint32_t to_bits(float f) {
  uint32_t x;
  std::memcpy(&x, &f, sizeof x);
  return x;
}

// The double sum of two floats rounds correctly to float, because 53 >= 2*24+2
uint32_t add_fp32(uint32_t a, uint32_t b) {
  a = flush_fp32(a);
  b = flush_fp32(b);
  if (is_nan_fp32(a) || is_nan_fp32(b)) {
    return kFp32QuietNan;
  }
  double exact = static_cast<double>(to_float(a)) + static_cast<double>(to_float(b));
  if (std::isnan(exact)) {
    return kFp32QuietNan;
  }
  return flush_fp32(to_bits(static_cast<float>(exact)));
}

uint16_t add_bf16(uint16_t a, uint16_t b) {
  uint32_t wide_a = flush_fp32(static_cast<uint32_t>(a) << 16);
  uint32_t wide_b = flush_fp32(static_cast<uint32_t>(b) << 16);
  if (is_nan_fp32(wide_a) || is_nan_fp32(wide_b)) {
    return kBf16QuietNan;
  }
  double exact = static_cast<double>(to_float(wide_a)) + static_cast<double>(to_float(wide_b));
  if (std::isnan(exact)) {
    return kBf16QuietNan;
  }

  // Float to bfloat16, nearest even; infinity passes through unchanged
  uint32_t rounded = to_bits(static_cast<float>(exact));
  if (((rounded >> 23) & 0xFF) != 0xFF) {
    rounded += 0x7FFFu + ((rounded >> 16) & 1);
  }
  return static_cast<uint16_t>(flush_fp32(rounded & 0xFFFF0000u) >> 16);
}

uint32_t reference(uint32_t opcode, uint32_t old_word, uint32_t new_word) {
  int32_t old_signed = static_cast<int32_t>(old_word);
  int32_t new_signed = static_cast<int32_t>(new_word);
  switch (opcode) {
    case 0:
      return add_fp32(old_word, new_word);
    case 1:
      return (static_cast<uint32_t>(add_bf16(old_word >> 16, new_word >> 16)) << 16) |
             add_bf16(old_word & 0xFFFF, new_word & 0xFFFF);
    case 2:
      return old_word + new_word;
    case 3:
      return old_signed < new_signed ? old_word : new_word;
    case 4:
      return old_signed < new_signed ? new_word : old_word;
    default:
      return old_word;
  }
}

// ============================================================================
// Stimulus
// ============================================================================

struct Random {
  uint64_t state;

  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t below(uint32_t limit) { return static_cast<uint32_t>(next() % limit); }

  int32_t range(int32_t low, int32_t high) { return low + static_cast<int32_t>(below(high - low + 1)); }
};

// Format of fraction_bits with an 8-bit exponent
struct Format {
  int fraction_bits;

  uint32_t fraction_mask() const { return (1u << fraction_bits) - 1; }

  uint32_t pack(uint32_t sign, int exponent, uint32_t fraction) const {
    return (sign << (fraction_bits + 8)) | (static_cast<uint32_t>(exponent) << fraction_bits) |
           (fraction & fraction_mask());
  }

  int exponent(uint32_t x) const { return (x >> fraction_bits) & 0xFF; }
};

uint32_t sparse_fraction(Random& random, const Format& format) {
  uint32_t mask = format.fraction_mask();
  switch (random.below(5)) {
    case 0:
      return 0;
    case 1:
      return random.next() & random.next() & random.next() & mask;
    case 2:
      return (mask << random.below(format.fraction_bits + 1)) & mask;
    case 3:
      return (mask >> random.below(format.fraction_bits + 1)) ^ (random.below(2) ? 0 : mask);
    default:
      return random.next() & mask;
  }
}

int clamp_exponent(int exponent) {
  return exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
}

uint32_t special_value(Random& random, const Format& format) {
  uint32_t sign = random.below(2);
  uint32_t mask = format.fraction_mask();
  switch (random.below(9)) {
    case 0:
      return format.pack(sign, 0, 0);
    case 1:
      return format.pack(sign, 0, (random.next() & mask) | 1);
    case 2:
      return format.pack(sign, 255, 0);
    case 3:
      return format.pack(sign, 255, (random.next() & mask) | 1);
    case 4:
      return format.pack(sign, 254, mask);
    case 5:
      return format.pack(sign, 1, 0);
    case 6:
      return format.pack(sign, 1, random.next() & mask);
    case 7:
      return format.pack(sign, 254, random.next() & mask);
    default:
      return format.pack(sign, random.range(1, 254), sparse_fraction(random, format));
  }
}

void float_pair(Random& random, const Format& format, uint32_t& a, uint32_t& b) {
  uint32_t width_mask = format.fraction_bits == 23 ? 0xFFFFFFFFu : 0xFFFFu;
  uint32_t sign_a = random.below(2);
  uint32_t sign_b = random.below(5) < 3 ? sign_a ^ 1 : sign_a;
  int exponent_a = random.range(1, 254);
  int exponent_b;
  uint32_t fraction_a = sparse_fraction(random, format);
  uint32_t fraction_b = sparse_fraction(random, format);
  uint32_t choice = random.below(100);

  if (choice < 12) {
    // Uniform bits
    a = static_cast<uint32_t>(random.next()) & width_mask;
    b = static_cast<uint32_t>(random.next()) & width_mask;
    return;
  }
  if (choice < 40) {
    // Close exponents
    exponent_b = clamp_exponent(exponent_a + (random.below(3) ? random.range(-3, 3) : random.range(-40, 40)));
    a = format.pack(sign_a, exponent_a, random.below(2) ? fraction_a : random.next());
    b = format.pack(sign_b, exponent_b, random.below(2) ? fraction_b : random.next());
  } else if (choice < 55) {
    // Cancellation
    uint32_t flips = random.next() & (format.fraction_mask() >> random.below(format.fraction_bits + 1));
    exponent_b = random.below(3) ? exponent_a : clamp_exponent(exponent_a + (random.below(2) ? 1 : -1));
    a = format.pack(sign_a, exponent_a, random.next());
    b = format.pack(sign_a ^ 1, exponent_b, (static_cast<uint32_t>(a) ^ flips));
  } else if (choice < 72) {
    // Ties and near ties
    exponent_b = clamp_exponent(exponent_a - format.fraction_bits + random.range(-3, 3));
    a = format.pack(sign_a, exponent_a, random.next());
    b = format.pack(sign_b, exponent_b, fraction_b);
  } else if (choice < 82) {
    // Edges of the exponent range
    exponent_a = random.below(2) ? random.range(1, 4) : random.range(251, 254);
    exponent_b = clamp_exponent(exponent_a + random.range(-2, 2));
    a = format.pack(sign_a, exponent_a, random.below(2) ? fraction_a : random.next());
    b = format.pack(sign_b, exponent_b, random.below(2) ? fraction_b : random.next());
  } else if (choice < 92) {
    // Special operands
    a = special_value(random, format);
    b = random.below(2) ? special_value(random, format) : static_cast<uint32_t>(random.next()) & width_mask;
  } else {
    // Sparse fractions at any distance
    exponent_b = clamp_exponent(exponent_a - random.range(0, 40));
    a = format.pack(sign_a, exponent_a, fraction_a);
    b = format.pack(sign_b, exponent_b, fraction_b);
  }
  if (random.below(2)) {
    uint32_t swap = a;
    a = b;
    b = swap;
  }
}

void integer_pair(Random& random, uint32_t& a, uint32_t& b) {
  static const uint32_t edges[] = {0u, 1u, 0xFFFFFFFFu, 0x80000000u, 0x7FFFFFFFu, 0x80000001u, 0x7FFFFFFEu};
  a = static_cast<uint32_t>(random.next());
  switch (random.below(6)) {
    case 0:
      b = a;
      break;
    case 1:
      b = a + static_cast<uint32_t>(random.range(-2, 2));
      break;
    case 2:
      b = a ^ 0x80000000u;
      break;
    case 3:
      a = edges[random.below(7)];
      b = edges[random.below(7)];
      break;
    default:
      b = static_cast<uint32_t>(random.next());
      break;
  }
}

// ============================================================================
// Pipeline model and checker
// ============================================================================

struct Captured {
  bool known = false;
  uint32_t opcode = 0;
  uint32_t old_word = 0;
  uint32_t new_word = 0;
};

struct Bench {
  VerilatedContext* context;
  Vbre_lane* lane;
  Captured stage_a1;
  Captured stage_a2;
  bool result_known = false;
  uint32_t result_expected = 0;
  bool valid_a1 = false;
  bool valid_a2 = false;
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t checked_per_opcode[8] = {};

  // One clock period; inputs change while the clock is low
  void cycle(bool reset_n, bool valid, uint32_t opcode, uint32_t old_word, uint32_t new_word) {
    lane->rst_n = reset_n;
    lane->scan_en = 0;
    lane->valid = valid;
    lane->opcode = opcode;
    lane->operand_old = old_word;
    lane->operand_new = new_word;
    lane->clk = 0;
    lane->eval();
    context->timeInc(1);

    bool enable_a3 = valid_a2 || !reset_n;
    bool enable_a2 = valid_a1 || !reset_n;
    bool enable_a1 = valid || !reset_n;
    bool produced = enable_a3 && stage_a2.known && valid_a2 && reset_n;
    if (enable_a3) {
      result_known = stage_a2.known;
      result_expected = reference(stage_a2.opcode, stage_a2.old_word, stage_a2.new_word);
    }
    uint32_t produced_opcode = stage_a2.opcode;
    uint32_t produced_old = stage_a2.old_word;
    uint32_t produced_new = stage_a2.new_word;
    if (enable_a2) {
      stage_a2 = stage_a1;
    }
    if (enable_a1) {
      stage_a1.known = true;
      stage_a1.opcode = opcode;
      stage_a1.old_word = old_word;
      stage_a1.new_word = new_word;
    }
    valid_a2 = reset_n && valid_a1;
    valid_a1 = reset_n && valid;

    lane->clk = 1;
    lane->eval();
    context->timeInc(1);

    if (!result_known) {
      return;
    }
    if (lane->result == result_expected) {
      passed++;
      if (produced) {
        checked_per_opcode[produced_opcode]++;
      }
      return;
    }
    failed++;
    if (failed <= 10) {
      std::printf("mismatch: opcode %u old %08x new %08x result %08x expected %08x%s\n", produced_opcode,
                  produced_old, produced_new, lane->result, result_expected, produced ? "" : " (held)");
    }
  }

  void apply(uint32_t opcode, uint32_t old_word, uint32_t new_word) { cycle(true, true, opcode, old_word, new_word); }

  void drain() {
    for (int step = 0; step < kLatency; step++) {
      cycle(true, false, 0, 0, 0);
    }
  }
};

// ============================================================================
// Directed cases
// ============================================================================

void directed_fp32(Bench& bench, Random& random) {
  static const uint32_t values[] = {
      0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu, 0x00400000u, 0x00800000u, 0x80800000u, 0x00800001u,
      0x00FFFFFFu, 0x3F800000u, 0xBF800000u, 0x3F800001u, 0x3FC00000u, 0x33800000u, 0xB3800000u, 0x34000000u,
      0x7F7FFFFFu, 0xFF7FFFFFu, 0x7F7FFFFEu, 0x73800000u, 0xF3000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u,
      0xFFC00000u, 0x7F800001u, 0xFF800001u, 0x7FFFFFFFu, 0xFFFFFFFFu, 0x7FA00000u, 0x01000000u, 0x81000001u};

  // Every pair of special operands
  for (uint32_t a : values) {
    for (uint32_t b : values) {
      bench.apply(0, a, b);
    }
  }

  // Ties to even around one, odd and even last bit, both signs
  for (uint32_t last = 0; last < 4; last++) {
    for (int exponent = 100; exponent < 160; exponent++) {
      uint32_t a = (static_cast<uint32_t>(exponent) << 23) | last;
      uint32_t half = static_cast<uint32_t>(exponent - 24) << 23;
      bench.apply(0, a, half);
      bench.apply(0, a, half | 0x80000000u);
      bench.apply(0, a | 0x80000000u, half);
      bench.apply(0, a, half | 1);
      bench.apply(0, a, (half - (1u << 23)) | 0x80000000u);
    }
  }

  // Rounding carries into the exponent, up to overflow
  Format fp32{23};
  for (int exponent = 1; exponent <= 254; exponent++) {
    uint32_t odd = fp32.pack(0, exponent, fp32.fraction_mask());
    uint32_t power = fp32.pack(0, exponent, 0);
    uint32_t half_step = fp32.pack(0, clamp_exponent(exponent - 24), 0);
    uint32_t quarter_step = fp32.pack(1, clamp_exponent(exponent - 25), 0);
    bench.apply(0, odd, half_step);
    bench.apply(0, odd | 0x80000000u, half_step | 0x80000000u);
    bench.apply(0, odd, odd);
    bench.apply(0, power, quarter_step);
    bench.apply(0, quarter_step, power | 0x80000000u);
  }

  // Exponent differences 0 to 40 for both orders and signs
  for (int difference = 0; difference <= 40; difference++) {
    for (int trial = 0; trial < 400; trial++) {
      int exponent = random.range(1 + difference, 254);
      uint32_t a = fp32.pack(random.below(2), exponent, static_cast<uint32_t>(random.next()));
      uint32_t b = fp32.pack(random.below(2), exponent - difference, sparse_fraction(random, fp32));
      bench.apply(0, a, b);
      bench.apply(0, b, a);
    }
  }
}

void directed_bf16(Bench& bench, Random& random) {
  static const uint16_t values[] = {0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x0081,
                                    0x00FF, 0x3F80, 0xBF80, 0x3F81, 0x3FC0, 0x3B80, 0xBB80, 0x3C00,
                                    0x7F7F, 0xFF7F, 0x7F7E, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
                                    0xFF81, 0x7FFF, 0xFFFF, 0x7FA0, 0x0100, 0x8101};

  // Every pair in each half
  for (uint32_t a : values) {
    for (uint32_t b : values) {
      bench.apply(1, (a << 16) | b, (b << 16) | a);
    }
  }

  // Ties to even
  for (uint32_t last = 0; last < 4; last++) {
    for (uint32_t exponent = 100; exponent < 160; exponent++) {
      uint32_t a = (exponent << 7) | last;
      uint32_t half = (exponent - 8) << 7;
      bench.apply(1, (a << 16) | a, (half << 16) | (half | 0x8000));
      bench.apply(1, (a << 16) | (a | 0x8000), ((half | 1) << 16) | half);
    }
  }

  // Rounding carries into the exponent, up to overflow
  Format bf16{7};
  for (int exponent = 1; exponent <= 254; exponent++) {
    uint32_t odd = bf16.pack(0, exponent, bf16.fraction_mask());
    uint32_t power = bf16.pack(0, exponent, 0);
    uint32_t half_step = bf16.pack(0, clamp_exponent(exponent - 8), 0);
    uint32_t quarter_step = bf16.pack(1, clamp_exponent(exponent - 9), 0);
    bench.apply(1, (odd << 16) | power, (half_step << 16) | quarter_step);
    bench.apply(1, (odd << 16) | quarter_step, (odd << 16) | (power | 0x8000u));
  }

  // Exponent differences 0 to 40
  for (int difference = 0; difference <= 40; difference++) {
    for (int trial = 0; trial < 400; trial++) {
      int exponent = random.range(1 + difference, 254);
      uint32_t a = bf16.pack(random.below(2), exponent, static_cast<uint32_t>(random.next()));
      uint32_t b = bf16.pack(random.below(2), exponent - difference, sparse_fraction(random, bf16));
      bench.apply(1, (a << 16) | b, (b << 16) | a);
    }
  }
}

void directed_integer(Bench& bench) {
  static const uint32_t values[] = {0u, 1u, 2u, 0xFFFFFFFFu, 0xFFFFFFFEu, 0x80000000u, 0x80000001u, 0x7FFFFFFFu,
                                    0x7FFFFFFEu, 0x12345678u, 0xEDCBA988u};
  for (uint32_t opcode = 2; opcode < 8; opcode++) {
    for (uint32_t a : values) {
      for (uint32_t b : values) {
        bench.apply(opcode, a, b);
      }
    }
  }
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Bench bench;
  bench.context = &context;
  bench.lane = new Vbre_lane{&context};

  uint64_t seed = 1;
  for (int index = 1; index < argc; index++) {
    if (std::strncmp(argv[index], "+seed=", 6) == 0) {
      seed = std::strtoull(argv[index] + 6, nullptr, 0);
    }
  }
  Random random{seed};

  // Reset
  for (int step = 0; step < 4; step++) {
    bench.cycle(false, false, 0, 0, 0);
  }

  directed_fp32(bench, random);
  directed_bf16(bench, random);
  directed_integer(bench);
  bench.drain();

  // Random traffic with bubbles and resets
  Format fp32{23};
  Format bf16{7};
  uint64_t issued[8] = {};
  bool done = false;
  while (!done) {
    uint32_t opcode = random.below(8);
    uint32_t old_word;
    uint32_t new_word;
    if (opcode == 0) {
      float_pair(random, fp32, old_word, new_word);
    } else if (opcode == 1) {
      uint32_t high_old;
      uint32_t high_new;
      uint32_t low_old;
      uint32_t low_new;
      float_pair(random, bf16, high_old, high_new);
      float_pair(random, bf16, low_old, low_new);
      old_word = (high_old << 16) | low_old;
      new_word = (high_new << 16) | low_new;
    } else {
      integer_pair(random, old_word, new_word);
    }

    uint32_t event = random.below(200000);
    if (event < 12500) {
      bench.cycle(true, false, opcode, old_word, new_word);
      continue;
    }
    if (event < 12505) {
      bool valid = random.below(2);
      int length = random.range(1, 3);
      for (int step = 0; step < length; step++) {
        bench.cycle(false, valid, opcode, old_word, new_word);
      }
      continue;
    }
    bench.apply(opcode, old_word, new_word);
    issued[opcode]++;

    done = true;
    for (uint64_t count : issued) {
      done = done && count >= kVectorsPerOpcode;
    }
  }
  bench.drain();

  for (uint32_t opcode = 0; opcode < 8; opcode++) {
    std::printf("opcode %u: %llu results checked\n", opcode,
                static_cast<unsigned long long>(bench.checked_per_opcode[opcode]));
  }

  bench.lane->final();
  delete bench.lane;

  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(bench.passed),
              static_cast<unsigned long long>(bench.failed));
  return bench.failed == 0 && bench.passed > 0 ? 0 : 1;
}
