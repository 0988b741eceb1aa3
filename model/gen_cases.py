#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import sys
import tempfile
import zlib
from collections import deque, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cluster_model import ClusterModel, Operation, pack_lanes
from vfma_model import (FP16, FP32, FP64, RNE, Opcode, decode, encode_opcode, fma64, product_terms, round_pack,
                        truncate_signed)

ALL_LANES = 0xFF
TAIL = 4
STIM_DIGITS = 392
EXPECT_DIGITS = 144

DOUBLE_SPECIALS = [
    0x0000000000000000, 0x8000000000000000, 0x0000000000000001, 0x800FFFFFFFFFFFFF,
    0x0010000000000000, 0x3FF0000000000000, 0xBFF0000000000000, 0x7FEFFFFFFFFFFFFF,
    0xFFEFFFFFFFFFFFFF, 0x7FF0000000000000, 0xFFF0000000000000, 0x7FF8000000000000,
    0xFFF8000000000001, 0x7FF0000000000001, 0x7FF4000000000000, 0x4000000000000000,
    0x3FE0000000000000, 0x0008000000000000,
]
SINGLE_SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x3F800000, 0xBF800000,
    0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7FA00000, 0xFFC00001,
]
HALF_SPECIALS = [0x0000, 0x8000, 0x0001, 0x83FF, 0x0400, 0x3C00, 0xBC00, 0x7BFF, 0xFBFF,
                 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFD00]
FOLLOWERS = [0x3FF0000000000000, 0xBFF0000000000000, 0x0000000000000000, 0x8000000000000000,
             0x0010000000000000, 0x0000000000000001, 0x7FF0000000000000, 0xFFF0000000000000]
BYTE_SPECIALS = [0x00, 0x80, 0x01, 0x81, 0x08, 0x38, 0xB8, 0x7E, 0xFE, 0x7F, 0xFF, 0x7B,
                 0x7C, 0xFC, 0x7D, 0x7A]


StallMark = namedtuple("StallMark", "delay length")


class Stream:
    def __init__(self, name, seed_name=None):
        self.rng = random.Random(zlib.crc32((seed_name or name).encode()))
        self.items = []
        self.stalls = set()

    def stall(self, delay, length):
        # res_stall rises delay + 1 cycles after the item before the mark is sent
        self.items.append(StallMark(delay, length))

    def send(self, lane_en, opcode, a, b, c):
        self.items.append(Operation(lane_en, encode_opcode(opcode),
                                    pack_lanes(a), pack_lanes(b), pack_lanes(c)))

    def idle(self, count=1):
        self.items.extend([None] * count)


def double(rng, low, high, negative=None):
    if negative is None:
        negative = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    fraction = rng.getrandbits(52)
    if exponent < -1022:
        return (negative << 63) | ((fraction | 1 << 52) >> (-1022 - exponent))
    return (negative << 63) | ((exponent + 1023) << 52) | fraction


def single(rng, low, high, negative=None):
    if negative is None:
        negative = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    fraction = rng.getrandbits(23)
    if exponent < -126:
        return (negative << 31) | ((fraction | 1 << 23) >> (-126 - exponent))
    return (negative << 31) | ((exponent + 127) << 23) | fraction


def element(rng, kind, low=None, high=None):
    exponent_bits, fraction_bits, bias = {"fp16": (5, 10, 15), "e5m2": (5, 2, 15), "e4m3": (4, 3, 7)}[kind]
    top = (1 << exponent_bits) - 2 if kind != "e4m3" else (1 << exponent_bits) - 1
    low = 0 if low is None else max(0, low + bias)
    high = top if high is None else min(top, high + bias)
    biased = rng.randint(low, high)
    fraction = rng.getrandbits(fraction_bits)
    if kind == "e4m3" and biased == 15 and fraction == 7:
        fraction = 6
    return (rng.getrandbits(1) << (exponent_bits + fraction_bits)) | (biased << fraction_bits) | fraction


def dot_word(rng, fp8, fmt, low=None, high=None):
    if fp8:
        kind = "e5m2" if fmt else "e4m3"
        return pack_lanes([element(rng, kind, low, high) for _ in range(8)], 8)
    return pack_lanes([element(rng, "fp16", low, high) for _ in range(4)], 16)


def addend_pair(rng, low=-10, high=20):
    return (single(rng, low, high) << 32) | single(rng, low, high)


def fma_opcode(rng, **fields):
    fields.setdefault("rm", rng.randrange(8))
    fields.setdefault("neg_prod", rng.getrandbits(1))
    fields.setdefault("neg_add", rng.getrandbits(1))
    return Opcode(**fields)


