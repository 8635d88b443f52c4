# =============================================================================
# mxu_model.py
# Bit-exact reference model of the matrix unit
# =============================================================================

ROWS = 32
COLUMNS = 16
CHUNK_DEPTH = 16
LOAD_BEATS = 384
DRAIN_BEATS = 256

CANONICAL_NAN = 0x7FC00000
TERM_NAN = 0x7FC0
MARKER_POSITIVE = 0x7F81
MARKER_NEGATIVE = 0xFF81

HIGH = 0
MIDDLE = 1
LOW = 2
TERM_NAMES = "hml"

# Pass lists as (A term, B term), lowest weight first. The scale code of a
# pass is the sum of its term indices (h 0, m 1, l 2), one code per 2^-8.
THREE_PASS = ((MIDDLE, HIGH), (HIGH, MIDDLE), (HIGH, HIGH))
SIX_PASS = ((LOW, HIGH), (HIGH, LOW), (MIDDLE, MIDDLE),
            (MIDDLE, HIGH), (HIGH, MIDDLE), (HIGH, HIGH))
SCALE_SHIFT = (0, 8, 16)

# -----------------------------------------------------------------------------
# BF16 and FP32 fields
# -----------------------------------------------------------------------------


def bf16_is_marker(term):
    return term in (MARKER_POSITIVE, MARKER_NEGATIVE)


def bf16_is_nan(term):
    return (term & 0x7F80) == 0x7F80 and (term & 0x007F) != 0 and not bf16_is_marker(term)


def bf16_is_inf(term):
    return (term & 0x7FFF) == 0x7F80


def bf16_is_zero(term):
    return (term & 0x7FFF) == 0


def bf16_value(term):
    """Finite BF16 term as (sign, significand, exponent), value significand x 2^exponent."""
    sign = term >> 15
    exponent = (term >> 7) & 0xFF
    fraction = term & 0x7F
    if exponent == 0:
        return sign, fraction, -133
    return sign, 0x80 | fraction, exponent - 134


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp32_value(bits):
    """Finite FP32 value as (sign, significand, exponent)."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, fraction, -149
    return sign, 0x800000 | fraction, exponent - 150


def bf16_encode(sign, significand, exponent):
    """Exact BF16 code of a nonzero value that fits 8 significant bits."""
    while significand < 0x80 and exponent > -133:
        significand <<= 1
        exponent -= 1
    while significand >= 0x100:
        if significand & 1:
            raise ValueError("value not exact in BF16")
        significand >>= 1
        exponent += 1
    if significand < 0x80:
        if exponent != -133:
            raise ValueError("value not exact in BF16")
        return (sign << 15) | significand
    biased = exponent + 134
    if not 1 <= biased <= 254:
        raise ValueError("value out of BF16 range")
    return (sign << 15) | (biased << 7) | (significand & 0x7F)


# -----------------------------------------------------------------------------
# Rounding to FP32
# -----------------------------------------------------------------------------


def round_fp32(sign, significand, exponent):
    """RNE of the nonzero exact value (-1)^sign x significand x 2^exponent."""
    top = exponent + significand.bit_length() - 1
    quantum = max(top - 23, -149)

    if exponent >= quantum:
        rounded = significand << (exponent - quantum)
    else:
        shift = quantum - exponent
        rounded = significand >> shift
        remainder = significand - (rounded << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    if rounded == 1 << 24:
        rounded >>= 1
        quantum += 1

    if rounded < 1 << 23:
        return (sign << 31) | rounded
    biased = quantum + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Split into BF16 terms
# -----------------------------------------------------------------------------


def split(bits):
    """FP32 bit pattern to the (h, m, l) BF16 terms."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    signed_zero = sign << 15

    if exponent == 255 and fraction != 0:
        return TERM_NAN, 0x0000, 0x0000
    if exponent == 255:
        return (sign << 15) | 0x7F80, 0x0000, 0x0000
    if exponent == 0 and fraction == 0:
        return signed_zero, signed_zero, signed_zero

    # m and l are each a fraction byte times 2^(e-7), with e the unbiased exponent
    unbiased = exponent - 127 if exponent else -126
    middle_byte = (fraction >> 8) & 0xFF
    low_byte = fraction & 0xFF
    middle = bf16_encode(sign, middle_byte, unbiased - 7) if middle_byte else signed_zero
    low = bf16_encode(sign, low_byte, unbiased - 7) if low_byte else signed_zero

    high = bits >> 16
    if high & 0x7FFF == 0:
        high = MARKER_NEGATIVE if sign else MARKER_POSITIVE
    return high, middle, low


