# ==============================================================================
# test_model.py
# Checks of the reference model and its vectors
# ==============================================================================

import math
import struct
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bre_model
import make_vectors
from bre_model import BreModel

VECTORS = ROOT / "tests" / "cases" / "arith_vectors.hex"


# ------------------------------------------------------------------------------
# Independent references
# ------------------------------------------------------------------------------

def numpy_fp32_add(old, operand):
    """IEEE float32 addition with the flush rules put around it."""
    old = np.asarray(old, dtype=np.uint32)
    operand = np.asarray(operand, dtype=np.uint32)
    sign = np.uint32(0x80000000)

    def flush(bits):
        return np.where((bits >> 23) & 0xFF == 0, bits & sign, bits)

    with np.errstate(all="ignore"):
        total = (flush(old).view(np.float32) + flush(operand).view(np.float32)).view(np.uint32)
    exponent = (total >> 23) & 0xFF
    fraction = total & np.uint32(0x7FFFFF)
    total = np.where(exponent == 0, total & sign, total)
    total = np.where((exponent == 0xFF) & (fraction != 0), np.uint32(0x7FC00000), total)
    return total.astype(np.uint32)


def bf16_value(bits):
    sign = -1.0 if bits >> 15 else 1.0
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        return math.nan if fraction else sign * math.inf
    if exponent == 0:
        return math.copysign(0.0, sign)
    return sign * math.ldexp(0x80 | fraction, exponent - 134)


def bf16_round(value):
    """Round a float64 to 8 significant bits, nearest even, with flush."""
    if math.isnan(value):
        return 0x7FC0
    sign = 0x8000 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return sign | 0x7F80
    if value == 0:
        return sign
    mantissa, exponent = math.frexp(abs(value))
    rounded = math.ldexp(round(mantissa * 256), exponent - 8)
    if rounded >= 2.0 ** 128:
        return sign | 0x7F80
    if rounded < 2.0 ** -126:
        return sign
    return sign | struct.unpack("<I", struct.pack("<f", rounded))[0] >> 16


# Float64 carries more than twice the bits of BF16 plus one, so rounding the
# float64 sum again to 8 bits gives the correctly rounded BF16 sum.
def reference_bf16_add(old, operand):
    return bf16_round(bf16_value(old) + bf16_value(operand))


def fp32_corners():
    values = [
        0x00000000, 0x00000001, 0x007FFFFF, 0x00400000, 0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000,
        0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x33800000, 0x33800001, 0x337FFFFF, 0x34000000, 0x4B000000,
        0x4B7FFFFF, 0x7F000000, 0x7F7FFFFE, 0x7F7FFFFF, 0x73000000, 0x72FFFFFF, 0x7F800000, 0x7FC00000,
        0x7F800001, 0x7FBFFFFF, 0x7FFFFFFF, 0x0C000000, 0x2F000000, 0x4F7FFFFF,
    ]
    return values + [value | 0x80000000 for value in values]


def bf16_corners():
    values = [
        0x0000, 0x0001, 0x007F, 0x0040, 0x0080, 0x0081, 0x00FF, 0x0100, 0x3F80, 0x3F81, 0x3FFF, 0x3B80,
        0x3B81, 0x3B7F, 0x3C00, 0x4300, 0x437F, 0x7F00, 0x7F7E, 0x7F7F, 0x7B00, 0x7AFF, 0x7F80, 0x7FC0,
        0x7F81, 0x7FBF, 0x7FFF, 0x4000,
    ]
    return values + [value | 0x8000 for value in values]


def random_fp32_pairs(count, seed):
    rng = np.random.default_rng(seed)
    old = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    operand = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)

    # Half the operands near the old value's exponent, to reach the rounding paths
    near = rng.random(count) < 0.5
    offset = rng.integers(-30, 31, count)
    exponent = np.clip(((old >> 23) & 0xFF).astype(np.int64) + offset, 0, 255).astype(np.uint32)
    close = (operand & np.uint32(0x807FFFFF)) | (exponent << 23)
    operand = np.where(near, close, operand).astype(np.uint32)
    return old, operand


# ------------------------------------------------------------------------------
# FP32 add
# ------------------------------------------------------------------------------

