# =============================================================================
# test_mxu_model.py
# Tests of the reference model
# =============================================================================

import os
import random
import struct
import unittest
from fractions import Fraction

import make_cases
import mxu_model as model


def fp32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def bf16_bits(number):
    bits = fp32_bits(number)
    if bits & 0xFFFF:
        raise ValueError("not a BF16 value")
    return bits >> 16


def fp32_fraction(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150)


def bf16_fraction(term):
    if model.bf16_is_marker(term):
        return Fraction(0)
    return fp32_fraction(term << 16)


def split_sum(bits):
    high, middle, low = model.split(bits)
    return bf16_fraction(high) + bf16_fraction(middle) / 2 ** 8 + bf16_fraction(low) / 2 ** 16


def rne_fp32(value):
    """Independent RNE of a nonzero Fraction to an FP32 bit pattern."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    top = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** top > magnitude:
        top -= 1
    if Fraction(2) ** (top + 1) <= magnitude:
        top += 1
    quantum = max(top - 23, -149)
    scaled = magnitude / Fraction(2) ** quantum
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole * Fraction(2) ** quantum >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    if whole < 1 << 23:
        return (sign << 31) | whole
    if whole == 1 << 24:
        whole >>= 1
        quantum += 1
    return (sign << 31) | ((quantum + 150) << 23) | (whole & 0x7FFFFF)


def empty_tile(depth):
    return [[0] * depth for _ in range(32)], [[0] * 16 for _ in range(depth)]


ONE = 0x3F800000
NAN = 0x7FC00000
BF16_ONE = 0x3F80


# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------


class SplitTest(unittest.TestCase):

    def check_exact(self, bits):
        high, middle, low = model.split(bits)
        for term in (middle, low):
            self.assertFalse(model.bf16_is_nan(term) or model.bf16_is_inf(term) or model.bf16_is_marker(term))
        self.assertEqual(split_sum(bits), fp32_fraction(bits), hex(bits))

    def test_exact_every_exponent(self):
        fractions = (0, 1, 0x7F, 0x80, 0xFF, 0x100, 0x8000, 0xFF00, 0xFFFF, 0x10000, 0x7F0000, 0x7FFFFF)
        generator = random.Random(1)
        for exponent in range(255):
            picks = fractions + tuple(generator.getrandbits(23) for _ in range(8))
            for fraction in picks:
                for sign in (0, 1):
                    self.check_exact((sign << 31) | (exponent << 23) | fraction)

    def test_exact_every_subnormal_exponent(self):
        generator = random.Random(2)
        for position in range(23):
            for fraction in (1 << position, (2 << position) - 1, (1 << position) | generator.getrandbits(position or 1) >> 1):
                for sign in (0, 1):
                    self.check_exact((sign << 31) | fraction)

    def test_exact_random(self):
        generator = random.Random(3)
        for _ in range(20000):
            bits = generator.getrandbits(32)
            if (bits >> 23) & 0xFF != 0xFF:
                self.check_exact(bits)

    def test_high_term_truncates(self):
        self.assertEqual(model.split(0x3F808000), (0x3F80, 0x3F80, 0x0000))
        self.assertEqual(model.split(0xC0490FDB), (0xC049, 0xBE70, 0xC05B))

    def test_nan_payload_in_low_bits(self):
        for bits in (0x7F800001, 0xFF80FFFF, 0x7F808000, 0x7FC00000, 0xFFFFFFFF):
            self.assertEqual(model.split(bits), (0x7FC0, 0x0000, 0x0000), hex(bits))

    def test_inf_and_zero(self):
        self.assertEqual(model.split(0x7F800000), (0x7F80, 0x0000, 0x0000))
        self.assertEqual(model.split(0xFF800000), (0xFF80, 0x0000, 0x0000))
        self.assertEqual(model.split(0x00000000), (0x0000, 0x0000, 0x0000))
        self.assertEqual(model.split(0x80000000), (0x8000, 0x8000, 0x8000))

    def test_zero_bytes_keep_sign(self):
        self.assertEqual(model.split(0xBF800000), (0xBF80, 0x8000, 0x8000))

    def test_tiny_values_get_marker(self):
        self.assertEqual(model.split(0x00000001), (0x7F81, 0x0000, 0x0001))
        self.assertEqual(model.split(0x8000FFFF), (0xFF81, 0x80FF, 0x80FF))
        self.assertEqual(model.split(0x00010000), (0x0001, 0x0000, 0x0000))


# -----------------------------------------------------------------------------
# Element
# -----------------------------------------------------------------------------


class ElementTest(unittest.TestCase):

    def test_hand_computed(self):
        # acc, a, b, scale, hh, expected
        cases = (
            (0x3FC00000, 0x3F80, 0x4000, 0, True, 0x40600000),
            (ONE, 0x4040, 0x3FC0, 0, True, 0x40B00000),
            (ONE, 0x4000, 0x4000, 1, False, 0x3F820000),
            (0x00000000, 0x3F80, 0x3F80, 2, False, 0x37800000),
            (0x40400000, 0xBF80, 0x4000, 0, True, 0x3F800000),
            (0x80000000, 0x3F80, 0x3F80, 0, True, 0x3F800000),
            (ONE, 0x0001, 0x3F80, 2, False, ONE),
        )
        for accumulator, a, b, scale, hh, expected in cases:
            self.assertEqual(model.element(accumulator, a, b, scale, hh), expected)

    def test_ties_to_even(self):
        # 2^-24 is half an ulp of 1.0
        self.assertEqual(model.element(ONE, BF16_ONE, 0x3B80, 2, False), ONE)
        self.assertEqual(model.element(0x3F800001, BF16_ONE, 0x3B80, 2, False), 0x3F800002)
        self.assertEqual(model.element(ONE, 0x3F81, 0x3B80, 2, False), 0x3F800001)
        self.assertEqual(model.element(ONE, 0xBF80, 0x3380, 0, True), 0x3F7FFFFF)
        self.assertEqual(model.element(ONE, 0xBF80, 0x3300, 0, True), ONE)

    def test_gradual_underflow(self):
        self.assertEqual(model.element(0x00000000, 0x0001, BF16_ONE, 2, False), 0x00000001)
        self.assertEqual(model.element(0x00000000, 0x0001, 0x3F00, 2, False), 0x00000000)
        self.assertEqual(model.element(0x00000000, 0x0003, 0x3E80, 2, False), 0x00000001)
        self.assertEqual(model.element(0x00000000, 0x8001, 0x0001, 2, False), 0x80000000)
        self.assertEqual(model.element(0x00800000, 0x8001, BF16_ONE, 2, False), 0x007FFFFF)

    def test_overflow(self):
        self.assertEqual(model.element(0x00000000, 0x7F00, 0x7F00, 0, True), 0x7F800000)
        self.assertEqual(model.element(0x00000000, 0xFF00, 0x7F00, 0, True), 0xFF800000)
        # half an ulp of the largest finite value rounds to even, which is Inf
        self.assertEqual(model.element(0x7F7FFFFF, 0x7300, BF16_ONE, 0, True), 0x7F800000)
        self.assertEqual(model.element(0x7F7FFFFF, 0x7280, BF16_ONE, 0, True), 0x7F7FFFFF)
        self.assertEqual(model.element(0xFF7FFFFF, 0xF300, BF16_ONE, 0, True), 0xFF800000)

    def test_cancellation_gives_positive_zero(self):
        self.assertEqual(model.element(ONE, 0xBF80, BF16_ONE, 0, True), 0x00000000)
        self.assertEqual(model.element(0xBF800000, BF16_ONE, BF16_ONE, 0, True), 0x00000000)
        self.assertEqual(model.element(0x37800000, 0xBF80, BF16_ONE, 2, False), 0x00000000)

    def test_zero_product_leaves_accumulator(self):
        for accumulator in (0x00000000, 0x80000000, ONE, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001):
            for a, b in ((0x0000, BF16_ONE), (BF16_ONE, 0x8000), (0x8000, 0x8000)):
                for scale, hh in ((0, True), (1, False), (2, False)):
                    self.assertEqual(model.element(accumulator, a, b, scale, hh), accumulator)

    def test_special_terms_outside_hh_pass(self):
        for special in (0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0xFF81):
            for scale in (1, 2):
                self.assertEqual(model.element(ONE, special, BF16_ONE, scale, False), ONE)
                self.assertEqual(model.element(ONE, BF16_ONE, special, scale, False), ONE)
                self.assertEqual(model.element(ONE, special, 0x0000, scale, False), ONE)

    def test_nan_in_hh_pass(self):
        for nan in (0x7FC0, 0xFFC0, 0x7F82, 0xFFFF):
            for other in (BF16_ONE, 0x0000, 0x8000, 0x7F80, 0x7F81, nan):
                self.assertEqual(model.element(ONE, nan, other, 0, True), NAN)
                self.assertEqual(model.element(0x00000000, other, nan, 0, True), NAN)

    def test_inf_in_hh_pass(self):
        self.assertEqual(model.element(ONE, 0x7F80, 0x0000, 0, True), NAN)
        self.assertEqual(model.element(ONE, 0x8000, 0xFF80, 0, True), NAN)
        self.assertEqual(model.element(ONE, 0x7F80, 0xBF80, 0, True), 0xFF800000)
        self.assertEqual(model.element(ONE, 0xFF80, 0xFF80, 0, True), 0x7F800000)
        self.assertEqual(model.element(ONE, 0x7F80, 0x7F81, 0, True), 0x7F800000)
        self.assertEqual(model.element(ONE, 0xFF81, 0x7F80, 0, True), 0xFF800000)
        self.assertEqual(model.element(0x7F800000, 0x7F80, BF16_ONE, 0, True), 0x7F800000)
        self.assertEqual(model.element(0x7F800000, 0xFF80, BF16_ONE, 0, True), NAN)
        self.assertEqual(model.element(0x7FC00000, 0x7F80, BF16_ONE, 0, True), NAN)

    def test_markers_in_hh_pass(self):
        for other in (BF16_ONE, 0x0001, 0x0000, 0x8000, 0x7F81, 0xFF81):
            self.assertEqual(model.element(ONE, 0x7F81, other, 0, True), ONE)
            self.assertEqual(model.element(ONE, other, 0xFF81, 0, True), ONE)

    def test_special_accumulator(self):
        self.assertEqual(model.element(0x7F800000, BF16_ONE, 0xBF80, 0, True), 0x7F800000)
        self.assertEqual(model.element(0x7F800000, 0x7F00, 0xC000, 0, True), 0x7F800000)
        self.assertEqual(model.element(0xFF800000, BF16_ONE, BF16_ONE, 1, False), 0xFF800000)
        self.assertEqual(model.element(0x7FC00000, BF16_ONE, BF16_ONE, 0, True), NAN)
        self.assertEqual(model.element(0xFFC00001, BF16_ONE, BF16_ONE, 2, False), NAN)

    def test_random_against_fractions(self):
        generator = random.Random(4)
        checked = 0
        while checked < 20000:
            source = fp32_bits(generator.uniform(-1, 1) * 2.0 ** generator.randint(-140, 120))
            a = generator.choice(model.split(source))
            b = generator.choice(model.split(fp32_bits(generator.uniform(-1, 1) * 2.0 ** generator.randint(-140, 120))))
            accumulator = fp32_bits(generator.uniform(-1, 1) * 2.0 ** generator.randint(-150, 127))
            if generator.random() < 0.5:
                accumulator = generator.getrandbits(32)
            finite = lambda term: not (model.bf16_is_nan(term) or model.bf16_is_inf(term) or model.bf16_is_marker(term))
            if not (finite(a) and finite(b)) or model.bf16_is_zero(a) or model.bf16_is_zero(b):
                continue
            if (accumulator >> 23) & 0xFF == 0xFF:
                continue
            scale = generator.randint(0, 2)
            exact = fp32_fraction(accumulator) + bf16_fraction(a) * bf16_fraction(b) / 2 ** (8 * scale)
            expected = rne_fp32(exact) if exact else 0x00000000
            self.assertEqual(model.element(accumulator, a, b, scale, scale == 0), expected,
                             (hex(accumulator), hex(a), hex(b), scale))
            checked += 1


# -----------------------------------------------------------------------------
# Passes and tiles
# -----------------------------------------------------------------------------


class TileTest(unittest.TestCase):

    def test_pass_lists(self):
        three = [model.TERM_NAMES[a] + model.TERM_NAMES[b] for a, b in model.passes(False)]
        six = [model.TERM_NAMES[a] + model.TERM_NAMES[b] for a, b in model.passes(True)]
        self.assertEqual(three, ["mh", "hm", "hh"])
        self.assertEqual(six, ["lh", "hl", "mm", "mh", "hm", "hh"])
        self.assertEqual([model.pass_scale(pair) for pair in model.passes(True)], [2, 2, 2, 1, 1, 0])

    def test_equal_operands(self):
        for depth, expected in ((16, 0x41808000), (32, 0x42008000)):
            a_matrix = [[fp32_bits(1 + 2 ** -8)] * depth for _ in range(32)]
            b_matrix = [[ONE] * 16 for _ in range(depth)]
            result = model.tile(a_matrix, b_matrix, False)
            self.assertEqual({value for row in result for value in row}, {expected})

    def test_tiny_times_large_six_pass(self):
        a_matrix, b_matrix = empty_tile(16)
        a_matrix[0][0] = 0x00000001
        b_matrix[0][0] = fp32_bits(2.0 ** 127 * (1 + 255 * 2.0 ** -23))
        six = model.tile(a_matrix, b_matrix, True)[0][0]
        three = model.tile(a_matrix, b_matrix, False)[0][0]
        self.assertEqual(six, 0x34800000)
        true_product = Fraction(1, 2 ** 149) * fp32_fraction(b_matrix[0][0])
        self.assertLess(abs(fp32_fraction(six) - true_product), true_product * Fraction(1, 2 ** 14))
        self.assertEqual(three, 0x00000000)

    def test_nan_with_low_payload(self):
        a_matrix, b_matrix = empty_tile(16)
        a_matrix[3][2] = 0x7F800001
        b_matrix[2][5] = ONE
        a_matrix[4][7] = 0xFF800100
        for six_pass in (False, True):
            result = model.tile(a_matrix, b_matrix, six_pass)
            self.assertEqual(result[3][5], NAN)
            self.assertEqual(result[4][5], NAN)
            self.assertEqual(result[5][5], 0x00000000)

    def test_inf_times_tiny(self):
        a_matrix, b_matrix = empty_tile(16)
        a_matrix[0][1] = 0x7F800000
        a_matrix[1][1] = 0xFF800000
        b_matrix[1][0] = 0x00000001
        b_matrix[1][1] = 0x00400000
        b_matrix[1][2] = 0x80000000
        for six_pass in (False, True):
            result = model.tile(a_matrix, b_matrix, six_pass)
            self.assertEqual(result[0][0:3], [0x7F800000, 0x7F800000, NAN])
            self.assertEqual(result[1][0:3], [0xFF800000, 0xFF800000, NAN])

    def test_subnormal_times_large(self):
        a_matrix, b_matrix = empty_tile(16)
        a_matrix[0][0] = 0x00400000
        b_matrix[0][0] = fp32_bits(2.0 ** 100)
        self.assertEqual(model.tile(a_matrix, b_matrix, False)[0][0], fp32_bits(2.0 ** -27))

    def test_order_chunk_before_pass(self):
        # Summed pass by pass across chunks this entry would give 2^-40.
        a_matrix, b_matrix = empty_tile(32)
        a_matrix[0][0] = fp32_bits(2.0 ** -140)
        b_matrix[0][0] = fp32_bits(2.0 ** 127)
        a_matrix[0][1] = ONE
        b_matrix[1][0] = fp32_bits(2.0 ** -40)
        a_matrix[0][16] = fp32_bits(-(2.0 ** -140))
        b_matrix[16][0] = fp32_bits(2.0 ** 127)
        self.assertEqual(model.tile(a_matrix, b_matrix, False)[0][0], 0x00000000)

    def test_order_pass_before_k(self):
        # Summed k by k across passes this entry would give +0.
        a_matrix, b_matrix = empty_tile(16)
        a_matrix[0][0] = fp32_bits(2.0 ** -140)
        b_matrix[0][0] = fp32_bits(2.0 ** 127)
        a_matrix[0][1] = ONE
        b_matrix[1][0] = fp32_bits(2.0 ** -40)
        a_matrix[0][2] = fp32_bits(-(2.0 ** -140))
        b_matrix[2][0] = fp32_bits(2.0 ** 127)
        self.assertEqual(model.tile(a_matrix, b_matrix, False)[0][0], fp32_bits(2.0 ** -40))

    def test_entry_mapping(self):
        generator = random.Random(5)
        a_matrix = [[fp32_bits(generator.uniform(-4, 4)) for _ in range(32)] for _ in range(32)]
        b_matrix = [[fp32_bits(generator.uniform(-4, 4)) for _ in range(16)] for _ in range(32)]
        for six_pass in (False, True):
            result = model.tile(a_matrix, b_matrix, six_pass)
            for row, column in ((0, 0), (1, 15), (17, 6), (31, 9)):
                accumulator = 0x00000000
                for chunk in (0, 1):
                    for a_term, b_term in model.passes(six_pass):
                        for k in range(16 * chunk, 16 * chunk + 16):
                            a = model.split(a_matrix[row][k])[a_term]
                            b = model.split(b_matrix[k][column])[b_term]
                            accumulator = model.element(accumulator, a, b, a_term + b_term, a_term + b_term == 0)
                self.assertEqual(result[row][column], accumulator)
                products = [fp32_fraction(a_matrix[row][k]) * fp32_fraction(b_matrix[k][column]) for k in range(32)]
                bound = sum(abs(product) for product in products) / 2 ** (18 if six_pass else 12)
                self.assertLess(abs(fp32_fraction(accumulator) - sum(products)), bound)

    def test_rejects_partial_chunk(self):
        a_matrix, b_matrix = empty_tile(8)
        with self.assertRaises(ValueError):
            model.tile(a_matrix, b_matrix, False)


# -----------------------------------------------------------------------------
# Stream beats
# -----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):

    def test_load_beats(self):
        a_matrix = [[(row << 8) | k for k in range(32)] for row in range(32)]
        b_matrix = [[0x10000 | (k << 8) | column for column in range(16)] for k in range(32)]
        beats = model.load_beats(a_matrix, b_matrix, 1)
        self.assertEqual(len(beats), 384)
        self.assertEqual(beats[0], (0x0110 << 32) | 0x0010)
        self.assertEqual(beats[17], (0x0311 << 32) | 0x0211)
        self.assertEqual(beats[255], (0x1F1F << 32) | 0x1E1F)
        self.assertEqual(beats[256], (0x11001 << 32) | 0x11000)
        self.assertEqual(beats[256 + 8 * 3 + 5], (0x1130B << 32) | 0x1130A)
        self.assertEqual(beats[383], (0x11F0F << 32) | 0x11F0E)
        self.assertEqual(model.tile_load_beats(a_matrix, b_matrix)[384:], beats)

    def test_drain_beats(self):
        c_matrix = [[(row << 8) | column for column in range(16)] for row in range(32)]
        beats = model.drain_beats(c_matrix)
        self.assertEqual(len(beats), 256)
        self.assertEqual(beats[0], (0x0001 << 32) | 0x0000)
        self.assertEqual(beats[9], (0x0103 << 32) | 0x0102)
        self.assertEqual(beats[255], (0x1F0F << 32) | 0x1F0E)


# -----------------------------------------------------------------------------
# Generated case files
# -----------------------------------------------------------------------------


class CaseFileTest(unittest.TestCase):

    def test_case_files_current(self):
        for name, text in make_cases.case_files().items():
            with open(os.path.join(make_cases.CASES, name)) as case_file:
                self.assertEqual(case_file.read(), text, f"tests/cases/{name} differs from model/make_cases.py")


# -----------------------------------------------------------------------------
# Interrupt output
# -----------------------------------------------------------------------------

DONE = 0x01
TLAST_ERROR = 0x04
DRAIN_STALL = 0x10

IRQ_ENABLE = model.REGISTER_IRQ_ENABLE
EVENTS = model.REGISTER_EVENTS
MASK_ALL = model.MASK_ALL


def pending_event(release):
    """Model with DONE set and enabled and irq already high."""
    interrupt = model.InterruptModel(release)
    interrupt.cycle(write=(IRQ_ENABLE, DONE, 0xF))
    interrupt.cycle(events_set=DONE)
    interrupt.cycle()
    return interrupt


class InterruptTest(unittest.TestCase):

    def test_id_by_release(self):
        expected = {"1.0": 0x4D580102, "1.1": 0x4D580202, "1.2": 0x4D580202, "1.3": 0x4D580202,
                    "1.4": 0x4D580202, "1.4.1": 0x4D580302}
        self.assertEqual(set(expected), set(model.RELEASES))
        for release, value in expected.items():
            self.assertEqual(model.InterruptModel(release).read(model.REGISTER_ID), value, release)

    def test_enable_fields_by_release(self):
        for release, value in (("1.0", 0x0000000F), ("1.1", 0x0000001F), ("1.4.1", 0x8000001F)):
            interrupt = model.InterruptModel(release)
            self.assertEqual(interrupt.read(IRQ_ENABLE), 0, release)
            interrupt.cycle(write=(IRQ_ENABLE, 0xFFFFFFFF, 0xF))
            self.assertEqual(interrupt.read(IRQ_ENABLE), value, release)

    def test_event_reaches_irq_in_second_cycle(self):
        for release in ("1.1", "1.4.1"):
            interrupt = model.InterruptModel(release)
            interrupt.cycle(write=(IRQ_ENABLE, DRAIN_STALL, 0xF))
            trace = [interrupt.cycle(events_set=DRAIN_STALL)]
            self.assertEqual(interrupt.read(EVENTS), DRAIN_STALL)
            trace += [interrupt.cycle() for _ in range(2)]
            self.assertEqual(trace, [0, 1, 1], release)

    def test_release_1_0_has_no_drain_stall(self):
        interrupt = model.InterruptModel("1.0")
        interrupt.cycle(write=(IRQ_ENABLE, 0xFFFFFFFF, 0xF))
        interrupt.cycle(events_set=DRAIN_STALL)
        self.assertEqual(interrupt.read(EVENTS), 0)
        self.assertEqual(interrupt.cycle(), 0)

    def test_set_mask_all_with_event_pending(self):
        interrupt = pending_event("1.4.1")
        trace = [interrupt.irq, interrupt.cycle(write=(IRQ_ENABLE, MASK_ALL | DONE, 0xF))]
        self.assertEqual(interrupt.read(IRQ_ENABLE), MASK_ALL | DONE)
        trace += [interrupt.cycle() for _ in range(3)]
        self.assertEqual(trace, [1, 1, 0, 0, 0])
        self.assertEqual(interrupt.read(EVENTS), DONE)

    def test_clear_mask_all_with_event_pending(self):
        interrupt = pending_event("1.4.1")
        interrupt.cycle(write=(IRQ_ENABLE, MASK_ALL | DONE, 0xF))
        interrupt.cycle()
        trace = [interrupt.irq, interrupt.cycle(write=(IRQ_ENABLE, DONE, 0xF))]
        self.assertEqual(interrupt.read(IRQ_ENABLE), DONE)
        trace += [interrupt.cycle() for _ in range(2)]
        self.assertEqual(trace, [0, 0, 1, 1])

    def test_event_while_masked(self):
        interrupt = model.InterruptModel("1.4.1")
        interrupt.cycle(write=(IRQ_ENABLE, MASK_ALL | TLAST_ERROR, 0xF))
        trace = [interrupt.cycle(events_set=TLAST_ERROR)]
        trace += [interrupt.cycle() for _ in range(3)]
        self.assertEqual(interrupt.read(EVENTS), TLAST_ERROR)
        trace.append(interrupt.cycle(write=(IRQ_ENABLE, TLAST_ERROR, 0xF)))
        trace += [interrupt.cycle() for _ in range(2)]
        self.assertEqual(trace, [0, 0, 0, 0, 0, 1, 1])

    def test_mask_all_takes_strobe_3_only(self):
        interrupt = model.InterruptModel("1.4.1")
        interrupt.cycle(write=(IRQ_ENABLE, 0xFFFFFFFF, 0x7))
        self.assertEqual(interrupt.read(IRQ_ENABLE), 0x0000001F)
        interrupt.cycle(write=(IRQ_ENABLE, 0x80000000, 0x8))
        self.assertEqual(interrupt.read(IRQ_ENABLE), 0x8000001F)
        interrupt.cycle(write=(IRQ_ENABLE, 0x00000003, 0x1))
        self.assertEqual(interrupt.read(IRQ_ENABLE), 0x80000003)
        interrupt.cycle(write=(IRQ_ENABLE, 0x00000000, 0x8))
        self.assertEqual(interrupt.read(IRQ_ENABLE), 0x00000003)
        interrupt.cycle(write=(IRQ_ENABLE + 1, 0xFFFFFFFF, 0xF))
        self.assertEqual(interrupt.read(IRQ_ENABLE), 0x00000003)

    def test_release_1_1_ignores_bit_31(self):
        interrupt = pending_event("1.1")
        trace = [interrupt.cycle(write=(IRQ_ENABLE, MASK_ALL | DONE, 0xF))]
        trace += [interrupt.cycle() for _ in range(2)]
        self.assertEqual(interrupt.read(IRQ_ENABLE), DONE)
        self.assertEqual(trace, [1, 1, 1])

    def test_ctrl_reset_clears_mask_all(self):
        interrupt = pending_event("1.4.1")
        interrupt.cycle(write=(IRQ_ENABLE, MASK_ALL | DONE, 0xF))
        interrupt.reset()
        self.assertEqual((interrupt.read(IRQ_ENABLE), interrupt.read(EVENTS), interrupt.irq), (0, 0, 0))

    def test_event_wins_over_clear(self):
        interrupt = pending_event("1.4.1")
        interrupt.cycle(events_set=DONE, write=(EVENTS, DONE, 0x1))
        self.assertEqual(interrupt.read(EVENTS), DONE)
        interrupt.cycle(write=(EVENTS, DONE, 0xE))
        self.assertEqual(interrupt.read(EVENTS), DONE)
        trace = [interrupt.cycle(write=(EVENTS, DONE, 0x1)), interrupt.cycle()]
        self.assertEqual(trace, [1, 0])

    def test_random_against_release_1_1(self):
        # With the same inputs, 1.4.1 gives the irq of 1.1 held low by the
        # MASK_ALL of the cycle before.
        generator = random.Random(6)
        addresses = (model.REGISTER_ID, EVENTS, IRQ_ENABLE, IRQ_ENABLE + 2)
        for _ in range(20):
            old, new = model.InterruptModel("1.1"), model.InterruptModel("1.4.1")
            for _ in range(500):
                write = None
                if generator.random() < 0.4:
                    write = (generator.choice(addresses), generator.getrandbits(32), generator.getrandbits(4))
                events_set = generator.getrandbits(5) if generator.random() < 0.2 else 0
                mask_all = new.mask_all
                self.assertEqual(new.cycle(events_set, write), old.cycle(events_set, write) & (1 - mask_all))
                self.assertEqual(new.read(IRQ_ENABLE) & 0x7FFFFFFF, old.read(IRQ_ENABLE))
                self.assertEqual(new.read(EVENTS), old.read(EVENTS))
                if generator.random() < 0.01:
                    old.reset()
                    new.reset()


if __name__ == "__main__":
    unittest.main()
