# ==============================================================================
# bre_model.py
# Bit-exact reference model of the engine
# ==============================================================================

from contextlib import contextmanager

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

SLICES         = 8
SUBBANKS       = 4
ROWS           = 256
FLITS          = 4096
WORD_MASK      = (1 << 128) - 1
ELEMENTS       = 4
BARRIERS       = 16
COUNT_BITS     = 22
ARM_BYTES_BITS = 20
WORD_BYTES     = 16

OP_FADD  = 0
OP_BFADD = 1
OP_IADD  = 2
OP_IMIN  = 3
OP_IMAX  = 4

KIND_LOAD  = 0
KIND_STORE = 1
KIND_ARM   = 2

FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0

ERROR_OPCODE = 1 << 0
ERROR_KIND   = 1 << 1
ERROR_ARM    = 1 << 2

REG_ID         = 0x000
REG_CONFIG     = 0x004
REG_STATUS     = 0x008
REG_ERROR      = 0x00C
REG_ERROR_ADDR = 0x010
REG_APPLIED    = 0x014
REG_COMPLETED  = 0x018
REG_COUNT      = 0x040

ID_VALUE = 0x42524501


# ------------------------------------------------------------------------------
# Element arithmetic
# ------------------------------------------------------------------------------

def float_add(a, b, fraction_bits, qnan):
    """Add two binary floats with 8 exponent bits, flushing subnormals."""
    width = 9 + fraction_bits
    sign_shift = width - 1
    exponent_max = 0xFF
    fraction_mask = (1 << fraction_bits) - 1
    precision = fraction_bits + 1

    # Unpack
    sign_a = a >> sign_shift
    sign_b = b >> sign_shift
    exponent_a = (a >> fraction_bits) & exponent_max
    exponent_b = (b >> fraction_bits) & exponent_max
    fraction_a = a & fraction_mask
    fraction_b = b & fraction_mask

    # NaN and infinity
    if exponent_a == exponent_max and fraction_a:
        return qnan
    if exponent_b == exponent_max and fraction_b:
        return qnan
    if exponent_a == exponent_max and exponent_b == exponent_max:
        return a if sign_a == sign_b else qnan
    if exponent_a == exponent_max:
        return a
    if exponent_b == exponent_max:
        return b

    # Zeros and flushed subnormals
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << sign_shift
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # Exact sum on the grid of the smaller exponent
    exponent_low = min(exponent_a, exponent_b)
    value_a = ((1 << fraction_bits) | fraction_a) << (exponent_a - exponent_low)
    value_b = ((1 << fraction_bits) | fraction_b) << (exponent_b - exponent_low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to nearest even
    shift = magnitude.bit_length() - precision
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> precision:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    exponent = exponent_low + shift

    # Overflow, flush and pack
    if exponent >= exponent_max:
        return (sign << sign_shift) | (exponent_max << fraction_bits)
    if exponent <= 0:
        return sign << sign_shift
    return (sign << sign_shift) | (exponent << fraction_bits) | (kept & fraction_mask)


def fp32_add(a, b):
    return float_add(a, b, 23, FP32_QNAN)


def bf16_add(a, b):
    return float_add(a, b, 7, BF16_QNAN)


def bf16_pair_add(a, b):
    low = bf16_add(a & 0xFFFF, b & 0xFFFF)
    high = bf16_add(a >> 16, b >> 16)
    return (high << 16) | low


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def element_op(opcode, old, operand):
    """One 32-bit element: old (memory) OP operand (flit)."""
    if opcode == OP_FADD:
        return fp32_add(old, operand)
    if opcode == OP_BFADD:
        return bf16_pair_add(old, operand)
    if opcode == OP_IADD:
        return (old + operand) & 0xFFFFFFFF
    if opcode == OP_IMIN:
        return old if signed(old, 32) <= signed(operand, 32) else operand
    if opcode == OP_IMAX:
        return old if signed(old, 32) >= signed(operand, 32) else operand
    return old


def word_op(opcode, old, operand):
    result = 0
    for element in range(ELEMENTS):
        shift = 32 * element
        value = element_op(opcode, (old >> shift) & 0xFFFFFFFF, (operand >> shift) & 0xFFFFFFFF)
        result |= value << shift
    return result


# ------------------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------------------

def locate(addr, half):
    """Slice, sub-bank and SRAM row of one word of a flit."""
    group = (addr >> 3) & 0x1FF
    return addr & 0x7, ((group & 1) << 1) | half, group >> 1


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class BreModel:
    """Engine state seen at its ports, without cycle timing.

    Every event method is one cycle of its own. Events that the caller places
    inside one 'with model.cycle():' block share a cycle, and barrier
    completion is decided once at the end of the block.
    """

    def __init__(self, lanes=4, fill=0):
        self.lanes = lanes
        self.banks = [[[fill] * ROWS for _ in range(SUBBANKS)] for _ in range(SLICES)]
        self.completions = []
        self.open_cycles = 0
        self.reset()

    # Core reset, SRAM contents kept
    def reset(self):
        self.count = [0] * BARRIERS
        self.armed = [False] * BARRIERS
        self.pending_lsu = set()
        self.pending_net = set()
        self.error = 0
        self.error_addr = 0
        self.applied = 0
        self.completed = 0

    @contextmanager
    def cycle(self):
        self.open_cycles += 1
        try:
            yield self
        finally:
            self.open_cycles -= 1
            if self.open_cycles == 0:
                self.settle()

    def settle(self):
        for barrier in range(BARRIERS):
            if self.armed[barrier] and self.count[barrier] == 0:
                self.armed[barrier] = False
                self.pending_lsu.add(barrier)
                self.pending_net.add(barrier)
                self.completions.append(barrier)
                self.completed = (self.completed + 1) & 0xFFFFFFFF

    # Memory words
    def read_word(self, addr, half):
        slice_index, subbank, row = locate(addr, half)
        return self.banks[slice_index][subbank][row]

    def write_word(self, addr, half, value):
        slice_index, subbank, row = locate(addr, half)
        self.banks[slice_index][subbank][row] = value & WORD_MASK

    def load(self, addr):
        return (self.read_word(addr, 1) << 128) | self.read_word(addr, 0)

    def store(self, addr, mask, data):
        for half in range(2):
            if (mask >> half) & 1:
                self.write_word(addr, half, data >> (128 * half))

    # Reduces, one word as the slice's W stage writes it
    def reduce_word(self, addr, half, opcode, barrier, word):
        with self.cycle():
            if opcode > OP_IMAX:
                self.flag_opcode(addr)
            result = word_op(opcode, self.read_word(addr, half), word & WORD_MASK)
            self.write_word(addr, half, result)
            self.count[barrier] = signed(self.count[barrier] - WORD_BYTES, COUNT_BITS)
            self.applied = (self.applied + 1) & 0xFFFFFFFF
        return result

    def reduce(self, addr, opcode, barrier, data):
        for half in range(2):
            self.reduce_word(addr, half, opcode, barrier, data >> (128 * half))

    def flag_opcode(self, addr):
        if not self.error & ERROR_OPCODE:
            self.error_addr = addr & 0xFFF
        self.error |= ERROR_OPCODE

    # Barrier arm
    def arm(self, barrier, byte_count):
        byte_count &= (1 << ARM_BYTES_BITS) - 1
        with self.cycle():
            if byte_count % WORD_BYTES:
                self.error |= ERROR_ARM
            rounded = byte_count - byte_count % WORD_BYTES
            self.count[barrier] = signed(self.count[barrier] + rounded, COUNT_BITS)
            self.armed[barrier] = True

    # LSU request by kind
    def request(self, kind, addr, mask=0, wdata=0):
        if kind == KIND_LOAD:
            return self.load(addr)
        if kind == KIND_STORE:
            self.store(addr, mask, wdata)
        elif kind == KIND_ARM:
            self.arm(addr & 0xF, wdata)
        else:
            self.error |= ERROR_KIND
        return None

    # Completion posts, lowest pending barrier first
    def post_lsu(self):
        return self.take_lowest(self.pending_lsu)

    def post_net(self):
        return self.take_lowest(self.pending_net)

    @staticmethod
    def take_lowest(pending):
        if not pending:
            return None
        barrier = min(pending)
        pending.discard(barrier)
        return barrier

    # Register port
    # Busy (bit 16) reads as zero, because the model holds no work in flight.
    def status(self):
        return sum(1 << barrier for barrier in range(BARRIERS) if self.armed[barrier])

    def read_register(self, offset):
        """Register value, or None where the port answers ERROR."""
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_CONFIG:
            return (BARRIERS << 16) | (SLICES << 8) | self.lanes
        if offset == REG_STATUS:
            return self.status()
        if offset == REG_ERROR:
            return self.error
        if offset == REG_ERROR_ADDR:
            return self.error_addr
        if offset == REG_APPLIED:
            return self.applied
        if offset == REG_COMPLETED:
            return self.completed
        if REG_COUNT <= offset < REG_COUNT + 4 * BARRIERS and offset % 4 == 0:
            return self.count[(offset - REG_COUNT) // 4] & 0xFFFFFFFF
        return None

    def write_register(self, offset, value):
        """Apply a write, returning False where the port answers ERROR."""
        if self.read_register(offset) is None:
            return False
        if offset == REG_ERROR:
            self.error &= ~value & 0x7
        return True