def dot_opcode(rng, fp8, **fields):
    fields.setdefault("fmt_a", rng.getrandbits(1) if fp8 else 0)
    fields.setdefault("fmt_b", rng.getrandbits(1) if fp8 else 0)
    fields.setdefault("half", rng.getrandbits(1))
    fields.setdefault("neg_prod", rng.getrandbits(1))
    fields.setdefault("neg_add", rng.getrandbits(1))
    return Opcode(dot=1, fp8=fp8, **fields)


def split_address(address):
    return {"thread": address >> 5, "index": address & 31}


def initialize(stream, addresses, lane_en=ALL_LANES):
    # both halves hold modest fp32 values, so the word also reads as a normal fp64
    rng = stream.rng
    for address in addresses:
        words = [(single(rng, -3, 3, 0) << 32) | single(rng, -3, 3) for _ in range(8)]
        stream.send(lane_en, Opcode(acc_wb=1, **split_address(address)),
                    [0] * 8, [0x3FF0000000000000] * 8, words)


def fma_operands(rng, low=-8, high=8):
    a = [double(rng, low, high) for _ in range(8)]
    b = [double(rng, low, high) for _ in range(8)]
    c = [double(rng, 2 * low, 2 * high) for _ in range(8)]
    return a, b, c


def dot_operands(rng, opcode, low=None, high=None):
    a = [dot_word(rng, opcode.fp8, opcode.fmt_a, low, high) for _ in range(8)]
    b = [dot_word(rng, opcode.fp8, opcode.fmt_b, low, high) for _ in range(8)]
    c = [addend_pair(rng) for _ in range(8)]
    return a, b, c


def send_fma(stream, lane_en=ALL_LANES, operands=None, **fields):
    opcode = fma_opcode(stream.rng, **fields)
    stream.send(lane_en, opcode, *(operands or fma_operands(stream.rng)))


def send_dot(stream, fp8, lane_en=ALL_LANES, operands=None, **fields):
    opcode = dot_opcode(stream.rng, fp8, **fields)
    stream.send(lane_en, opcode, *(operands or dot_operands(stream.rng, opcode)))


def send_shape(stream, shape, lane_en=ALL_LANES, **fields):
    if shape == "fma":
        fields.pop("half", None)
        send_fma(stream, lane_en, **fields)
    else:
        send_dot(stream, 1 if shape == "dot8" else 0, lane_en, **fields)


def workload():
    stream = Stream("workload")
    rng = stream.rng
    chains = list(range(0, 4)) + list(range(32, 36))
    initialize(stream, chains)
    for _ in range(2000 - len(chains)):
        choice = rng.random()
        if choice < 0.6:
            send_fma(stream)
        elif choice < 0.8:
            send_fma(stream, src=2)
        else:
            send_fma(stream, src=1, acc_wb=1, **split_address(rng.choice(chains)))
    return stream


def dot_traffic(name, lane_en, count):
    stream = Stream(name)
    rng = stream.rng
    chains = [1, 2, 33, 34]
    initialize(stream, chains, lane_en)
    for _ in range(count - len(chains)):
        choice = rng.random()
        if choice < 0.5:
            fields = {}
        elif choice < 0.75:
            fields = {"src": 2}
        else:
            fields = {"src": 1, "acc_wb": 1, **split_address(rng.choice(chains))}
        opcode = dot_opcode(rng, 1, **fields)
        a, b, c = dot_operands(rng, opcode)
        stream.send(lane_en, opcode, a, b, c)
    return stream


def dot8():
    return dot_traffic("dot8", ALL_LANES, 1000)


def partial():
    return dot_traffic("partial", 0x24, 1000)


