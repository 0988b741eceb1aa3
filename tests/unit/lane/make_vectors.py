#!/usr/bin/env python3
"""Write stimulus and expected results for the lane testbench."""

import argparse
import math
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import vfma_model as model  # noqa: E402

MASK64 = (1 << 64) - 1

# slot kinds in the stimulus file
SLOT = 0
RESET = 1


def fp64(value):
    return struct.unpack(">Q", struct.pack(">d", value))[0]


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def fp16(value):
    return struct.unpack(">H", struct.pack(">e", value))[0]


def random_double(rng, low=-60, high=60):
    """A finite FP64 word, mostly normal, with an exponent in [low, high]."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 63
    if pick < 0.06:
        return sign | rng.getrandbits(52)
    if pick < 0.08:
        return sign
    biased = max(1, min(2046, 1023 + rng.randint(low, high)))
    return sign | (biased << 52) | rng.getrandbits(52)


def special_double(rng):
    sign = rng.getrandbits(1) << 63
    return rng.choice([
        sign,
        sign | 0x7FF0000000000000,
        0x7FF8000000000000 | rng.getrandbits(51),
        0x7FF0000000000001 | rng.getrandbits(50),
        sign | 0x7FEFFFFFFFFFFFFF,
        sign | 0x0010000000000000,
        sign | 0x000FFFFFFFFFFFFF,
        sign | 0x0000000000000001,
        sign | rng.getrandbits(52),
        sign | (rng.choice([1, 2, 2045, 2046]) << 52) | rng.getrandbits(52),
    ])


def random_element(rng, width, special_rate):
    """An FP16 or FP8 code with a bias toward ordinary values."""
    if rng.random() < special_rate:
        return rng.getrandbits(width)
    if width == 16:
        return (rng.getrandbits(1) << 15) | (rng.randint(8, 22) << 10) | rng.getrandbits(10)
    return (rng.getrandbits(1) << 7) | rng.randint(0x10, 0x6F)


def random_dot_operand(rng, fp8, special_rate):
    width = 8 if fp8 else 16
    word = 0
    for k in range(64 // width):
        word |= random_element(rng, width, special_rate) << (width * k)
    return word


class Lane:
    """The lane's stream of issue slots, with the addend selects that the spine would compute."""

    def __init__(self):
        self.slots = []
        self.expected = []
        self.history = []

    def idle(self, count=1):
        for _ in range(count):
            self.slots.append((SLOT, 0, 0, 0, 0, 0, 0, 0))

    def reset(self, drain=True):
        """A reset slot, after the lane has drained or in mid-traffic, where the bench drops
        the results of the operations still in flight."""
        if drain:
            self.idle(8)
        self.slots.append((RESET, 0, 0, 0, 0, 0, 0, 0))
        self.history = []

    def newest(self, since):
        """Result of the newest operation at this distance or more, or None."""
        now = len(self.slots)
        for slot, _, word in reversed(self.history):
            if now - slot >= since:
                return word
        return None

    def previous(self, shape):
        """Selects and word of the previous result, by the distance rule."""
        now = len(self.slots)
        for slot, other, word in reversed(self.history):
            distance = now - slot
            if distance <= 2 and other != shape:
                continue
            if distance == 1:
                return 1, 0, 0, word
            if distance == 2:
                return 2, 0, 0, word
            if distance == 3:
                return 0, 2, 2, word
            return 0, 3, 3, word
        return 0, 3, 3, 0

    def half_source(self, select, c, acc):
        if select == 0:
            return c
        if select == 1:
            return acc
        if select == 2:
            return self.newest(3)
        return self.newest(4) or 0

    def op(self, a, b, c, dot=0, fp8=0, fmt_a=0, fmt_b=0, rm=0, neg_prod=0, neg_add=0, half=0,
           src=0, acc=0, sel_lo=None, sel_hi=None):
        shape = ("dot", half) if dot else ("fma",)
        loop_sel = 0
        if src == 2:
            loop_sel, sel_lo, sel_hi, addend = self.previous(shape)
        else:
            if sel_lo is None:
                sel_lo = 1 if src == 1 else 0
            if sel_hi is None:
                sel_hi = 1 if src == 1 else 0
            low = self.half_source(sel_lo, c, acc)
            high = self.half_source(sel_hi, c, acc)
            addend = (high & (MASK64 ^ 0xFFFFFFFF)) | (low & 0xFFFFFFFF)
        code = model.Opcode(dot=dot, fp8=fp8, fmt_a=fmt_a, fmt_b=fmt_b, rm=rm,
                            neg_prod=neg_prod, neg_add=neg_add, half=half)
        result, flags = model.lane_op(code, a, b, addend)
        control = ((dot << 9) | (fp8 << 8) | (fmt_a << 7) | (fmt_b << 6) | ((rm & 7) << 3)
                   | (neg_prod << 2) | (neg_add << 1) | half)
        selects = (loop_sel << 4) | (sel_lo << 2) | sel_hi
        self.history.append((len(self.slots), shape, result))
        self.slots.append((SLOT, 1, control, selects, a, b, c, acc))
        self.expected.append((result, flags, len(self.slots) - 1))
        return result

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "lane.stim.hex", "w") as stim:
            for kind, valid, control, selects, a, b, c, acc in self.slots:
                stim.write(f"{kind:x} {valid:x} {control:03x} {selects:02x} "
                           f"{a:016x} {b:016x} {c:016x} {acc:016x}\n")
        with open(folder / "lane.expect.hex", "w") as expect:
            for result, flags, slot in self.expected:
                expect.write(f"{result:016x} {flags:x} {slot:x}\n")


