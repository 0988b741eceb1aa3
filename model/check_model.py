#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import subprocess
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vfma_model as model

RNE, RTZ, RDN, RUP, RMM = range(5)
INVALID, OVERFLOW, UNDERFLOW, INEXACT = 8, 4, 2, 1
MODES = (RNE, RTZ, RDN, RUP, RMM)


class Target:
    def __init__(self, precision, emin, emax, width):
        self.precision = precision
        self.emin = emin
        self.emax = emax
        self.width = width


DOUBLE = Target(53, -1022, 1023, 64)
SINGLE = Target(24, -126, 127, 32)


def pow2(exponent):
    return Fraction(2) ** exponent


def floor_log2(magnitude):
    guess = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while pow2(guess) > magnitude:
        guess -= 1
    while pow2(guess + 1) <= magnitude:
        guess += 1
    return guess


def largest(target):
    return (2 - pow2(1 - target.precision)) * pow2(target.emax)


def encode(negative, magnitude, target):
    if magnitude is None:
        body = (0x7FF << 52) if target is DOUBLE else (0xFF << 23)
    elif target is DOUBLE:
        body = struct.unpack("<Q", struct.pack("<d", float(magnitude)))[0]
    else:
        body = struct.unpack("<I", struct.pack("<f", float(magnitude)))[0]
    return (int(negative) << (target.width - 1)) | body


def round_value(value, rm, target):
    negative = value < 0
    magnitude = abs(value)

    def to_grid(quantum_exponent):
        quantum = pow2(quantum_exponent)
        low = math.floor(magnitude / quantum) * quantum
        high = low + quantum
        if low == magnitude:
            return low
        if rm == RTZ:
            return low
        if rm == RDN:
            return high if negative else low
        if rm == RUP:
            return low if negative else high
        below = magnitude - low
        above = high - magnitude
        if below < above:
            return low
        if above < below:
            return high
        if rm == RMM:
            return high
        return low if (low / quantum) % 2 == 0 else high

    exponent = floor_log2(magnitude)
    unbounded = to_grid(exponent - (target.precision - 1))
    if unbounded >= pow2(target.emax + 1):
        to_infinity = rm in (RNE, RMM) or (rm == RDN and negative) or (rm == RUP and not negative)
        limit = None if to_infinity else largest(target)
        return encode(negative, limit, target), OVERFLOW | INEXACT

    delivered = to_grid(max(exponent, target.emin) - (target.precision - 1))
    flags = 0
    if delivered != magnitude:
        flags |= INEXACT
        if unbounded < pow2(target.emin):
            flags |= UNDERFLOW
    return encode(negative, delivered, target), flags


def negative_sign(number):
    return math.copysign(1.0, number) < 0


def load_double(bits):
    number = struct.unpack("<d", bits.to_bytes(8, "little"))[0]
    signaling = math.isnan(number) and not (bits >> 51) & 1
    return number, signaling


def reference_fma64(a, b, c, rm, neg_prod, neg_add):
    if rm > RMM:
        rm = RNE
    x, signaling_x = load_double(a)
    y, signaling_y = load_double(b)
    z, signaling_z = load_double(c)
    product_negative = negative_sign(x) != negative_sign(y)
    if neg_prod:
        product_negative = not product_negative
    addend_negative = negative_sign(z) != bool(neg_add)

    any_nan = math.isnan(x) or math.isnan(y) or math.isnan(z)
    zero_times_infinity = (math.isinf(x) and y == 0) or (x == 0 and math.isinf(y))
    product_infinite = (math.isinf(x) or math.isinf(y)) and not any_nan and not zero_times_infinity
    cancelling = product_infinite and math.isinf(z) and product_negative != addend_negative
    if any_nan or zero_times_infinity or cancelling:
        raised = signaling_x or signaling_y or signaling_z or zero_times_infinity or cancelling
        return 0x7FF8000000000000, INVALID if raised else 0
    if product_infinite:
        return encode(product_negative, None, DOUBLE), 0
    if math.isinf(z):
        return encode(addend_negative, None, DOUBLE), 0

    product = abs(Fraction(x) * Fraction(y))
    if product_negative:
        product = -product
    addend = -abs(Fraction(z)) if addend_negative else abs(Fraction(z))
    if product == 0 and addend == 0:
        negative = (product_negative and addend_negative) or (
            rm == RDN and (product_negative or addend_negative))
        return encode(negative, Fraction(0), DOUBLE), 0

    total = product + addend
    if total == 0:
        return encode(rm == RDN, Fraction(0), DOUBLE), 0
    return round_value(total, rm, DOUBLE)