def chains():
    stream = Stream("chains")
    rng = stream.rng
    initialize(stream, range(64))
    stream.idle(3)

    # fma64 through the previous result at distances 1 to 6
    for distance in range(1, 7):
        for _ in range(6):
            send_fma(stream, src=2)
            stream.idle(distance - 1)
    for _ in range(24):
        send_fma(stream, rng.choice([0x0F, 0xF0, 0x55, 0xAA, 0xFF, 0x81]), src=2)
    stream.idle(3)

    # accumulator chains at distances 1 to 8, one address per chain
    for shape in ("fma", "dot16", "dot8"):
        for distance in range(1, 9):
            addresses = rng.sample(range(64), distance)
            halves = [rng.getrandbits(1) for _ in addresses]
            for _ in range(3):
                for address, half in zip(addresses, halves):
                    send_shape(stream, shape, src=1, acc_wb=1, half=half, **split_address(address))
        stream.idle(2)

    # chains with lane masks that change between operations
    for distance in range(1, 7):
        addresses = rng.sample(range(64), distance)
        for _ in range(4):
            for address in addresses:
                shape = rng.choice(["fma", "dot8"])
                send_shape(stream, shape, rng.randrange(256), src=1, acc_wb=1, half=0,
                           **split_address(address))
    stream.idle(3)

    # writes under a narrower mask than the read that follows
    for shape in ("fma", "dot16", "dot8"):
        for gap in range(5):
            send_shape(stream, shape, ALL_LANES, acc_wb=1, half=1, thread=0, index=5)
            stream.idle(gap)
            send_shape(stream, shape, 0x0F, acc_wb=1, half=1, thread=0, index=3)
            stream.idle(gap)
            send_shape(stream, shape, ALL_LANES, src=1, half=1, thread=0, index=3)
            stream.idle(3)
            send_shape(stream, shape, ALL_LANES, half=1)
            stream.idle(gap)
            send_shape(stream, shape, 0x0F, half=1)
            stream.idle(gap)
            send_shape(stream, shape, ALL_LANES, src=2, half=1)
            stream.idle(3)

    # previous result across threads
    for shape in ("fma", "dot16", "dot8"):
        for gap in range(4):
            send_shape(stream, shape, thread=0, half=0)
            stream.idle(gap)
            send_shape(stream, shape, thread=1, half=0)
            stream.idle(gap)
            send_shape(stream, shape, src=2, thread=0, half=0)
            stream.idle(3)
    for gap in range(4):
        send_fma(stream, thread=0)
        stream.idle(gap)
        send_dot(stream, 1, thread=1, half=rng.getrandbits(1))
        stream.idle(gap)
        send_fma(stream, src=2, thread=0)
        stream.idle(3)

    # half-word writes and whole-word reads at distances 1 to 6
    for distance in range(1, 7):
        for half in (0, 1):
            address = rng.randrange(64)
            send_dot(stream, rng.getrandbits(1), acc_wb=1, half=half, **split_address(address))
            stream.idle(distance - 1)
            send_fma(stream, src=1, acc_wb=rng.getrandbits(1), **split_address(address))
            stream.idle(2)

            address = rng.randrange(64)
            send_fma(stream, acc_wb=1, **split_address(address))
            stream.idle(distance - 1)
            send_dot(stream, rng.getrandbits(1), src=1, half=half, **split_address(address))
            stream.idle(2)

            address = rng.randrange(64)
            send_dot(stream, 0, acc_wb=1, half=half, **split_address(address))
            stream.idle(distance - 1)
            send_dot(stream, 1, src=1, acc_wb=1, half=1 - half, **split_address(address))
            stream.idle(2)

            send_dot(stream, 1, half=half)
            stream.idle(distance - 1)
            send_fma(stream, src=2)
            stream.idle(2)

            send_fma(stream)
            stream.idle(distance - 1)
            send_dot(stream, 0, src=2, half=half)
            stream.idle(2)

    # filler operations of other addresses between a write and its read
    for distance in range(2, 7):
        address, other = rng.sample(range(64), 2)
        send_dot(stream, 1, acc_wb=1, half=rng.getrandbits(1), **split_address(address))
        for _ in range(distance - 1):
            send_fma(stream, acc_wb=1, **split_address(other))
        send_fma(stream, src=1, **split_address(address))

    # forwarded results that rounded up, far below an exact product
    for distance in (1, 2):
        for rm in range(5):
            for _ in range(3):
                send_fma(stream, operands=rounded_up_operands(rng), rm=3, neg_prod=0, neg_add=0)
                stream.idle(distance - 1)
                send_fma(stream, operands=far_above_operands(rng), rm=rm, src=2)
                stream.idle(2)
    return stream


def rounded_up_operands(rng):
    # RUP of a positive inexact sum, so the forwarded result carries its round-up bit
    a = []
    b = []
    for _ in range(8):
        if rng.random() < 0.25:
            a.append((rng.randint(1019, 1027) << 52) | ((1 << 52) - 1))
            b.append(0x3FF0000000000000)
        else:
            a.append(double(rng, -4, 4, 0))
            b.append(double(rng, -4, 4, 0))
    c = [double(rng, -90, -70, 0) for _ in range(8)]
    return a, b, c


def far_above_operands(rng):
    # short significands keep the product exact, so only the addend's bits can make it inexact
    a = []
    b = []
    for _ in range(8):
        gap = rng.choice([54, 55, 56, 58, 60, 64, 80, 104, 106, 107, 108, 110, 116, 130, 160, 250])
        split = rng.randint(0, gap)
        a.append((rng.getrandbits(1) << 63) | ((1023 + split) << 52) | (rng.getrandbits(6) << 46))
        b.append((rng.getrandbits(1) << 63) | ((1023 + gap - split) << 52) | (rng.getrandbits(3) << 49))
    return a, b, [0] * 8