def check_fp32(old, operand):
    expected = numpy_fp32_add(old, operand)
    misses = []
    for a, b, want in zip(old.tolist(), operand.tolist(), expected.tolist()):
        got = bre_model.fp32_add(a, b)
        if got != want:
            misses.append("%08X + %08X: model %08X, reference %08X" % (a, b, got, want))
    assert not misses, "\n".join(misses[:20])


def test_fp32_corners_against_numpy():
    corners = fp32_corners()
    old = np.array([a for a in corners for _ in corners], dtype=np.uint32)
    operand = np.array([b for _ in corners for b in corners], dtype=np.uint32)
    check_fp32(old, operand)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_fp32_random_against_numpy(seed):
    check_fp32(*random_fp32_pairs(100000, seed))


def test_fp32_named_rules():
    add = bre_model.fp32_add
    assert add(0x80000000, 0x80000000) == 0x80000000
    assert add(0x80000000, 0x00000000) == 0x00000000
    assert add(0x3F800000, 0xBF800000) == 0x00000000
    assert add(0x807FFFFF, 0x00000000) == 0x00000000
    assert add(0x00000001, 0x80000001) == 0x00000000
    assert add(0x80000001, 0x80000001) == 0x80000000
    assert add(0x00800001, 0x80800000) == 0x00000000
    assert add(0x80800001, 0x00800000) == 0x80000000
    assert add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert add(0x7F800000, 0xFF800000) == 0x7FC00000
    assert add(0xFF800001, 0x3F800000) == 0x7FC00000
    assert add(0x3F800000, 0x33800000) == 0x3F800000
    assert add(0x3F800001, 0x33800000) == 0x3F800002


# ------------------------------------------------------------------------------
# BF16 add
# ------------------------------------------------------------------------------

def check_bf16(pairs):
    misses = []
    for a, b in pairs:
        got = bre_model.bf16_add(a, b)
        want = reference_bf16_add(a, b)
        if got != want:
            misses.append("%04X + %04X: model %04X, reference %04X" % (a, b, got, want))
    assert not misses, "\n".join(misses[:20])


def test_bf16_corners_against_float64():
    corners = bf16_corners()
    check_bf16([(a, b) for a in corners for b in corners])


def test_bf16_random_against_float64():
    rng = np.random.default_rng(4)
    old = rng.integers(0, 1 << 16, 200000).tolist()
    operand = rng.integers(0, 1 << 16, 200000).tolist()
    check_bf16(zip(old, operand))


def test_bf16_near_exponents_against_float64():
    rng = np.random.default_rng(5)
    pairs = []
    for _ in range(100000):
        old = int(rng.integers(0, 1 << 16))
        exponent = min(255, max(0, ((old >> 7) & 0xFF) + int(rng.integers(-10, 11))))
        operand = (int(rng.integers(0, 2)) << 15) | (exponent << 7) | int(rng.integers(0, 128))
        pairs.append((old, operand))
    check_bf16(pairs)


def test_bf16_halves_independent():
    rng = np.random.default_rng(6)
    for _ in range(20000):
        old = int(rng.integers(0, 1 << 32))
        operand = int(rng.integers(0, 1 << 32))
        low = reference_bf16_add(old & 0xFFFF, operand & 0xFFFF)
        high = reference_bf16_add(old >> 16, operand >> 16)
        assert bre_model.bf16_pair_add(old, operand) == (high << 16) | low


# ------------------------------------------------------------------------------
# Integer operations and words
# ------------------------------------------------------------------------------

def test_integer_operations():
    rng = np.random.default_rng(7)
    old = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
    operand = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
    old[:4] = [0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x80000000]
    operand[:4] = [0x00000001, 0x7FFFFFFF, 0x00000000, 0x80000000]
    with np.errstate(all="ignore"):
        total = old + operand
    smallest = np.minimum(old.view(np.int32), operand.view(np.int32)).view(np.uint32)
    largest = np.maximum(old.view(np.int32), operand.view(np.int32)).view(np.uint32)
    for index in range(len(old)):
        a = int(old[index])
        b = int(operand[index])
        assert bre_model.element_op(bre_model.OP_IADD, a, b) == int(total[index])
        assert bre_model.element_op(bre_model.OP_IMIN, a, b) == int(smallest[index])
        assert bre_model.element_op(bre_model.OP_IMAX, a, b) == int(largest[index])
        for opcode in (5, 6, 7):
            assert bre_model.element_op(opcode, a, b) == a