# -----------------------------------------------------------------------------
# Element operation
# -----------------------------------------------------------------------------


def unchanged(accumulator):
    """A zero product keeps the accumulator, except that a NaN leaves canonical."""
    if fp32_is_nan(accumulator):
        return CANONICAL_NAN
    return accumulator


def element(accumulator, a, b, scale, hh):
    """One element update: accumulator + a x b x 2^(-8 scale), rounded once."""
    nan_term = bf16_is_nan(a) or bf16_is_nan(b)
    inf_term = bf16_is_inf(a) or bf16_is_inf(b)
    marker_term = bf16_is_marker(a) or bf16_is_marker(b)
    zero_term = bf16_is_zero(a) or bf16_is_zero(b)

    # Special terms outside the (h,h) pass
    if not hh and (nan_term or inf_term or marker_term):
        return unchanged(accumulator)

    # IEEE rules in the (h,h) pass
    if nan_term:
        return CANONICAL_NAN
    if inf_term:
        if zero_term:
            return CANONICAL_NAN
        product_sign = (a ^ b) >> 15
        if fp32_is_nan(accumulator):
            return CANONICAL_NAN
        if fp32_is_inf(accumulator) and (accumulator >> 31) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if marker_term or zero_term:
        return unchanged(accumulator)

    # Finite nonzero product
    if fp32_is_nan(accumulator):
        return CANONICAL_NAN
    if fp32_is_inf(accumulator):
        return accumulator

    sign_a, significand_a, exponent_a = bf16_value(a)
    sign_b, significand_b, exponent_b = bf16_value(b)
    product_sign = sign_a ^ sign_b
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b - SCALE_SHIFT[scale]

    # Exact sum on a common exponent
    acc_sign, acc_significand, acc_exponent = fp32_value(accumulator)
    base = min(acc_exponent, product_exponent)
    total = (-1) ** acc_sign * (acc_significand << (acc_exponent - base))
    total += (-1) ** product_sign * (product << (product_exponent - base))

    if total == 0:
        return 0x00000000
    if total < 0:
        return round_fp32(1, -total, base)
    return round_fp32(0, total, base)


# -----------------------------------------------------------------------------
# Passes and tiles
# -----------------------------------------------------------------------------


def passes(six_pass):
    return SIX_PASS if six_pass else THREE_PASS


def pass_scale(term_pair):
    return term_pair[0] + term_pair[1]


def tile(a_matrix, b_matrix, six_pass):
    """C = A x B for A (32 x K) and B (K x 16) as FP32 bit patterns.

    Each entry is updated in the order chunk, pass, k, starting from +0.
    """
    depth = len(b_matrix)
    if len(a_matrix) != ROWS or depth == 0 or depth % CHUNK_DEPTH:
        raise ValueError("A must be 32 x K and B K x 16, K a multiple of 16")
    if any(len(row) != depth for row in a_matrix) or any(len(row) != COLUMNS for row in b_matrix):
        raise ValueError("A must be 32 x K and B K x 16, K a multiple of 16")

    a_terms = [[split(value) for value in row] for row in a_matrix]
    b_terms = [[split(value) for value in row] for row in b_matrix]
    result = [[0x00000000] * COLUMNS for _ in range(ROWS)]

    for chunk_base in range(0, depth, CHUNK_DEPTH):
        for term_pair in passes(six_pass):
            a_term, b_term = term_pair
            scale = pass_scale(term_pair)
            hh = term_pair == (HIGH, HIGH)
            for k in range(chunk_base, chunk_base + CHUNK_DEPTH):
                for row in range(ROWS):
                    a = a_terms[row][k][a_term]
                    result_row = result[row]
                    b_row = b_terms[k]
                    for column in range(COLUMNS):
                        result_row[column] = element(result_row[column], a, b_row[column][b_term], scale, hh)
    return result