def special_fma_operands(rng):
    a = [rng.choice(DOUBLE_SPECIALS + [double(rng, -1074, 1023)]) for _ in range(8)]
    b = [rng.choice(DOUBLE_SPECIALS + [double(rng, -1074, 1023)]) for _ in range(8)]
    c = [rng.choice(DOUBLE_SPECIALS + [double(rng, -1074, 1023)]) for _ in range(8)]
    return a, b, c


def boundary_fma_operands(rng, target):
    a = []
    b = []
    for _ in range(8):
        split = max(-1022, min(1023, target - rng.randint(-300, 300)))
        exponent = target - split - rng.randint(0, 1)
        near_one = rng.choice([0, 1, (1 << 52) - 1, rng.getrandbits(52)])
        a.append(double(rng, exponent, exponent))
        b.append((rng.getrandbits(1) << 63) | ((split + 1023) << 52) | near_one)
    c = [rng.choice([0, 1 << 63, 1, 0x8000000000000001, 0x0010000000000000,
                     0x7FEFFFFFFFFFFFFF, double(rng, target - 60, target - 50)]) for _ in range(8)]
    return a, b, c


def special_dot_operands(rng, opcode):
    if opcode.fp8:
        table = BYTE_SPECIALS
        width = 8
    else:
        table = HALF_SPECIALS
        width = 16
    a = []
    b = []
    for _ in range(8):
        count = 64 // width
        pick = [rng.choice(table) if rng.random() < 0.3 else 0 for _ in range(2 * count)]
        a.append(pack_lanes(pick[:count], width))
        b.append(pack_lanes(pick[count:], width))
    c = [(rng.choice(SINGLE_SPECIALS) << 32) | rng.choice(SINGLE_SPECIALS) for _ in range(8)]
    return a, b, c


def exact(negative, integer, scale, fmt=FP64):
    # integer * 2^scale, which must fit the format without rounding
    bits, flags = round_pack(negative, integer, scale, RNE, fmt)
    if flags:
        raise ValueError(f"{integer} * 2^{scale} is not exact")
    return bits


def random_bits(rng, top):
    # a number whose leading one is at place top
    return (1 << top) | rng.getrandbits(top) if top > 0 else 1


def cancelling_terms(rng, depth):
    # significands A, B and C with A * B - C = D, and D's leading one at place depth of the product
    shape = rng.randrange(3)
    if depth < 0:
        shape = 0
        u = v = 0
        j = 0
    elif depth <= 100:
        split = rng.randint(max(0, depth - 50), min(depth, 50))
        u = random_bits(rng, split)
        v = random_bits(rng, depth - split)
        j = 0
    else:
        shape = 0
        u = random_bits(rng, rng.randint(0, 40))
        v = random_bits(rng, rng.randint(0, 40))
        j = random_bits(rng, min(depth - 52, 50))
    if shape == 0:
        # (1 + u)(1 + v) against 1 + u + v, product larger
        return (1 << 52) + u, (1 << 52) + v, (1 << 104) + ((u + v - j) << 52)
    if shape == 1:
        # (2 - u)(2 - v) against 4 - 2(u + v), product larger, its top one place higher
        u = max(u, 1)
        v = max(v, 1)
        return (1 << 53) - u, (1 << 53) - v, (1 << 106) - ((u + v) << 53)
    # (1 + u)(1 - v/2) against 1 + u - v/2, addend larger
    v = v & ~1 or 2
    return (1 << 52) + u, (1 << 53) - v, (1 << 105) + ((2 * u - v) << 52)