def test_word_elements_by_position():
    old = 0x3F800000_00000005_80000000_7FFFFFFF
    operand = 0x3F800000_FFFFFFFF_00000000_00000001
    assert bre_model.word_op(bre_model.OP_IADD, old, operand) == 0x7F000000_00000004_80000000_80000000
    assert bre_model.word_op(bre_model.OP_FADD, old, operand) == 0x40000000_7FC00000_00000000_7FC00000


# ------------------------------------------------------------------------------
# Vector file
# ------------------------------------------------------------------------------

def vector_lines():
    lines = []
    for line in VECTORS.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        lines.append(line)
    return lines


def test_vectors_match_generator():
    assert VECTORS.read_text() == make_vectors.render()


def test_vector_format_and_groups():
    text = VECTORS.read_text().splitlines()
    assert "generated by model/make_vectors.py" in text[1].lower()
    assert "do not edit by hand" in text[1].lower()
    lines = vector_lines()
    assert all(len(line) == 26 and int(line, 16) >= 0 for line in lines)
    assert len(lines) % 8 == 0
    for start in range(0, len(lines), 8):
        assert len({line[:2] for line in lines[start:start + 8]}) == 1
    opcodes = {int(line[:2], 16) for line in lines}
    assert opcodes == set(range(8))


def test_vectors_against_references():
    fp32 = [line for line in vector_lines() if int(line[:2], 16) == bre_model.OP_FADD]
    old = np.array([int(line[2:10], 16) for line in fp32], dtype=np.uint32)
    operand = np.array([int(line[10:18], 16) for line in fp32], dtype=np.uint32)
    expected = np.array([int(line[18:26], 16) for line in fp32], dtype=np.uint32)
    assert np.array_equal(numpy_fp32_add(old, operand), expected)

    for line in vector_lines():
        opcode = int(line[:2], 16)
        old = int(line[2:10], 16)
        operand = int(line[10:18], 16)
        expected = int(line[18:26], 16)
        if opcode == bre_model.OP_BFADD:
            low = reference_bf16_add(old & 0xFFFF, operand & 0xFFFF)
            high = reference_bf16_add(old >> 16, operand >> 16)
            assert expected == (high << 16) | low, line
        elif opcode >= 5:
            assert expected == old, line
        assert bre_model.element_op(opcode, old, operand) == expected, line


# ------------------------------------------------------------------------------
# Memory
# ------------------------------------------------------------------------------

def test_address_map():
    seen = set()
    for addr in range(bre_model.FLITS):
        for half in range(2):
            place = bre_model.locate(addr, half)
            assert place not in seen
            seen.add(place)
        assert bre_model.locate(addr, 0)[1] != bre_model.locate(addr, 1)[1]
    assert bre_model.locate(0x9, 1) == (1, 3, 0)
    assert bre_model.locate(0x12, 1) == (2, 1, 1)
    assert bre_model.locate(0xFFF, 0) == (7, 2, 255)


def test_store_mask_and_load():
    model = BreModel()
    pattern = (0xAAAA << 128) | 0x5555
    model.store(0x123, 0b11, pattern)
    assert model.load(0x123) == pattern
    model.store(0x123, 0b01, (7 << 128) | 9)
    assert model.load(0x123) == (0xAAAA << 128) | 9
    model.store(0x123, 0b10, (7 << 128) | 9)
    assert model.load(0x123) == (7 << 128) | 9
    model.store(0x123, 0b00, 0)
    assert model.load(0x123) == (7 << 128) | 9
    assert model.load(0x124) == 0


def test_every_flit_distinct():
    model = BreModel()
    for addr in range(bre_model.FLITS):
        model.store(addr, 0b11, (addr << 140) | (addr * 3))
    for addr in range(bre_model.FLITS):
        assert model.load(addr) == (addr << 140) | (addr * 3)