# -----------------------------------------------------------------------------
# Stream beats
# -----------------------------------------------------------------------------


def load_beats(a_matrix, b_matrix, chunk):
    """The 384 load beats of one K chunk as 64-bit integers."""
    beats = []
    for beat in range(256):
        k = CHUNK_DEPTH * chunk + beat // 16
        row = 2 * (beat % 16)
        beats.append(a_matrix[row][k] | (a_matrix[row + 1][k] << 32))
    for beat in range(128):
        k = CHUNK_DEPTH * chunk + beat // 8
        column = 2 * (beat % 8)
        beats.append(b_matrix[k][column] | (b_matrix[k][column + 1] << 32))
    return beats


def tile_load_beats(a_matrix, b_matrix):
    """Load beats of every chunk of a tile, in K order."""
    beats = []
    for chunk in range(len(b_matrix) // CHUNK_DEPTH):
        beats.extend(load_beats(a_matrix, b_matrix, chunk))
    return beats


def drain_beats(c_matrix):
    """The 256 drain beats of a tile, row-major, two columns per beat."""
    beats = []
    for beat in range(DRAIN_BEATS):
        row = beat // 8
        column = 2 * (beat % 8)
        beats.append(c_matrix[row][column] | (c_matrix[row][column + 1] << 32))
    return beats


# -----------------------------------------------------------------------------
# Interrupt output
# -----------------------------------------------------------------------------

REGISTER_ID = 0x00
REGISTER_EVENTS = 0x14
REGISTER_IRQ_ENABLE = 0x18

MASK_ALL = 1 << 31

# Release: ID value, EVENTS and IRQ_ENABLE bits, MASK_ALL present
RELEASES = {
    "1.0":   (0x4D580102, 0x0F, False),
    "1.1":   (0x4D580202, 0x1F, False),
    "1.2":   (0x4D580202, 0x1F, False),
    "1.3":   (0x4D580202, 0x1F, False),
    "1.4":   (0x4D580202, 0x1F, False),
    "1.4.1": (0x4D580302, 0x1F, True),
}


class InterruptModel:
    """ID, EVENTS, IRQ_ENABLE and irq of one release, cycle by cycle on ctrl_clk.

    The attributes hold the values seen in the current cycle.
    """

    def __init__(self, release):
        self.id_value, self.event_bits, self.has_mask_all = RELEASES[release]
        self.reset()

    def reset(self):
        """Values in the first cycle after a ctrl reset."""
        self.events = 0
        self.enable = 0
        self.mask_all = 0
        self.irq = 0

    def read(self, address):
        if address == REGISTER_ID:
            return self.id_value
        if address == REGISTER_EVENTS:
            return self.events
        if address == REGISTER_IRQ_ENABLE:
            return (self.mask_all << 31) | self.enable
        raise ValueError(f"register {address:#04x} is not modelled")

    def cycle(self, events_set=0, write=None):
        """Advance one cycle and return irq of the next one.

        events_set holds the EVENTS bits raised in this cycle, and write is
        (address, data, strobe) of a write handshake in this cycle, or None.
        """
        address, data, strobe = write if write else (None, 0, 0)
        irq = int(bool(self.events & self.enable) and not self.mask_all)

        events_clear = data if address == REGISTER_EVENTS and strobe & 0x1 else 0
        self.events = ((self.events & ~events_clear) | events_set) & self.event_bits

        if address == REGISTER_IRQ_ENABLE:
            if strobe & 0x1:
                self.enable = data & self.event_bits
            if strobe & 0x8 and self.has_mask_all:
                self.mask_all = (data >> 31) & 1

        self.irq = irq
        return irq
