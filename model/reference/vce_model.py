"""Reference model of the vertex-cache reduction engine.

The engine reduces every update into its vertex in west-pin order (lane 0
first within a cycle), starting from the value held in the fabric's memory,
so the model only needs the bit-exact FP32 operations, the address fields and
the memory that the fabric starts with. The FP32 arithmetic is done on exact
integers rather than with host floats, to keep it independent of any FPU.
"""

QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
MASK32 = 0xFFFFFFFF

OP_ADD = 0
OP_MIN = 1

WORDS_PER_LINE = 16
SETS = 32
BANKS = 4


# FP32 fields

def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def flush_subnormal(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN_BIT
    return bits


def scaled_magnitude(bits):
    """Magnitude of a finite, flushed operand in units of 2^-149."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    return (0x800000 | (bits & 0x7FFFFF)) << (exponent - 1)


# Reduction operations

def fp_add(old, value):
    a = flush_subnormal(old & MASK32)
    b = flush_subnormal(value & MASK32)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QUIET_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    total = scaled_magnitude(a) * (-1 if a & SIGN_BIT else 1)
    total += scaled_magnitude(b) * (-1 if b & SIGN_BIT else 1)
    if total == 0:
        # Only -0 + -0 keeps the minus sign
        return SIGN_BIT if (a & SIGN_BIT and b & SIGN_BIT) else 0

    sign = SIGN_BIT if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    if length < 24:
        # Below 2^-126, and exact, since both operands are multiples of 2^-149
        return sign
    shift = length - 24
    significand = magnitude >> shift
    if shift > 0:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    biased = shift + 1
    if biased >= 0xFF:
        return sign | 0x7F800000
    return sign | (biased << 23) | (significand & 0x7FFFFF)


def order_key(bits):
    magnitude = bits & 0x7FFFFFFF
    if bits & SIGN_BIT:
        return -magnitude - 1
    return magnitude


def fp_min(old, value):
    a = flush_subnormal(old & MASK32)
    b = flush_subnormal(value & MASK32)
    if is_nan(a) and is_nan(b):
        return QUIET_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if order_key(a) <= order_key(b) else b


def reduce(op, old, value):
    return fp_min(old, value) if op == OP_MIN else fp_add(old, value)


# Address fields

def line_of(vertex):
    return (vertex >> 4) & 0xFFFFFFF


def word_of(vertex):
    return vertex & 0xF


def set_of(line):
    return line & 0x1F


def bank_of(line):
    low = 0
    high = 0
    for bit in range(0, 28, 2):
        low ^= (line >> bit) & 1
        high ^= (line >> (bit + 1)) & 1
    return (high << 1) | low


def make_line(bank, cache_set, index):
    """A line of the given bank and set; distinct indices give distinct tags."""
    tag = (index << 2) & 0x7FFFFF
    line = (tag << 5) | cache_set
    current = bank_of(line)
    # Tag bits 0 and 1 are line bits 5 and 6, which feed bank bits 1 and 0
    if (current ^ bank) & 1:
        line ^= 1 << 6
    if (current ^ bank) & 2:
        line ^= 1 << 5
    return line


# Memory that the fabric starts with

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def initial_word(line, word):
    """Normal values from 2^-7 to 2^9 of either sign, so sums keep rounding."""
    hashed = mix32((line << 4) | word)
    exponent = 120 + ((hashed >> 27) & 0xF)
    return (hashed & SIGN_BIT) | (exponent << 23) | (hashed & 0x7FFFFF)


class Engine:
    """Sequential reduction of accepted updates over the fabric's memory.

    memory holds every line that an update has touched, as the engine and
    the fabric together see it. A flush writes each of those lines back, so
    after it the fabric's memory equals memory for every line.
    """

    def __init__(self):
        self.memory = {}

    def read(self, vertex):
        line = line_of(vertex)
        word = word_of(vertex)
        if line in self.memory:
            return self.memory[line][word]
        return initial_word(line, word)

    def line_words(self, line):
        if line in self.memory:
            return list(self.memory[line])
        return [initial_word(line, word) for word in range(WORDS_PER_LINE)]

    def accept(self, op, vertex, value):
        line = line_of(vertex)
        if line not in self.memory:
            self.memory[line] = self.line_words(line)
        word = word_of(vertex)
        self.memory[line][word] = reduce(op, self.memory[line][word], value)
        return self.memory[line][word]

    def run(self, updates):
        """Apply (op, vertex, value) tuples in west-pin order."""
        for op, vertex, value in updates:
            self.accept(op, vertex, value)
        return self.memory

    def flush(self):
        """Writebacks of a flush as (line, first beat, last beat), beats as word lists."""
        return [(line, words[:8], words[8:]) for line, words in sorted(self.memory.items())]