def test_reduce_applies_in_caller_order():
    model = BreModel()
    one = 0x3F800000
    tiny = 0x33800000
    model.store(0x40, 0b01, one)
    model.reduce_word(0x40, 0, bre_model.OP_FADD, 0, tiny)
    model.reduce_word(0x40, 0, bre_model.OP_FADD, 0, tiny)
    assert model.load(0x40) & 0xFFFFFFFF == one

    model.store(0x40, 0b01, tiny)
    model.reduce_word(0x40, 0, bre_model.OP_FADD, 0, tiny)
    model.reduce_word(0x40, 0, bre_model.OP_FADD, 0, one)
    assert model.load(0x40) & 0xFFFFFFFF == 0x3F800001


def test_reduce_after_store_uses_stored_value():
    model = BreModel()
    model.store(0x7, 0b11, (5 << 128) | 3)
    model.reduce(0x7, bre_model.OP_IADD, 2, (10 << 128) | 20)
    assert model.load(0x7) == (15 << 128) | 23
    assert model.read_register(bre_model.REG_APPLIED) == 2
    assert model.count[2] == -32


# ------------------------------------------------------------------------------
# Barriers
# ------------------------------------------------------------------------------

def test_arm_late_after_applied_words():
    model = BreModel()
    for index in range(76):
        model.reduce_word(index // 2, index % 2, bre_model.OP_IADD, 3, 1)
    assert model.count[3] == -1216
    assert model.completions == []
    model.arm(3, 4096)
    assert model.count[3] == 2880
    for index in range(76, 256):
        assert model.completions == []
        model.reduce_word(index // 2, index % 2, bre_model.OP_IADD, 3, 1)
    assert model.completions == [3]
    assert not model.armed[3]
    assert model.post_lsu() == 3
    assert model.post_lsu() is None
    assert model.read_register(bre_model.REG_COMPLETED) == 1


def test_arm_ahead_of_words():
    model = BreModel()
    model.arm(1, 64)
    for index in range(3):
        model.reduce_word(0, index % 2, bre_model.OP_FADD, 1, 0)
    assert model.completions == []
    assert model.read_register(bre_model.REG_STATUS) == 0x2
    model.reduce_word(0, 1, bre_model.OP_FADD, 1, 0)
    assert model.completions == [1]
    assert model.read_register(bre_model.REG_STATUS) == 0


def test_two_completions_in_one_cycle():
    model = BreModel()
    model.arm(5, 16)
    model.arm(2, 16)
    with model.cycle():
        model.reduce_word(0x10, 0, bre_model.OP_IADD, 5, 1)
        model.reduce_word(0x11, 0, bre_model.OP_IADD, 2, 1)
    assert model.completions == [2, 5]
    assert model.post_lsu() == 2
    assert model.post_net() == 2
    assert model.post_lsu() == 5
    assert model.post_net() == 5
    assert model.post_lsu() is None
    assert model.read_register(bre_model.REG_COMPLETED) == 2


def test_events_in_one_cycle_settle_together():
    model = BreModel()
    model.arm(4, 16)
    with model.cycle():
        model.reduce_word(0, 0, bre_model.OP_IADD, 4, 1)
        model.arm(4, 32)
    assert model.completions == []
    assert model.count[4] == 32
    model.reduce_word(0, 0, bre_model.OP_IADD, 4, 1)
    model.reduce_word(0, 1, bre_model.OP_IADD, 4, 1)
    assert model.completions == [4]

    # The same events in separate cycles complete twice
    model = BreModel()
    model.arm(4, 16)
    model.reduce_word(0, 0, bre_model.OP_IADD, 4, 1)
    model.arm(4, 32)
    model.reduce_word(0, 0, bre_model.OP_IADD, 4, 1)
    model.reduce_word(0, 1, bre_model.OP_IADD, 4, 1)
    assert model.completions == [4, 4]


def test_odd_arm_counts():
    model = BreModel()
    model.arm(6, 40)
    assert model.count[6] == 32
    assert model.read_register(bre_model.REG_ERROR) == bre_model.ERROR_ARM
    model.reduce(0x20, bre_model.OP_IMAX, 6, 0)
    assert model.completions == [6]

    model.write_register(bre_model.REG_ERROR, bre_model.ERROR_ARM)
    assert model.read_register(bre_model.REG_ERROR) == 0
    model.arm(7, 15)
    assert model.completions == [6, 7]
    assert model.read_register(bre_model.REG_ERROR) == bre_model.ERROR_ARM

    model.arm(8, 0x1FFFFF)
    assert model.count[8] == 0xFFFF0
    assert model.armed[8]


def test_arm_of_zero():
    model = BreModel()
    model.arm(9, 0)
    assert model.completions == [9]
    model.reduce_word(0, 0, bre_model.OP_IADD, 10, 0)
    model.arm(10, 0)
    assert model.completions == [9]
    assert model.armed[10]
    assert model.read_register(bre_model.REG_ERROR) == 0


def test_count_wraps_and_sign_extends():
    model = BreModel()
    model.reduce_word(0, 0, bre_model.OP_IADD, 11, 0)
    assert model.read_register(bre_model.REG_COUNT + 4 * 11) == 0xFFFFFFF0
    model = BreModel()
    for _ in range(3):
        model.arm(12, 0xFFFF0)
    assert model.count[12] == 3 * 0xFFFF0 - (1 << 22)
    assert model.read_register(bre_model.REG_COUNT + 4 * 12) == (3 * 0xFFFF0 - (1 << 22)) & 0xFFFFFFFF


# ------------------------------------------------------------------------------
# Errors, registers and reset
# ------------------------------------------------------------------------------

def test_unused_opcode():
    model = BreModel()
    data = (0x1111 << 128) | 0x2222
    model.store(0x35, 0b11, data)
    model.reduce(0x35, 6, 0, (1 << 255) | 77)
    assert model.load(0x35) == data
    assert model.count[0] == -32
    assert model.read_register(bre_model.REG_APPLIED) == 2
    assert model.read_register(bre_model.REG_ERROR) == bre_model.ERROR_OPCODE
    assert model.read_register(bre_model.REG_ERROR_ADDR) == 0x35

    model.reduce(0x99, 7, 0, 0)
    assert model.read_register(bre_model.REG_ERROR_ADDR) == 0x35
    model.write_register(bre_model.REG_ERROR, bre_model.ERROR_OPCODE)
    assert model.read_register(bre_model.REG_ERROR) == 0
    assert model.read_register(bre_model.REG_ERROR_ADDR) == 0x35
    model.reduce(0x99, 5, 0, 0)
    assert model.read_register(bre_model.REG_ERROR_ADDR) == 0x99


def test_request_kinds():
    model = BreModel()
    assert model.request(bre_model.KIND_STORE, 0x200, 0b11, 42) is None
    assert model.request(bre_model.KIND_LOAD, 0x200) == 42
    model.request(bre_model.KIND_ARM, 0x3E, wdata=(1 << 20) | 48)
    assert model.count[0xE] == 48
    assert model.request(3, 0x200, 0b11, 0) is None
    assert model.load(0x200) == 42
    assert model.read_register(bre_model.REG_ERROR) == bre_model.ERROR_KIND


def test_registers():
    model = BreModel()
    assert model.read_register(bre_model.REG_ID) == 0x42524501
    assert model.read_register(bre_model.REG_CONFIG) == 0x00100804
    assert BreModel(lanes=2).read_register(bre_model.REG_CONFIG) == 0x00100802
    assert model.read_register(0x020) is None
    assert model.read_register(0x080) is None
    assert model.read_register(0x002) is None
    assert model.write_register(bre_model.REG_ID, 0) is True
    assert model.read_register(bre_model.REG_ID) == 0x42524501
    assert model.write_register(0x100, 0) is False


def test_core_reset_keeps_memory():
    model = BreModel()
    model.store(0x55, 0b11, 1234)
    model.arm(3, 32)
    model.reduce(0x55, 5, 3, 0)
    model.arm(4, 0)
    assert model.completions == [3, 4]
    model.arm(1, 8)
    model.reset()
    assert model.load(0x55) == 1234
    assert model.count == [0] * 16
    assert model.read_register(bre_model.REG_STATUS) == 0
    assert model.post_lsu() is None
    assert model.post_net() is None
    for offset in (bre_model.REG_ERROR, bre_model.REG_ERROR_ADDR, bre_model.REG_APPLIED, bre_model.REG_COMPLETED):
        assert model.read_register(offset) == 0