def cancelling_fma(rng, depth, result_exponent, neg_prod, neg_add):
    # effective subtraction with exponents within two places, cancelling down to depth
    big_a, big_b, big_c = cancelling_terms(rng, depth)
    difference = big_a * big_b - big_c
    scale = result_exponent - max(abs(difference).bit_length() - 1, 0)
    scale = max(-1000, min(scale, 1023 - 106))
    scale_a = max(-1074, min(rng.randint(scale // 2 - 60, scale // 2 + 60), 1023 - 53))
    scale_b = max(-1074, min(scale - scale_a, 1023 - 53))
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1)
    sign_c = 1 ^ sign_a ^ sign_b ^ neg_prod ^ neg_add
    a = exact(sign_a, big_a, scale_a)
    b = exact(sign_b, big_b, scale_b)
    c = exact(sign_c, big_c, scale_a + scale_b)
    return a, b, c


def unbiased(word):
    element = decode(word, FP64)
    if element.kind != "finite":
        return None
    return element.exponent + element.significand.bit_length() - 53


def dependent_fma(rng, word, offset):
    # a product offset places from the previous result, of either sign
    exponent = unbiased(word)
    if exponent is None:
        exponent = 0
    target = max(-1022, min(exponent + offset, 1023))
    a = double(rng, 0, 0)
    b = double(rng, target, target)
    return a, b


def closing_fma(rng, word, offset):
    # a product within a few units of the previous result
    element = decode(word, FP64)
    exponent = unbiased(word)
    if exponent is None:
        return double(rng, 0, 0), double(rng, -1022, -1020)
    significand = element.significand << (53 - element.significand.bit_length())
    significand = max(1 << 52, min(significand + rng.randint(-3, 3), (1 << 53) - 1))
    a = exact(rng.getrandbits(1), significand, -52)
    b = exact(rng.getrandbits(1), 1, exponent + offset)
    return a, b


def send_cancelling_pairs(stream, depths, exponents, offsets, closing=False):
    # each near-path result is taken at once, through the forward, by an operation of the same shape
    rng = stream.rng
    rm = rng.randrange(5)
    neg_prod = rng.getrandbits(1)
    neg_add = rng.getrandbits(1)
    a = []
    b = []
    c = []
    for lane, depth in enumerate(depths):
        lane_a, lane_b, lane_c = cancelling_fma(rng, depth, exponents[lane], neg_prod, neg_add)
        a.append(lane_a)
        b.append(lane_b)
        c.append(lane_c)
    stream.send(ALL_LANES, Opcode(rm=rm, neg_prod=neg_prod, neg_add=neg_add), a, b, c)
    words = [fma64(a[lane], b[lane], c[lane], rm, neg_prod, neg_add)[0] for lane in range(8)]

    rm = rng.randrange(5)
    neg_prod = rng.getrandbits(1)
    neg_add = rng.getrandbits(1)
    follow_a = []
    follow_b = []
    for lane in range(8):
        if closing:
            lane_a, lane_b = closing_fma(rng, words[lane], offsets[lane])
            # the product's sign is turned to meet the previous result in a subtraction
            if (lane_a >> 63) ^ (lane_b >> 63) ^ neg_prod == (words[lane] >> 63) ^ neg_add:
                lane_a ^= 1 << 63
        else:
            lane_a, lane_b = dependent_fma(rng, words[lane], offsets[lane])
        follow_a.append(lane_a)
        follow_b.append(lane_b)
    stream.send(ALL_LANES, Opcode(rm=rm, neg_prod=neg_prod, neg_add=neg_add, src=2), follow_a, follow_b, [0] * 8)


def zero_sum_operands(rng):
    # short significands keep a * b exact, so C cancels it to zero
    a = []
    b = []
    c = []
    for _ in range(8):
        big_a = random_bits(rng, 25)
        big_b = random_bits(rng, 26)
        scale_a = rng.randint(-300, 300)
        scale_b = rng.randint(-300, 300)
        a.append(exact(rng.getrandbits(1), big_a, scale_a))
        b.append(exact(rng.getrandbits(1), big_b, scale_b))
        c.append(exact(rng.getrandbits(1), big_a * big_b, scale_a + scale_b))
    return a, b, c


def window_sum(a, b, c, neg_prod, neg_add):
    # T of the dot window rule for DOT16, in units of its last place, or None
    ep, total, classes = product_terms(a, b, 0, 0, 0, neg_prod)
    addend = decode(c, FP32)
    exponents = [e for e in (ep, addend.exponent if addend.kind == "finite" else None) if e is not None]
    if not exponents or any(classes[:5]):
        return None
    window = max(exponents)
    summed = truncate_signed(total, window - ep) if ep is not None else 0
    if addend.kind == "finite":
        shift = addend.exponent - window + 4
        value = addend.significand << shift if shift >= 0 else addend.significand >> -shift
        summed += -value if addend.sign ^ neg_add else value
    return summed


def half_element(rng, exponent):
    exponent = max(-14, min(exponent, 15))
    return exact(rng.getrandbits(1), random_bits(rng, 10), exponent - 10, FP16)


def cancelling_dot(rng, neg_prod, neg_add):
    # a large product that the addend takes back, and a small one whose bits are left in T
    large = rng.randint(-6, 6)
    small = large - rng.randint(0, 34)
    elements_a = [half_element(rng, large // 2), half_element(rng, small // 2), 0, 0]
    elements_b = [half_element(rng, large - large // 2), half_element(rng, small - small // 2), 0, 0]
    if rng.random() < 0.3:
        elements_a[2] = half_element(rng, small // 2 - rng.randint(0, 12))
        elements_b[2] = half_element(rng, small - small // 2)
    a = pack_lanes(elements_a, 16)
    b = pack_lanes(elements_b, 16)
    first_a = decode(elements_a[0], FP16)
    first_b = decode(elements_b[0], FP16)
    sign = first_a.sign ^ first_b.sign ^ neg_prod
    significand = first_a.significand * first_b.significand
    exponent = first_a.exponent + first_b.exponent - 20
    if rng.random() < 0.2:
        significand = significand + rng.choice([-1, 1]) * (1 << rng.randint(0, 3))
    opposite = 1 if rng.random() < 0.85 else 0
    c = exact(sign ^ neg_add ^ opposite, significand, exponent, FP32)
    return a, b, c


def send_dot_cancelling(stream, top):
    # T with its leading one at place top of the window, in every lane
    rng = stream.rng
    half = rng.getrandbits(1)
    neg_prod = rng.getrandbits(1)
    neg_add = rng.getrandbits(1)
    a = []
    b = []
    c = []
    for _ in range(8):
        for _ in range(4000):
            lane_a, lane_b, lane_c = cancelling_dot(rng, neg_prod, neg_add)
            summed = window_sum(lane_a, lane_b, lane_c, neg_prod, neg_add)
            if summed and abs(summed).bit_length() - 1 == top:
                break
        a.append(lane_a)
        b.append(lane_b)
        c.append(lane_c << (32 * half))
    stream.send(ALL_LANES, Opcode(dot=1, half=half, neg_prod=neg_prod, neg_add=neg_add), a, b, c)


def specials():
    stream = Stream("specials")
    rng = stream.rng
    initialize(stream, range(8))
    stream.idle(3)

    for rm in range(8):
        for _ in range(12):
            send_fma(stream, rm=rm, operands=special_fma_operands(rng))
        for target in (1024, 1023, -1021, -1022, -1023, -1074, -1075):
            send_fma(stream, rm=rm, operands=boundary_fma_operands(rng, target))
    stream.idle(3)

    for fp8 in (0, 1, 1):
        for _ in range(60):
            opcode = dot_opcode(rng, fp8)
            stream.send(ALL_LANES, opcode, *special_dot_operands(rng, opcode))
    stream.idle(3)

    # special intermediate results through the forward and through accumulators
    makers = [
        [0x7FEFFFFFFFFFFFFF] * 8, [0x7FF0000000000000] * 8, [0xFFF0000000000000] * 8,
        [0x7FF8000000000000] * 8, [0x7FF0000000000001] * 8, [0x0000000000000001] * 8,
        [0x8000000000000000] * 8, [0x0010000000000000] * 8,
    ]
    for maker in makers:
        for distance in range(1, 7):
            for source in (1, 2):
                rm = rng.randrange(5)
                second = [rng.choice([0x4000000000000000, 0x3FE0000000000000, 0x8000000000000000,
                                      0x7FF0000000000000]) for _ in range(8)]
                operands = (maker, second, [rng.choice(DOUBLE_SPECIALS) for _ in range(8)])
                follow = ([0x3FF0000000000000] * 8, [rng.choice(FOLLOWERS) for _ in range(8)], [0] * 8)
                address = split_address(rng.randrange(8))
                send_fma(stream, rm=rm, operands=operands, acc_wb=1, **address)
                stream.idle(distance - 1)
                send_fma(stream, rm=rm, operands=follow, src=source, **address)
                stream.idle(2)

    for fp8 in (0, 1):
        for distance in range(1, 7):
            for source in (1, 2):
                half = rng.getrandbits(1)
                address = split_address(rng.randrange(8))
                opcode = dot_opcode(rng, fp8, half=half, acc_wb=1, **address)
                stream.send(ALL_LANES, opcode, *special_dot_operands(rng, opcode))
                stream.idle(distance - 1)
                opcode = dot_opcode(rng, fp8, half=half, src=source, **address)
                stream.send(ALL_LANES, opcode, *dot_operands(rng, opcode))
                stream.idle(2)

    # near-path cancellation to every depth, each result taken at distance 1 by a product offset from it
    for step in range(102):
        depths = [2 + (step + 13 * lane) % 102 for lane in range(8)]
        exponents = [rng.randint(-900, 900) for _ in range(8)]
        offsets = [rng.randint(-60, 60) for _ in range(8)]
        send_cancelling_pairs(stream, depths, exponents, offsets)
    stream.idle(3)

    # near-path results at the minimum exponent, normal and subnormal, then cancelled again at distance 1
    for step in range(48):
        depths = [rng.randint(2, 103) for _ in range(8)]
        exponents = [rng.randint(-1030, -1021) for _ in range(8)]
        offsets = [rng.randint(-2, 1) for _ in range(8)]
        send_cancelling_pairs(stream, depths, exponents, offsets, closing=True)
    stream.idle(3)

    # exact zero sums of every sign and mode
    for rm in range(5):
        for negation in range(4):
            send_fma(stream, rm=rm, neg_prod=negation & 1, neg_add=negation >> 1, operands=zero_sum_operands(rng))
    stream.idle(3)

    # dot sums whose leading one falls at every place of the window
    for top in range(34):
        send_dot_cancelling(stream, top)
    stream.idle(3)

    # cancellation to the last two places of the product, in every lane and shape
    for depth in (0, 1, 0, 1):
        exponents = [rng.randint(-900, 900) for _ in range(8)]
        offsets = [rng.randint(-60, 60) for _ in range(8)]
        send_cancelling_pairs(stream, [depth] * 8, exponents, offsets)
    return stream


def mixed_operation(stream, addresses):
    rng = stream.rng
    lane_en = rng.choice([ALL_LANES, ALL_LANES, rng.randrange(256), 0])
    fields = {"src": rng.randrange(4), "acc_wb": rng.getrandbits(1)}
    fields.update(split_address(rng.choice(addresses)))
    shape = rng.choice(["fma", "dot16", "dot8"])
    send_shape(stream, shape, lane_en, **fields)


def stall_traffic(name, queue_depth):
    stream = Stream(name)
    rng = stream.rng
    addresses = list(range(16))
    initialize(stream, addresses)
    stream.idle(3)
    for _ in range(320):
        mixed_operation(stream, addresses)

    # single operations between idle cycles
    for gap in range(1, 13):
        mixed_operation(stream, addresses)
        stream.idle(gap)
    for _ in range(200):
        mixed_operation(stream, addresses)

    start = 20
    patterns = [
        [0], [0, 1], list(range(30)), [0, 2], [0, 2, 4, 6, 8], [0, 1, 3, 4, 6, 7],
        [0, 1, 2, 4], [0, 3], [0, 1, 2], list(range(9)), [0, 4, 8], [0, 1, 5, 6],
    ]
    for pattern in patterns:
        for offset in pattern:
            stream.stalls.add(start + offset)
        start += max(pattern) + 10 + queue_depth
    for cycle in range(start, start + 150):
        if rng.random() < 0.3:
            stream.stalls.add(cycle)
    # stalls while single operations pass, then under full traffic
    for start, stop, rate in ((470, 610, 0.15), (660, 740, 0.25)):
        for cycle in range(start, stop):
            if rng.random() < rate:
                stream.stalls.add(cycle)
    stream.stalls.update({3, 4})

    # back-to-back reads served by the SRAMs, with stalls that start at every phase of a read
    addresses = list(range(32, 48))
    initialize(stream, addresses)
    stream.idle(8)
    previous = None
    for turn, length in enumerate([1, 2, 1, 3, 1, 5, 2, 1, 4, 1, 2, 9]):
        for _ in range(5):
            address = rng.choice([a for a in addresses if a != previous])
            previous = address
            shape = rng.choice(["fma", "fma", "dot16", "dot8"])
            if shape == "fma":
                send_fma(stream, operands=fma_operands(rng, -4, 1), src=1, **split_address(address))
            else:
                send_shape(stream, shape, src=1, **split_address(address))
        stream.stall(turn % 4, length)
    return stream


def stalls():
    return stall_traffic("stalls", 1)


def stalls_depth2():
    return stall_traffic("stalls_depth2", 2)


def worked_operands(rng):
    a = [dot_word(rng, 1, 0) for _ in range(8)]
    b = [dot_word(rng, 1, 0) for _ in range(8)]
    c = [addend_pair(rng) for _ in range(8)]
    lane = rng.randrange(8)
    a[lane] = 0x6060020100000000
    b[lane] = 0x6060010200000000
    c[lane] = 0xC5000000C5000000
    return a, b, c


def window_operands(rng, opcode):
    a = [dot_word(rng, opcode.fp8, opcode.fmt_a, -3, 3) for _ in range(8)]
    b = [dot_word(rng, opcode.fp8, opcode.fmt_b, -3, 3) for _ in range(8)]
    c = []
    for lane in range(8):
        ep = product_terms(a[lane], b[lane], opcode.fp8, opcode.fmt_a,
                                      opcode.fmt_b, opcode.neg_prod)[0] or 0
        offset = rng.choice([-33, -32, -31, -28, -27, -26, -5, -1, 0, 0, 1, 5, 26, 27, 28, 31, 32])
        exponent = max(-126, min(127, ep + offset))
        c.append((single(rng, exponent, exponent) << 32) | single(rng, exponent, exponent))
    return a, b, c


def random_fma_operands(rng):
    a = []
    b = []
    c = []
    for _ in range(8):
        shape = rng.randrange(4)
        if shape == 0:
            a.append(rng.getrandbits(64))
            b.append(rng.getrandbits(64))
            c.append(rng.getrandbits(64))
        elif shape == 1:
            a.append(double(rng, -1100, -500))
            b.append(double(rng, -600, 100))
            c.append(double(rng, -1100, -1000))
        elif shape == 2:
            a.append(double(rng, -60, 60))
            b.append(double(rng, -60, 60))
            c.append(double(rng, -120, 120))
        else:
            a.append(double(rng, -1074, 1023))
            b.append(double(rng, -1074, 1023))
            c.append(rng.choice(DOUBLE_SPECIALS + [double(rng, -1074, 1023)]))
    return a, b, c


def random_case():
    stream = Stream("random")
    rng = stream.rng
    initialize(stream, range(64))
    stream.idle(3)
    for _ in range(1400):
        if rng.random() < 0.1:
            stream.idle(rng.randint(1, 4))
        lane_en = rng.choice([ALL_LANES, ALL_LANES, rng.randrange(256), rng.randrange(256), 0])
        fields = {"src": rng.randrange(4), "acc_wb": rng.getrandbits(1)}
        fields.update(split_address(rng.randrange(64)))
        kind = rng.random()
        if kind < 0.4:
            send_fma(stream, lane_en, operands=random_fma_operands(rng), **fields)
        elif kind < 0.6:
            opcode = dot_opcode(rng, 0, **fields)
            stream.send(lane_en, opcode, *dot_operands(rng, opcode))
        elif kind < 0.8:
            opcode = dot_opcode(rng, 1, **fields)
            stream.send(lane_en, opcode, *dot_operands(rng, opcode))
        elif kind < 0.95:
            opcode = dot_opcode(rng, rng.getrandbits(1), **{**fields, "src": 0})
            stream.send(lane_en, opcode, *window_operands(rng, opcode))
        else:
            opcode = Opcode(dot=1, fp8=1, half=rng.getrandbits(1),
                            **{key: fields[key] for key in ("acc_wb", "thread", "index")})
            stream.send(lane_en, opcode, *worked_operands(rng))
    return stream


CASES = {
    "workload": workload,
    "dot8": dot8,
    "partial": partial,
    "chains": chains,
    "specials": specials,
    "stalls": stalls,
    "stalls_depth2": stalls_depth2,
    "random": random_case,
}
QUEUE_DEPTHS = {"stalls_depth2": 2}


def stim_line(stall, operation):
    value = int(stall) << 1564
    if operation is not None:
        value |= 1 << 1563
        value |= operation.lane_en << 1555
        value |= operation.opcode << 1536
        value |= operation.a << 1024
        value |= operation.b << 512
        value |= operation.c
    return f"{value:0{STIM_DIGITS}x}"


def simulate(stream, queue_depth):
    model = ClusterModel(queue_depth)
    pending = deque(stream.items)
    stalls = set(stream.stalls)
    stim = []
    ready = []
    expect = []
    tail = TAIL
    while tail:
        while pending and isinstance(pending[0], StallMark):
            mark = pending.popleft()
            start = model.cycle + mark.delay
            stalls.update(range(start, start + mark.length))
        if not (pending or model.busy() or model.cycle <= max(stalls, default=-1)):
            tail -= 1
        operation = None
        if pending and model.may_send():
            operation = pending.popleft()
        stall = model.cycle in stalls
        stim.append(stim_line(stall, operation))
        was_ready, taken = model.step(stall, operation)
        ready.append(f"{int(was_ready):x}")
        if taken is not None:
            value = (taken.taken << 544) | (taken.flags << 512) | taken.data
            expect.append(f"{value:0{EXPECT_DIGITS}x}")
    return stim, expect, ready, model


def write_case(folder, name):
    stream = CASES[name]()
    stim, expect, ready, model = simulate(stream, QUEUE_DEPTHS.get(name, 1))
    for suffix, lines in (("stim", stim), ("expect", expect), ("ready", ready)):
        with open(os.path.join(folder, f"{name}.{suffix}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return len(stim), model.op_count, len(expect), model.stall_count


def generate(folder, names):
    os.makedirs(folder, exist_ok=True)
    print(f"{'case':<15}{'cycles':>8}{'sent':>8}{'results':>9}{'stalled':>9}")
    for name in names:
        cycles, sent, results, stalled = write_case(folder, name)
        print(f"{name:<15}{cycles:>8}{sent:>8}{results:>9}{stalled:>9}")


def check(folder, names):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names)
        failures = 0
        for name in names:
            for suffix in ("stim", "expect", "ready"):
                file_name = f"{name}.{suffix}.hex"
                committed = os.path.join(folder, file_name)
                fresh = os.path.join(scratch, file_name)
                if not os.path.exists(committed):
                    print(f"missing: {committed}")
                    failures += 1
                elif not filecmp.cmp(committed, fresh, shallow=False):
                    print(f"differs: {committed}")
                    failures += 1
    print(f"{3 * len(names) - failures} files match, {failures} differ or are missing")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      os.pardir, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("cases", nargs="*", help=f"any of {', '.join(CASES)}; all by default")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")
    names = args.cases or list(CASES)
    if args.check:
        return check(args.out, names)
    generate(args.out, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