def singles(lane, rng, count):
    """Independent operations from operand C and from the accumulator word."""
    for _ in range(count):
        rm = rng.randrange(8)
        neg_prod = rng.getrandbits(1)
        neg_add = rng.getrandbits(1)
        kind = rng.random()
        if kind < 0.45:
            a = random_double(rng)
            b = random_double(rng)
            if rng.random() < 0.5:
                product = model.fma64(a, b, 0, rm, neg_prod)[0]
                c = (product ^ (1 << 63)) + rng.randint(-3, 3) & MASK64
            else:
                c = random_double(rng, -130, 130)
            lane.op(a, b, c, rm=rm, neg_prod=neg_prod, neg_add=neg_add)
        elif kind < 0.6:
            a = special_double(rng) if rng.random() < 0.5 else random_double(rng, -1074, 1023)
            b = special_double(rng) if rng.random() < 0.5 else random_double(rng, -1074, 1023)
            c = special_double(rng) if rng.random() < 0.5 else random_double(rng, -1074, 1023)
            lane.op(a, b, c, rm=rm, neg_prod=neg_prod, neg_add=neg_add)
        elif kind < 0.7:
            # near the ends of the exponent range
            edge = rng.choice([-1022, -1000, 1000, 1023])
            a = random_double(rng, edge // 2 - 30, edge // 2 + 30)
            b = random_double(rng, edge // 2 - 30, edge // 2 + 30)
            c = random_double(rng, edge - 60, min(1023, edge + 5))
            lane.op(a, b, c, rm=rm, neg_prod=neg_prod, neg_add=neg_add)
        else:
            fp8 = rng.getrandbits(1)
            half = rng.getrandbits(1)
            special_rate = 0.05 if rng.random() < 0.8 else 0.5
            a = random_dot_operand(rng, fp8, special_rate)
            b = random_dot_operand(rng, fp8, special_rate)
            fmt_a = rng.getrandbits(1) if fp8 else 0
            fmt_b = rng.getrandbits(1) if fp8 else 0
            ep, total, _ = model.product_terms(a, b, fp8, fmt_a, fmt_b, neg_prod)
            if ep is not None and rng.random() < 0.5:
                addend = fp32(-total * 2.0 ** (ep - 27) * (1 + rng.uniform(-1e-6, 1e-6)))
            else:
                addend = fp32(rng.uniform(-1, 1) * 2.0 ** rng.randint(-40, 40))
            if rng.random() < 0.05:
                addend = rng.getrandbits(32)
            c = rng.getrandbits(64) & ~(0xFFFFFFFF << (32 * half)) | addend << (32 * half)
            src = 1 if rng.random() < 0.3 else 0
            acc = c if src else rng.getrandbits(64)
            lane.op(a, b, c, dot=1, fp8=fp8, fmt_a=fmt_a, fmt_b=fmt_b, rm=rm,
                    neg_prod=neg_prod, neg_add=neg_add, half=half, src=src, acc=acc)
        if rng.random() < 0.1:
            lane.idle(rng.randint(1, 3))


def worked_case(lane):
    """Products that cancel against an addend above them, where truncating their sum first left a
    nonzero result."""
    a = 0x60 << 24 | 0x60 << 16 | 0x02 << 8 | 0x01
    b = 0x60 << 24 | 0x60 << 16 | 0x01 << 8 | 0x02
    lane.op(a, b, 0xC5000000, dot=1, fp8=1)
    lane.op(a, b, 0xC5000000 << 32, dot=1, fp8=1, half=1)


def window_worked_case(lane):
    """The specification's worked case: sixteen E4M3 elements 0x0E and the addend 2^16."""
    ones = sum(0x0E << (8 * k) for k in range(8))
    for half in (0, 1):
        lane.op(ones, ones, 0x47800000 << (32 * half), dot=1, fp8=1, half=half)
        lane.op(ones, ones, 0, dot=1, fp8=1, half=half, src=1, acc=0x47800000 << (32 * half))


def addend_sources(lane, addend, half, make):
    """One operation on an FP32 addend from each source: operand C, acc_word, the loop forwards
    from L6 and L7, packed L7 and H7. make(c, src, acc) issues the operation."""
    word = addend << (32 * half)
    make(word, 0, 0)
    make(0, 1, word)
    for distance in (1, 2, 3, 4):
        lane.op(0, 0, word, dot=1, half=half)
        lane.idle(distance - 1)
        make(0, 2, 0)


def summed_first(a, b, addend, fp8, neg_prod):
    """Result and flags if the products' sum were truncated as one term, to pick addends on which
    that differs from truncating each product. Finite nonzero products and an addend above them."""
    ep, terms, _ = model.product_list(a, b, fp8, 0, 0, neg_prod)
    sign, biased, fraction = addend >> 31, addend >> 23 & 0xFF, addend & 0x7FFFFF
    window = biased - 127
    total = sum(terms)
    kept = abs(total) >> (window - ep)
    addend_value = ((1 << 23) | fraction) << 4
    summed = (-kept if total < 0 else kept) + (-addend_value if sign else addend_value)
    if summed == 0:
        return 0, 0
    return model.round_pack(summed < 0, abs(summed), window - 27, model.RNE, model.FP32)


def split_exponent(rng, total, low, high):
    """Two element exponents in [low, high] that add up to total."""
    first = rng.randint(max(low, total - high), min(high, total - low))
    return first, total - first


def window_above_products(lane, rng):
    """Addends 1 to 40 places above Ep, with products whose last places the addend's window cuts,
    so that truncating each product differs from truncating their sum wherever it can."""
    for places in (1, 2, 27, 28, 29, 30, 31, 40):
        for fp8, signs in ((1, "mixed"), (1, "negative"), (0, "mixed"), (0, "negative")):
            count, width, fraction_bits, low, high, ep = (8, 8, 3, -6, 7, 10) if fp8 else (4, 16, 10, -14, 15, 4)
            bias = 7 if fp8 else 15
            sign_bits = sum(1 << (width * k + width - 1) for k in range(count))
            for _ in range(40):
                a = 0
                b = 0
                for k in range(count):
                    # product k ends near the window's last place, the first one at Ep
                    target = ep if k == 0 else ep + places - 27 + 2 * fraction_bits + rng.randint(-3, 0)
                    target = max(ep - 24, 2 * low, min(ep, target))
                    ea, eb = split_exponent(rng, target, low, high)
                    a |= (((ea + bias) << fraction_bits) | rng.getrandbits(fraction_bits)) << (width * k)
                    b |= (((eb + bias) << fraction_bits) | rng.getrandbits(fraction_bits)) << (width * k)
                if signs == "negative":
                    a |= sign_bits
                else:
                    a |= rng.getrandbits(64) & rng.getrandbits(64) & sign_bits | 1 << (width - 1)
                addend_sign = rng.getrandbits(1)
                differs = False
                for _ in range(100):
                    addend = (addend_sign << 31) | ((ep + places + 127) << 23) | rng.getrandbits(23)
                    differs = summed_first(a, b, addend, fp8, 0) != model.dot(a, b, addend, fp8)
                    if differs:
                        break
                if differs:
                    break
            half = rng.getrandbits(1)

            def make(c, src, acc):
                lane.op(a, b, c, dot=1, fp8=fp8, half=half, src=src, acc=acc)

            addend_sources(lane, addend, half, make)


def window_sweep(lane, rng, count):
    """Dot products with the addend from 3 places below Ep to 33 above it, from every source."""
    for _ in range(count):
        fp8 = rng.getrandbits(1)
        fmt_a = rng.getrandbits(1) & fp8
        fmt_b = rng.getrandbits(1) & fp8
        a = random_dot_operand(rng, fp8, 0.02)
        b = random_dot_operand(rng, fp8, 0.02)
        neg_prod = rng.getrandbits(1)
        ep = model.product_list(a, b, fp8, fmt_a, fmt_b)[0]
        if ep is None:
            continue
        biased = ep + rng.randint(-3, 33) + 127
        if not 1 <= biased <= 254:
            continue
        addend = (rng.getrandbits(1) << 31) | (biased << 23) | rng.getrandbits(23)
        half = rng.getrandbits(1)
        source = rng.randrange(6)
        if source == 0:
            lane.op(a, b, addend << (32 * half), dot=1, fp8=fp8, fmt_a=fmt_a, fmt_b=fmt_b, neg_prod=neg_prod,
                    half=half)
        elif source == 1:
            lane.op(a, b, 0, dot=1, fp8=fp8, fmt_a=fmt_a, fmt_b=fmt_b, neg_prod=neg_prod, half=half, src=1,
                    acc=addend << (32 * half))
        else:
            lane.op(0, 0, addend << (32 * half), dot=1, half=half)
            lane.idle(source - 2)
            lane.op(a, b, 0, dot=1, fp8=fp8, fmt_a=fmt_a, fmt_b=fmt_b, neg_prod=neg_prod, half=half, src=2)


def forwarded_carry(lane):
    """A result that rounds up to a power of two, taken at distances 1 to 4 by an operation whose
    result depends on the addend's exponent."""
    # DOT16: T = 2 - 2^-24 rounds to 2.0; then -1.96875 and -2^-27 against it, where the window
    # of E = 1 drops the 2^-27 product
    first_a = fp16(2.0 ** -12)
    first_b = fp16(2.0 ** -12)
    second_a = fp16(-1.5) | fp16(2.0 ** -13) << 16
    second_b = fp16(1.3125) | fp16(-(2.0 ** -14)) << 16
    for distance in (1, 2, 3, 4):
        for half in (0, 1):
            lane.op(first_a, first_b, 0x3FFFFFFF << (32 * half), dot=1, half=half)
            lane.idle(distance - 1)
            lane.op(second_a, second_b, 0, dot=1, half=half, src=2)
    # FMA64: (2 - 2^-52) + 2^-53 rounds to 2.0 in RNE, RUP and RMM; and the largest subnormal
    # plus half its last place rounds to 2^-1022
    firsts = [(fp64(1.0), fp64(2.0 - 2.0 ** -52), fp64(2.0 ** -53)),
              (0x0000000000000001, fp64(0.5), 0x000FFFFFFFFFFFFF)]
    seconds = [[fp64(-(2.0 - 2.0 ** -52)), fp64(-1.5), fp64(-(2.0 + 2.0 ** -51)), fp64(-(4.0 - 2.0 ** -50)),
                fp64(1.5 * 2.0 ** -54), fp64(-1.5 * 2.0 ** -54), fp64(-(2.0 ** -53)), fp64(-3.0),
                fp64(-0.375), fp64(-(0.25 + 2.0 ** -54)), fp64(-(0.5 - 2.0 ** -54)), fp64(-0.1875)],
               [0x800FFFFFFFFFFFFF, 0x8010000000000001, 0x8000000000000001, 0x801FFFFFFFFFFFFF]]
    for (a, b, c), products in zip(firsts, seconds):
        for rm in (0, 3, 4, 1):
            for product in products:
                for distance in (1, 2, 3, 4):
                    lane.op(a, b, c, rm=rm)
                    lane.idle(distance - 1)
                    lane.op(product, fp64(1.0), 0, rm=rm, src=2)


def leading_zeros_cases(lane):
    """Sums whose leading one lies far below the larger term's exponent."""
    # DOT16: +1, -1 and 2^-10 x 2^-10 with the addend 2^-22, which is 1.25 x 2^-20
    a = fp16(1.0) | fp16(-1.0) << 16 | fp16(2.0 ** -10) << 32
    b = fp16(1.0) | fp16(1.0) << 16 | fp16(2.0 ** -10) << 32
    for half in (0, 1):
        for addend in (0x34800000, 0xB4800000, 0x34C00000, 0x80000000, 0x00000001):
            for neg_prod in (0, 1):
                lane.op(a, b, addend << (32 * half), dot=1, half=half, neg_prod=neg_prod)
                lane.op(a, b, 0, dot=1, half=half, neg_prod=neg_prod, neg_add=1, src=1,
                        acc=addend << (32 * half))
    # FMA64: 2^-1074 x 2^1000 + 0, and with small addends of both signs, in every rounding mode
    for rm in range(5):
        for a, b in ((0x0000000000000001, fp64(2.0 ** 1000)), (0x0000000000000003, fp64(-1.5 * 2.0 ** 1000)),
                     (0x000FFFFFFFFFFFFF, fp64(2.0 ** 1000))):
            for c in (0, 1 << 63, fp64(2.0 ** -130), fp64(-(2.0 ** -75)), fp64(-(2.0 ** -74)),
                      fp64(3.0 * 2.0 ** -75), 0x0000000000000001):
                for neg_add in (0, 1):
                    lane.op(a, b, c, rm=rm, neg_add=neg_add)


def tiny_product_operands(rng, exponent):
    """Magnitudes of A and B whose product has the exponent given, below the minimum one, from two
    normal factors or with B subnormal, whose exponent counts its leading zeros."""
    if rng.random() < 0.5:
        first = rng.randint(-700, -330)
        second = exponent - first
        a = (first + 1023) << 52 | rng.getrandbits(52)
        b = (second + 1023) << 52 | rng.getrandbits(52)
        return a, b
    place = rng.randint(0, 51)
    b = 1 << place | rng.getrandbits(place)
    first = exponent - (place - 1074)
    return (first + 1023) << 52 | rng.getrandbits(52), b


def tiny_sum_operands(rng, count):
    """Operand sets of a product and a subnormal addend whose sum lies in [2^-1022, 2^-1020). After
    the four fixed sets, two in three have a product below the minimum exponent and a sum of at least
    2^-1021, and the rest lie below 2^-1021 or have a product at -1022."""
    sets = [(0x3FF8000000000000, 0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF),
            (0x202F643265933480, 0x1FD722DE8AA378FE, 0x0009F9D00F256455),
            (0x3FF8000000000000, 0x0008000000000000, 0x000C000000000000),
            (0x3FFFFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF)]
    while len(sets) < count:
        pick = rng.random()
        if pick < 0.55:
            exponent = -1023
        elif pick < 0.7:
            exponent = -1024
        elif pick < 0.85:
            exponent = rng.randint(-1070, -1025)
        else:
            exponent = -1022
        if exponent == -1022:
            a = 1023 << 52 | rng.getrandbits(52)
            b = 1 << 52 | rng.getrandbits(52)
        else:
            a, b = tiny_product_operands(rng, exponent)
        place = 51 if rng.random() < 0.5 else rng.randint(0, 50)
        c = 1 << place | rng.getrandbits(place)
        total = model.fma64(a, b, c, model.RTZ)[0]
        upper = exponent < -1022 and total >= 0x0020000000000000
        if 0x0010000000000000 <= total < 0x0030000000000000 and upper == (len(sets) % 3 != 0):
            sets.append((a, b, c))
    return sets


def tiny_sums(lane, rng, count):
    """Effective additions of a product below the minimum exponent and a subnormal addend from
    operand C, acc_word and the previous result at distances 1 to 4, with both signs and every rounding
    mode, and the effective subtractions of the same operands."""
    lane.op(0x3FF8000000000000, 0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF, rm=model.RTZ)
    lane.op(0x202F643265933480, 0x9FD722DE8AA378FE, 0x0009F9D00F256455, rm=model.RNE, neg_add=1)
    for a, b, c in tiny_sum_operands(rng, count):
        for sign in (0, 1):
            for rm in range(8):
                neg_prod = rng.getrandbits(1)
                addend_flip = rng.getrandbits(1)
                signed_a = a | (sign ^ neg_prod) << 63
                signed_c = c | (sign ^ addend_flip) << 63
                for neg_add in (addend_flip, 1 - addend_flip):
                    lane.op(signed_a, b, signed_c, rm=rm, neg_prod=neg_prod, neg_add=neg_add)
                    lane.op(signed_a, b, 0, rm=rm, neg_prod=neg_prod, neg_add=neg_add, src=1, acc=signed_c)
                    for distance in (1, 2, 3, 4):
                        lane.op(0, 0, signed_c, rm=rm)
                        lane.idle(distance - 1)
                        lane.op(signed_a, b, 0, rm=rm, neg_prod=neg_prod, neg_add=neg_add, src=2)


def dot_carry_chains(lane):
    """A DOT16 result that carries out of its rounding, which moves the next window up."""
    first_a = fp16(2.0 ** -13)
    first_b = fp16(2.0 ** -12)
    second_a = fp16(1.0) | fp16(2.0 ** -12) << 16 | fp16(2.0 ** -14) << 32
    second_b = fp16(0.5) | fp16(2.0 ** -12) << 16 | fp16(2.0 ** -14) << 32
    for distance in (1, 2, 3, 4):
        for half in (0, 1):
            lane.op(first_a, first_b, 0x3F7FFFFF << (32 * half), dot=1, half=half)
            lane.idle(distance - 1)
            lane.op(second_a, second_b, 0, dot=1, half=half, src=2)


def chain_operands(rng, previous, dot, half):
    """Operands whose product comes close to the negated previous result."""
    if not dot:
        if rng.random() < 0.5:
            return previous ^ (1 << 63), fp64(1.0) + rng.randint(-2, 2)
        return random_double(rng), random_double(rng)
    addend = struct.unpack(">f", struct.pack(">I", previous >> (32 * half) & 0xFFFFFFFF))[0]
    if rng.random() < 0.5 and addend == addend and abs(addend) < 60000:
        try:
            near = fp16(-addend * (1 + rng.uniform(-1e-3, 1e-3)))
        except OverflowError:
            near = 0
        a = near | random_dot_operand(rng, 0, 0.0) & ~0xFFFF
        b = fp16(1.0) | fp16(2.0 ** rng.randint(-24, -12)) << 16
        return a, b
    return random_dot_operand(rng, 0, 0.02), random_dot_operand(rng, 0, 0.02)


def chains(lane, rng, count):
    """Runs of dependent operations on the previous result at distances 1 to 5."""
    previous = 0
    done = 0
    while done < count:
        dot = 1 if rng.random() < 0.4 else 0
        half = rng.getrandbits(1)
        for _ in range(rng.randint(4, 16)):
            distance = rng.choice([1, 1, 1, 2, 2, 3, 4, 5])
            lane.idle(distance - 1)
            if rng.random() < 0.08:
                # another shape in between, which the distance rule passes over
                lane.op(random_double(rng), random_double(rng), random_double(rng), dot=1 - dot,
                        half=rng.getrandbits(1), rm=rng.randrange(8))
            a, b = chain_operands(rng, previous, dot, half)
            rm = rng.randrange(8)
            if dot and rng.random() < 0.5:
                previous = lane.op(a, b, 0, dot=1, half=half, src=2)
            elif dot:
                fp8 = rng.getrandbits(1)
                previous = lane.op(random_dot_operand(rng, fp8, 0.02), random_dot_operand(rng, fp8, 0.02),
                                   0, dot=1, fp8=fp8, fmt_a=rng.getrandbits(1) & fp8,
                                   fmt_b=rng.getrandbits(1) & fp8, neg_prod=rng.getrandbits(1),
                                   neg_add=rng.getrandbits(1), half=half, src=2)
            else:
                previous = lane.op(a, b, 0, rm=rm, neg_prod=rng.getrandbits(1),
                                   neg_add=rng.getrandbits(1), src=2)
            done += 1


def special_chains(lane, rng):
    """Chains whose intermediate results overflow, underflow, cancel or turn special."""
    big = fp64(1.5 * 2.0 ** 1000)
    tiny = fp64(1.5 * 2.0 ** -1000)
    for rm in range(5):
        lane.op(big, big, 0, rm=rm)
        lane.op(fp64(-1.0), fp64(1.0), 0, rm=rm, src=2)
        lane.op(big, fp64(2.0 ** 23), fp64(-1.0), rm=rm)
        lane.op(fp64(1.0), fp64(-1.0), 0, rm=rm, src=2)
        lane.op(tiny, tiny, 0, rm=rm)
        lane.op(tiny, fp64(2.0 ** -60), 0, rm=rm, src=2)
        lane.op(fp64(2.0 ** -1022), fp64(0.75), 0, rm=rm)
        lane.op(fp64(2.0 ** -1022), fp64(-0.25), 0, rm=rm, src=2)
        lane.op(fp64(3.0), fp64(1.0), fp64(-3.0), rm=rm)
        lane.op(fp64(1.0), fp64(0.0), 0, rm=rm, src=2)
        lane.op(fp64(float("inf")), fp64(1.0), 0, rm=rm)
        lane.op(fp64(float("inf")), fp64(-1.0), 0, rm=rm, src=2)
        lane.op(fp64(1.0), fp64(1.0), 0, rm=rm, src=2)
        lane.idle(1)
        lane.op(fp64(-(2.0 ** 1023)), fp64(1.9999999999999998), 0, rm=rm, src=2)
        lane.op(fp64(1.0), fp64(2.0 ** -52), 0, rm=rm, src=2)
    for distance in (1, 2):
        lane.op(fp64(1.5), fp64(1.0 - 2.0 ** -53), 0, rm=3)
        lane.idle(distance - 1)
        lane.op(fp64(2.0 ** 60), fp64(1.0), 0, rm=0, src=2)
        lane.op(fp64(1.5), fp64(1.0 - 2.0 ** -53), 0, rm=3)
        lane.idle(distance - 1)
        lane.op(fp64(-(2.0 ** 104)), fp64(1.0 + 2.0 ** -52), 0, rm=1, src=2)
    for distance in (1, 2, 3, 4):
        for rm in (0, 2, 4):
            # a subnormal result, taken by a zero product and by products below the minimum exponent
            for a, b in ((fp64(1.0), 0), (fp64(2.0 ** -600), fp64(2.0 ** -500)),
                         (fp64(2.0 ** -540), fp64(-(2.0 ** -534)))):
                lane.op(0x0000000000000001, fp64(2.0), 0x800FFFFFFFFFFFFF, rm=rm, neg_prod=1, neg_add=1)
                lane.idle(distance - 1)
                lane.op(a, b, 0, rm=rm, neg_add=rng.getrandbits(1), src=2)
    for _ in range(40):
        previous = lane.op(special_double(rng), special_double(rng), special_double(rng),
                           rm=rng.randrange(8))
        for _ in range(3):
            a = previous ^ (1 << 63) if rng.random() < 0.5 else special_double(rng)
            lane.idle(rng.choice([0, 0, 1, 2, 3]))
            previous = lane.op(a, special_double(rng), 0, rm=rng.randrange(8), src=2)


def near_cancellation(lane, rng):
    """Effective subtractions with exponents within two places that cancel to the product's last places."""
    # significands of a, b and c as integers with 52 fraction bits, and the exponent of c against the product
    cases = [
        ((1 << 52) + 1, (1 << 52) + 1, (1 << 52) + 2, 0),
        ((1 << 53) - 1, (1 << 53) - 1, (1 << 53) - 2, 1),
        ((1 << 52) + 1, (1 << 53) - 2, 1 << 52, 1),
        ((1 << 52) + 1, (1 << 53) - 4, (1 << 53) - 2, 0),
        ((1 << 53) - 1, (1 << 53) - 1, 1 << 52, 2),
        ((1 << 53) - 1, (1 << 53) - 2, 1 << 52, 2),
        ((1 << 53) - 3, (1 << 53) - 1, 1 << 52, 2),
    ]
    for a_sig, b_sig, c_sig, c_place in cases:
        for rm in range(5):
            scale_a = rng.randint(-500, 500)
            scale_b = rng.randint(-500, 500)
            sign = rng.getrandbits(1)
            a = fp64((-1) ** sign * math.ldexp(a_sig, scale_a - 52))
            b = fp64(math.ldexp(b_sig, scale_b - 52))
            c = fp64((-1) ** sign * math.ldexp(c_sig, scale_a + scale_b + c_place - 52))
            neg = rng.getrandbits(1)
            lane.op(a, b, c, rm=rm, neg_prod=neg, neg_add=1 - neg)
            lane.op(fp64(1.5), fp64(math.ldexp(1.0, scale_a + scale_b - 100)), 0, rm=rm, src=2)


def held_sources(lane, rng, count):
    """Accumulator halves from the packed L7 word and from H7, mixed per half."""
    for _ in range(count):
        lane.op(random_double(rng), random_double(rng), random_double(rng), rm=rng.randrange(8))
        lane.idle(rng.randint(0, 4))
        if lane.newest(3) is None:
            continue
        sel_lo = rng.randrange(4)
        sel_hi = rng.randrange(4)
        dot = rng.getrandbits(1)
        if dot:
            fp8 = rng.getrandbits(1)
            lane.op(random_dot_operand(rng, fp8, 0.02), random_dot_operand(rng, fp8, 0.02),
                    random_double(rng), dot=1, fp8=fp8, half=rng.getrandbits(1),
                    acc=rng.getrandbits(64), src=1, sel_lo=sel_lo, sel_hi=sel_hi)
        else:
            lane.op(random_double(rng), random_double(rng), random_double(rng),
                    rm=rng.randrange(8), acc=random_double(rng), src=1, sel_lo=sel_lo, sel_hi=sel_hi)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000, help="independent operations")
    parser.add_argument("--out", type=Path, required=True, help="folder for the two files")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lane = Lane()
    lane.reset()
    lane.op(fp64(1.0), fp64(1.0), 0, src=2)
    worked_case(lane)
    window_worked_case(lane)
    window_above_products(lane, rng)
    dot_carry_chains(lane)
    window_sweep(lane, rng, args.count // 4)
    forwarded_carry(lane)
    leading_zeros_cases(lane)
    tiny_sums(lane, random.Random(args.seed + 1), 24)
    singles(lane, rng, args.count)
    special_chains(lane, rng)
    near_cancellation(lane, rng)
    chains(lane, rng, args.count // 2)
    held_sources(lane, rng, args.count // 10)
    lane.reset(drain=False)
    lane.op(fp64(1.0), fp64(1.0), 0, src=2)
    chains(lane, rng, 40)
    lane.reset(drain=False)
    lane.op(fp64(2.0), fp64(3.0), 0, src=2)
    lane.op(fp64(2.0), fp64(3.0), 0, src=2)
    lane.write(args.out)
    print(f"{len(lane.expected)} operations in {len(lane.slots)} slots")


if __name__ == "__main__":
    main()