def e4m3_table():
    table = []
    for code in range(256):
        negative = code >> 7
        field = (code >> 3) & 15
        mantissa = code & 7
        if field == 15 and mantissa == 7:
            table.append(("nan", None, negative, False))
            continue
        if field == 0:
            magnitude = Fraction(mantissa, 8) * pow2(-6)
        else:
            magnitude = (1 + Fraction(mantissa, 8)) * pow2(field - 7)
        table.append(("number", -magnitude if negative else magnitude, negative, False))
    return table


E4M3_TABLE = e4m3_table()


def load_half(bits):
    number = struct.unpack("<e", bits.to_bytes(2, "little"))[0]
    negative = bits >> 15
    if math.isnan(number):
        return ("nan", None, negative, not (bits >> 9) & 1)
    if math.isinf(number):
        return ("infinity", None, negative, False)
    return ("number", Fraction(number), negative, False)


def load_element(bits, kind):
    if kind == "fp16":
        return load_half(bits)
    if kind == "e5m2":
        return load_half(bits << 8)
    return E4M3_TABLE[bits]


def nominal_exponent(value, least):
    return max(floor_log2(abs(value)), least)


def reference_dot(a, b, c, fp8, fmt_a, fmt_b, neg_prod, neg_add):
    if fp8:
        kinds = ("e5m2" if fmt_a else "e4m3", "e5m2" if fmt_b else "e4m3")
        width = 8
    else:
        kinds = ("fp16", "fp16")
        width = 16
    least = {"fp16": -14, "e5m2": -14, "e4m3": -6}

    addend_number = struct.unpack("<f", (c & 0xFFFFFFFF).to_bytes(4, "little"))[0]
    addend_negative = bool(c >> 31 & 1) != bool(neg_add)
    addend_signaling = math.isnan(addend_number) and not (c >> 22) & 1

    products = []
    saw_nan = math.isnan(addend_number)
    raised = addend_signaling
    for k in range(64 // width):
        mask = (1 << width) - 1
        x = load_element((a >> (width * k)) & mask, kinds[0])
        y = load_element((b >> (width * k)) & mask, kinds[1])
        negative = bool(x[2] ^ y[2] ^ neg_prod)
        if x[3] or y[3]:
            raised = True
        if x[0] == "nan" or y[0] == "nan":
            saw_nan = True
            continue
        x_zero = x[0] == "number" and x[1] == 0
        y_zero = y[0] == "number" and y[1] == 0
        if (x[0] == "infinity" and y_zero) or (y[0] == "infinity" and x_zero):
            saw_nan = True
            raised = True
            continue
        if x[0] == "infinity" or y[0] == "infinity":
            products.append(("infinity", negative, None, None))
            continue
        if x_zero or y_zero:
            products.append(("zero", negative, None, None))
            continue
        exponent = nominal_exponent(x[1], least[kinds[0]]) + nominal_exponent(y[1], least[kinds[1]])
        magnitude = abs(x[1] * y[1])
        products.append(("number", negative, -magnitude if negative else magnitude, exponent))

    infinite_signs = {p[1] for p in products if p[0] == "infinity"}
    if len(infinite_signs) == 2:
        saw_nan = True
        raised = True
    if infinite_signs and math.isinf(addend_number) and addend_negative not in infinite_signs:
        saw_nan = True
        raised = True
    if saw_nan:
        return 0x7FC00000, INVALID if raised else 0
    if infinite_signs:
        return encode(infinite_signs.pop(), None, SINGLE), 0
    if math.isinf(addend_number):
        return encode(addend_negative, None, SINGLE), 0

    numbers = [p for p in products if p[0] == "number"]
    if not numbers and addend_number == 0:
        negative = addend_negative and all(p[1] for p in products)
        return encode(negative, Fraction(0), SINGLE), 0

    # every term truncated against the largest exponent
    addend = abs(Fraction(addend_number))
    if addend_negative:
        addend = -addend
    candidates = [p[3] for p in numbers]
    if addend != 0:
        candidates.append(nominal_exponent(addend, -126))
    unit = pow2(max(candidates) - 27)
    terms = [p[2] for p in numbers] + [addend]
    total = sum(math.trunc(term / unit) * unit for term in terms)
    if total == 0:
        return 0, 0
    return round_value(total, RNE, SINGLE)


def double_bits(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def compose(negative, biased, fraction, target):
    fraction_bits = target.precision - 1
    return (negative << (target.width - 1)) | (biased << fraction_bits) | fraction


def random_double(rng, exponent=None, fraction=None, negative=None):
    if negative is None:
        negative = rng.getrandbits(1)
    if fraction is None:
        fraction = rng.getrandbits(52)
    if exponent is None:
        biased = rng.randrange(1, 2047)
    else:
        biased = exponent + 1023
    if biased <= 0:
        return (negative << 63) | ((fraction | 1 << 52) >> (1 - biased))
    return (negative << 63) | (min(biased, 2046) << 52) | fraction


def short_fraction(rng, bits):
    return rng.getrandbits(bits) << (52 - bits)


DOUBLE_SPECIALS = [
    0, 1 << 63, 1, (1 << 63) | 1, 0x000FFFFFFFFFFFFF, 0x0010000000000000,
    0x8010000000000000, 0x3FF0000000000000, 0xBFF0000000000000, 0x7FEFFFFFFFFFFFFF,
    0xFFEFFFFFFFFFFFFF, 0x7FF0000000000000, 0xFFF0000000000000, 0x7FF8000000000000,
    0xFFF8000000000123, 0x7FF0000000000001, 0xFFF4000000000000, 0x3FF8000000000000,
    0x0008000000000000, 0x4340000000000001, 0x3CA0000000000000, 0x1FF0000000000000,
    0x5FE0000000000000,
]


def directed_fma(rng):
    cases = []
    for a in DOUBLE_SPECIALS:
        for b in DOUBLE_SPECIALS:
            for c in DOUBLE_SPECIALS:
                cases.append((a, b, c, rng.randrange(8), rng.getrandbits(1), rng.getrandbits(1)))

    # overflow and underflow boundaries in every mode
    for target in (1023, 1024, 1022, -1021, -1022, -1023, -1074, -1075, -1076):
        for _ in range(60):
            a = random_double(rng, rng.randint(-400, 400))
            ea = ((a >> 52) & 0x7FF) - 1023
            near_one = rng.choice([0, 1, (1 << 52) - 1, (1 << 52) - 2, rng.getrandbits(52)])
            split = target - ea - rng.randint(0, 1)
            b = random_double(rng, split, near_one)
            c = rng.choice([0, 1 << 63, 1, (1 << 63) | 1, 0x0010000000000000,
                            0x7FEFFFFFFFFFFFFF, random_double(rng, target - 60)])
            for rm in MODES:
                cases.append((a, b, c, rm, rng.getrandbits(1), rng.getrandbits(1)))

    # largest finite results and exact halfway points
    for rm in MODES:
        for negative in (0, 1):
            cases.append((0x7FEFFFFFFFFFFFFF, 0x3FF0000000000000, (negative << 63) | 0x7C9FFFFFFFFFFFFF,
                          rm, 0, 0))
            cases.append((0x7FEFFFFFFFFFFFFF, 0x3FF0000000000000, (negative << 63) | 0x7CA0000000000000,
                          rm, 0, 0))
            cases.append((0x0010000000000000, 0x3FE0000000000000, (negative << 63) | 1, rm, 0, 0))
            cases.append((1, 0x3FE0000000000000, negative << 63, rm, 0, 0))
            cases.append((3, 0x3FE0000000000000, negative << 63, rm, 0, 0))
            cases.append((0x3FF0000000000001, 0x3FF0000000000001, negative << 63, rm, 0, 0))
            cases.append((0x3FF0000000000000, 0x3FF0000000000000, (negative << 63) | 0x3CA0000000000000,
                          rm, 0, 0))
            cases.append((0x3FF0000000000000, 0x3FF0000000000000, (negative << 63) | 0x3CB8000000000000,
                          rm, 0, 0))
    return cases


def random_fma(rng):
    shape = rng.randrange(6)
    rm = rng.randrange(8)
    neg_prod = rng.getrandbits(1)
    neg_add = rng.getrandbits(1)
    if shape == 0:
        return rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(64), rm, neg_prod, neg_add

    if shape == 1:
        a = random_double(rng, rng.randint(-60, 60))
        b = random_double(rng, rng.randint(-60, 60))
        product = struct.unpack("<d", struct.pack("<Q", a))[0] * struct.unpack("<d", struct.pack("<Q", b))[0]
        c = double_bits(-product if not (neg_prod ^ neg_add) else product)
        c ^= rng.choice([0, 1, 2, 3, 1 << rng.randrange(10)])
        return a, b, c, rm, neg_prod, neg_add

    if shape == 2:
        width = rng.randint(1, 26)
        a = random_double(rng, rng.randint(-40, 40), short_fraction(rng, width))
        b = random_double(rng, rng.randint(-40, 40), short_fraction(rng, width))
        ea = ((a >> 52) & 0x7FF) - 1023
        eb = ((b >> 52) & 0x7FF) - 1023
        c = random_double(rng, ea + eb + rng.randint(-110, 60), short_fraction(rng, rng.randint(1, 52)))
        return a, b, c, rm, neg_prod, neg_add

    if shape == 3:
        a = random_double(rng, rng.randint(-1100, -400))
        b = random_double(rng, rng.randint(-700, 0))
        c = random_double(rng, rng.randint(-1100, -1000))
        return a, b, c, rm, neg_prod, neg_add

    if shape == 4:
        a = random_double(rng, rng.randint(400, 1023))
        b = random_double(rng, rng.randint(-10, 700))
        c = random_double(rng, rng.randint(900, 1023))
        return a, b, c, rm, neg_prod, neg_add

    a = random_double(rng)
    b = random_double(rng, rng.randint(-1100, 1023) - (((a >> 52) & 0x7FF) - 1023) // 2)
    c = rng.choice([random_double(rng), rng.choice(DOUBLE_SPECIALS)])
    return a, b, c, rm, neg_prod, neg_add


FORMATS = {
    "fp16": (5, 10, 15),
    "e5m2": (5, 2, 15),
    "e4m3": (4, 3, 7),
}


def element_bits(rng, kind, exponent=None, negative=None):
    exponent_bits, fraction_bits, bias = FORMATS[kind]
    if negative is None:
        negative = rng.getrandbits(1)
    fraction = rng.getrandbits(fraction_bits)
    top = (1 << exponent_bits) - 1 if kind != "e4m3" else (1 << exponent_bits)
    if exponent is None:
        biased = rng.randrange(0, top)
    else:
        biased = max(0, min(exponent + bias, top - 1))
    if kind == "e4m3" and biased == 15 and fraction == 7:
        fraction = 6
    return (negative << (exponent_bits + fraction_bits)) | (biased << fraction_bits) | fraction


def pack_elements(values, width):
    word = 0
    for k, value in enumerate(values):
        word |= value << (width * k)
    return word


def single_bits(rng, exponent, negative=None):
    if negative is None:
        negative = rng.getrandbits(1)
    biased = exponent + 127
    fraction = rng.getrandbits(23)
    if biased <= 0:
        return (negative << 31) | ((fraction | 1 << 23) >> (1 - biased))
    return (negative << 31) | (min(biased, 254) << 23) | fraction


def worked_cases():
    # the specification's worked case, and products that a larger addend drops one by one
    worked = pack_elements([0x0E] * 8, 8)
    return [
        (worked, worked, 0x47800000, 1, 0, 0, 0, 0),
        (worked, worked, 0x47800000, 1, 0, 0, 1, 1),
        (pack_elements([0x01, 0x02, 0x60, 0x60], 8), pack_elements([0x02, 0x01, 0x60, 0x60], 8),
         0xC5000000, 1, 0, 0, 0, 0),
    ]


def dot16_window_cases():
    # a sum with many leading zeros, and an addend rounded up to a power of two
    one = 0x3C00
    return [
        (pack_elements([one, one, 0x1400, 0], 16), pack_elements([one, 0xBC00, 0x1400, 0], 16),
         0x34800000, 0, 0, 0, 0, 0),
        (pack_elements([0x3E00, 0x0800, 0, 0], 16), pack_elements([0x3D40, 0x0400, 0, 0], 16),
         0x40000000, 0, 0, 0, 1, 0),
        (pack_elements([0x3E00, 0x0800, 0, 0], 16), pack_elements([0x3D40, 0x0400, 0, 0], 16),
         0x3FFFFFFF, 0, 0, 0, 1, 0),
    ]


FP32_SPECIALS = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7FA00000, 0xFF800001,
                 0x00000001, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000]


def directed_dot(rng, fp8):
    cases = []
    width = 8 if fp8 else 16
    count = 64 // width
    if fp8:
        element_specials = [0x00, 0x80, 0x01, 0x81, 0x7F, 0xFF, 0x7E, 0x7C, 0xFC, 0x7D, 0x7B,
                            0x78, 0x04, 0x38, 0x3C]
    else:
        element_specials = [0x0000, 0x8000, 0x0001, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0x7BFF,
                            0xFBFF, 0x0400, 0x3C00, 0xBC00, 0x03FF]
    for x in element_specials:
        for y in element_specials:
            for c in FP32_SPECIALS:
                fmt_a, fmt_b = rng.getrandbits(1), rng.getrandbits(1)
                slot = rng.randrange(count)
                zeros = [0, 1 << (width - 1)]
                filler_a = [rng.choice(zeros) for _ in range(count)]
                filler_b = [rng.choice(zeros) for _ in range(count)]
                filler_a[slot] = x
                filler_b[slot] = y
                cases.append((pack_elements(filler_a, width), pack_elements(filler_b, width), c,
                              fp8, fmt_a, fmt_b, rng.getrandbits(1), rng.getrandbits(1)))

    # addend exponent above, equal to and below ep
    kind = "e4m3" if fp8 else "fp16"
    for offset in range(-40, 41):
        for _ in range(12):
            exponents = [rng.randint(-3, 3) for _ in range(count)]
            a = pack_elements([element_bits(rng, kind, e) for e in exponents], width)
            b = pack_elements([element_bits(rng, kind, 0) for _ in range(count)], width)
            ep = max(model.product_terms(a, b, fp8)[0] or 0, -126)
            c = single_bits(rng, max(-126, min(127, ep + offset)))
            cases.append((a, b, c, fp8, 0, 0, rng.getrandbits(1), rng.getrandbits(1)))
    # addend above ep, products of both signs
    for offset in (1, 2, 27, 28, 29, 30, 31, 40):
        for _ in range(40):
            exponents = [rng.randint(-6, 0) for _ in range(count)]
            a = pack_elements([element_bits(rng, kind, e) for e in exponents], width)
            b = pack_elements([element_bits(rng, kind, 0) for _ in range(count)], width)
            ep = model.product_terms(a, b, fp8)[0]
            if ep is None:
                continue
            c = single_bits(rng, max(-126, min(127, ep + offset)))
            cases.append((a, b, c, fp8, 0, 0, rng.getrandbits(1), rng.getrandbits(1)))
    cases.extend(worked_cases() if fp8 else dot16_window_cases())
    return cases


def random_dot(rng, fp8):
    width = 8 if fp8 else 16
    count = 64 // width
    fmt_a = rng.getrandbits(1) if fp8 else 0
    fmt_b = rng.getrandbits(1) if fp8 else 0
    neg_prod = rng.getrandbits(1)
    neg_add = rng.getrandbits(1)
    kinds = [("e5m2" if fmt else "e4m3") if fp8 else "fp16" for fmt in (fmt_a, fmt_b)]
    shape = rng.randrange(5)

    if shape == 0:
        return (rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(32),
                fp8, fmt_a, fmt_b, neg_prod, neg_add)

    # products spread around the window edges
    spread = rng.choice([0, 4, 26, 27, 28, 29, 30, 31, 32, 33, 40])
    base = rng.randint(-12, 12)
    exponents_a = []
    exponents_b = []
    for _ in range(count):
        drop = rng.choice([0, spread, spread - 1, spread + 1, rng.randint(0, spread + 1)])
        high = base - drop
        share = rng.randint(-8, 8)
        exponents_a.append(high // 2 + share)
        exponents_b.append(high - high // 2 - share)
    a = pack_elements([element_bits(rng, kinds[0], e) for e in exponents_a], width)
    b = pack_elements([element_bits(rng, kinds[1], e) for e in exponents_b], width)
    ep, total, _ = model.product_terms(a, b, fp8, fmt_a, fmt_b, neg_prod)
    if ep is None:
        ep = 0

    if shape == 1:
        c = single_bits(rng, max(-126, min(127, ep + rng.randint(-40, 40))))
    elif shape == 2:
        c = single_bits(rng, max(-126, min(127, ep + rng.choice([-32, -31, -28, -27, -4, -1, 0, 1, 4,
                                                                  27, 28, 31, 32]))))
    elif shape == 3:
        value = -Fraction(total) * pow2(ep - 27)
        if neg_add:
            value = -value
        number = float(value)
        c = struct.unpack("<I", struct.pack("<f", number))[0] if abs(number) < 3e38 else 0
        c ^= rng.choice([0, 1, 2, 1 << rng.randrange(23)])
    else:
        c = rng.choice(FP32_SPECIALS + [single_bits(rng, rng.randint(-126, 127)),
                                        single_bits(rng, rng.randint(100, 127))])
    return a, b, c, fp8, fmt_a, fmt_b, neg_prod, neg_add


FMA_SERVER = """
import math, struct, sys
for line in sys.stdin:
    a, b, c = (struct.unpack('<d', struct.pack('<Q', int(v, 16)))[0] for v in line.split())
    try:
        print(struct.unpack('<Q', struct.pack('<d', math.fma(a, b, c)))[0])
    except ValueError:
        print('invalid')
    except OverflowError:
        print('overflow')
"""


def compare_with_math_fma(cases, python):
    lines = []
    for a, b, c, _, neg_prod, neg_add in cases:
        lines.append(f"{a ^ (neg_prod << 63):x} {b:x} {c ^ (neg_add << 63):x}\n")
    run = subprocess.run([python, "-c", FMA_SERVER], input="".join(lines),
                         capture_output=True, text=True, check=True)
    failures = 0
    for case, answer in zip(cases, run.stdout.split()):
        a, b, c, _, neg_prod, neg_add = case
        result, flags = model.fma64(a, b, c, RNE, neg_prod, neg_add)
        result_is_nan = (result >> 52) & 0x7FF == 0x7FF and result & ((1 << 52) - 1)
        if answer == "invalid":
            good = result == 0x7FF8000000000000 and flags & INVALID
        elif answer == "overflow":
            good = result & ~(1 << 63) == 0x7FF0000000000000 and flags & OVERFLOW
        else:
            expected = int(answer)
            expected_is_nan = (expected >> 52) & 0x7FF == 0x7FF and expected & ((1 << 52) - 1)
            good = result == expected or (result_is_nan and expected_is_nan)
        if not good:
            failures += 1
            if failures <= 10:
                print(f"math.fma mismatch: a={a:016x} b={b:016x} c={c:016x} np={neg_prod} "
                      f"na={neg_add} model={result:016x}/{flags:x} math.fma={answer}")
    return len(cases) - failures, failures


def fma_available(python):
    if not os.path.exists(python):
        return False
    probe = subprocess.run([python, "-c", "import math; math.fma"], capture_output=True)
    return probe.returncode == 0


def describe(kind, case, got, expected):
    fields = " ".join(f"{value:x}" for value in case)
    return (f"{kind} mismatch: case ({fields}) model={got[0]:x}/{got[1]:x} "
            f"reference={expected[0]:x}/{expected[1]:x}")


def plant_sum_first():
    # the products' sum truncated as one term, as the two-step rule did
    product_list = model.product_list

    def summed_first(*args, **kwargs):
        ep, terms, classes = product_list(*args, **kwargs)
        return ep, [sum(terms)] if terms else [], classes
    model.product_list = summed_first


def plant_tie():
    # ties of round-to-nearest-even go away from zero
    shift_round = model.shift_round

    def tie_away(value, shift, negative, rm):
        return shift_round(value, shift, negative, model.RMM if rm == model.RNE else rm)
    model.shift_round = tie_away


FAULTS = {"sum-first": plant_sum_first, "tie": plant_tie}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000,
                        help="random cases per operation kind")
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--python", default="/usr/bin/python3",
                        help="interpreter with math.fma for the FMA64 RNE comparison")
    parser.add_argument("--skip-math-fma", action="store_true")
    parser.add_argument("--plant", choices=sorted(FAULTS),
                        help="plant this fault in the model and pass only if the check reports it")
    args = parser.parse_args()
    if args.plant:
        FAULTS[args.plant]()
        print(f"model with the planted fault {args.plant}")

    rng = random.Random(args.seed)
    passed = 0
    failed = 0
    mismatches = 0
    fma_cases = []

    kinds = [
        ("FMA64", directed_fma(rng), lambda: random_fma(rng), model.fma64, reference_fma64),
        ("DOT16", directed_dot(rng, 0), lambda: random_dot(rng, 0), model.dot, reference_dot),
        ("DOT8", directed_dot(rng, 1), lambda: random_dot(rng, 1), model.dot, reference_dot),
    ]
    for name, directed, generate, under_test, reference in kinds:
        kind_failed = 0
        cases = directed + [generate() for _ in range(args.count)]
        for case in cases:
            got = under_test(*case)
            expected = reference(*case)
            if got == expected:
                passed += 1
                continue
            failed += 1
            kind_failed += 1
            if kind_failed <= 10:
                print(describe(name, case, got, expected))
        if name == "FMA64":
            fma_cases = cases
        print(f"{name}: {len(directed)} directed and {args.count} random cases, {kind_failed} failed")
        mismatches += kind_failed

    if args.skip_math_fma:
        print("FMA64 against math.fma: skipped on request")
    elif not fma_available(args.python):
        print(f"FMA64 against math.fma: {args.python} has no math.fma")
        failed += 1
    else:
        fma_passed, fma_failed = compare_with_math_fma(fma_cases, args.python)
        print(f"FMA64 RNE against math.fma: {fma_passed + fma_failed} cases, {fma_failed} failed")
        passed += fma_passed
        failed += fma_failed
        mismatches += fma_failed

    print(f"{passed} passed, {failed} failed")
    if args.plant:
        print(f"planted fault {args.plant}: " + (f"caught by {mismatches} cases" if mismatches else "not caught"))
        return 0 if mismatches else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
