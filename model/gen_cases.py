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
from vfma_model import (FP16, FP32, FP64, RDN, RMM, RNE, RUP, Opcode, decode, dot, encode_opcode, fma64,
                        product_list, product_terms, round_pack, truncate_signed)

ALL_LANES = 0xFF
DISABLED_LANES = 0x5A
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
    # every chain keeps one half, and the previous result is read in the half just written, so no operation waits
    stream = Stream(name)
    rng = stream.rng
    chains = {1: 0, 2: 1, 33: 1, 34: 0}
    for address, half in chains.items():
        opcode = Opcode(dot=1, fp8=1, half=half, acc_wb=1, **split_address(address))
        stream.send(lane_en, opcode, [0] * 8, [0] * 8, [addend_pair(rng) for _ in range(8)])
    half = 0
    for _ in range(count - len(chains)):
        choice = rng.random()
        if choice < 0.5:
            fields = {}
        elif choice < 0.75:
            fields = {"src": 2, "half": half}
        else:
            address = rng.choice(list(chains))
            fields = {"src": 1, "acc_wb": 1, "half": chains[address], **split_address(address)}
        opcode = dot_opcode(rng, 1, **fields)
        a, b, c = dot_operands(rng, opcode)
        stream.send(lane_en, opcode, a, b, c)
        half = opcode.half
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
    ep, terms, classes = product_list(a, b, 0, 0, 0, neg_prod)
    addend = decode(c, FP32)
    exponents = [e for e in (ep, addend.exponent if addend.kind == "finite" else None) if e is not None]
    if not exponents or any(classes[:5]):
        return None
    window = max(exponents)
    summed = sum(truncate_signed(term, window - ep) for term in terms)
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

    # a sender at full rate on operand C, which never waits, through stalls alone and one or two cycles apart
    stream.idle(8)
    episodes = [[(0, length)] for length in (1, 2, 3, 4, 5, 6, 7, 8, 12, 30)]
    episodes += [[(0, 1), (2, 1)], [(0, 2), (3, 3)], [(0, 1), (3, 1)], [(0, 3), (5, 2)], [(0, 1), (2, 1), (4, 1)]]
    for marks in episodes:
        for _ in range(8):
            send_fma(stream)
        for delay, length in marks:
            stream.stall(delay, length)
    for _ in range(8):
        send_fma(stream)
    return stream


def stalls():
    return stall_traffic("stalls", 1)


def stalls_depth2():
    return stall_traffic("stalls_depth2", 2)


def worked_operands(rng):
    # the specification's worked case in one lane, and products that a larger addend drops in another
    a = [dot_word(rng, 1, 0) for _ in range(8)]
    b = [dot_word(rng, 1, 0) for _ in range(8)]
    c = [addend_pair(rng) for _ in range(8)]
    worked, dropped = rng.sample(range(8), 2)
    a[worked] = 0x0E0E0E0E0E0E0E0E
    b[worked] = 0x0E0E0E0E0E0E0E0E
    c[worked] = 0x4780000047800000
    a[dropped] = 0x6060020100000000
    b[dropped] = 0x6060010200000000
    c[dropped] = 0xC5000000C5000000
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


ABOVE_OFFSETS = (1, 2, 27, 28, 29, 30, 31, 40)


def sum_first(a, b, c, fp8=0, fmt_a=0, fmt_b=0, neg_prod=0, neg_add=0):
    # the former rule, which truncated the products' sum as one term, for finite operands only
    ep, total, _ = product_terms(a, b, fp8, fmt_a, fmt_b, neg_prod)
    addend = decode(c, FP32)
    window = max(ep, addend.exponent)
    summed = truncate_signed(total, window - ep)
    shift = addend.exponent - window + 4
    value = addend.significand << shift if shift >= 0 else addend.significand >> -shift
    summed += -value if addend.sign ^ neg_add else value
    if summed == 0:
        return 0, 0
    return round_pack(summed < 0, abs(summed), window - 27, RNE, FP32)


def leading_zero_dot(rng, zeros, below, subtract):
    # x * y - x * y cancels exactly, leaving a product zeros places below ep and an addend below that
    high = rng.randint(0, 4)
    x = half_element(rng, high // 2)
    y = half_element(rng, high - high // 2)
    low = max(high - zeros, -28)
    first = max(-14, min(low // 2, 15))
    small_a = half_element(rng, first)
    small_b = half_element(rng, low - first)
    a = pack_lanes([x, x, small_a, 0], 16)
    b = pack_lanes([y, y ^ 0x8000, small_b, 0], 16)
    sign = ((small_a ^ small_b) >> 15) ^ subtract
    significand = random_bits(rng, rng.choice([0, 1, 23]))
    c = exact(sign, significand, low - below - significand.bit_length() + 1, FP32)
    return a, b, c


def send_leading_zero_dots(stream):
    rng = stream.rng
    zeros = list(range(1, 32))
    for turn in range(0, len(zeros), 8):
        a = []
        b = []
        c = []
        for lane in range(8):
            count = zeros[(turn + lane) % len(zeros)]
            lane_a, lane_b, lane_c = leading_zero_dot(rng, count, rng.choice([1, 2, 3, 5, 10, 22, 30]),
                                                      rng.getrandbits(1))
            a.append(lane_a)
            b.append(lane_b)
            c.append(lane_c << 32 if turn & 8 else lane_c)
        stream.send(ALL_LANES, Opcode(dot=1, half=(turn >> 3) & 1), a, b, c)


def subnormal_product_operands(rng):
    a = []
    b = []
    c = []
    for _ in range(8):
        zeros = rng.randint(0, 51)
        fraction = (1 << (51 - zeros)) | rng.getrandbits(51 - zeros)
        a.append((rng.getrandbits(1) << 63) | fraction)
        b.append(double(rng, rng.choice([0, 900, 1000]), 1023))
        c.append(rng.choice([0, 1 << 63, 1, double(rng, -1074, -1000), double(rng, -200, 0),
                             double(rng, -60, -20)]))
    return a, b, c


def above_operands(rng, opcode, offset):
    # products of both signs and an addend offset places above ep, rounded apart by the former rule where it can
    kinds = [("e5m2" if fmt else "e4m3") if opcode.fp8 else "fp16" for fmt in (opcode.fmt_a, opcode.fmt_b)]
    width = 8 if opcode.fp8 else 16
    count = 64 // width
    fields = (opcode.fp8, opcode.fmt_a, opcode.fmt_b, opcode.neg_prod, opcode.neg_add)
    for _ in range(400):
        low = rng.choice([-3, -8, -14])
        elements_a = [element(rng, kinds[0], low, 3) for _ in range(count)]
        elements_b = [element(rng, kinds[1], low, 3) & ~(1 << (width - 1)) for _ in range(count)]
        elements_a[0] &= ~(1 << (width - 1))
        elements_a[1] |= 1 << (width - 1)
        a = pack_lanes(elements_a, width)
        b = pack_lanes(elements_b, width)
        ep = product_terms(a, b, *fields[:4])[0]
        if ep is None:
            continue
        exponent = ep + offset
        c = single(rng, exponent, exponent)
        if dot(a, b, c, *fields) != sum_first(a, b, c, *fields):
            break
    return a, b, c


def above_lanes(stream, opcode, turn):
    # one offset in every lane, turned by one lane for each operation
    rng = stream.rng
    a = []
    b = []
    addends = []
    for lane in range(8):
        lane_a, lane_b, lane_c = above_operands(rng, opcode, ABOVE_OFFSETS[(lane + turn) % 8])
        a.append(lane_a)
        b.append(lane_b)
        addends.append(lane_c)
    return a, b, addends


def copy_word(rng, half, value):
    # an fp64 word whose half holds value, and whose other half keeps the word finite and normal
    other = single(rng, -3, 3, 0)
    return value << 32 | other if half else other << 32 | value


def send_copy(stream, shape, half, addends, **fields):
    # the result is the addend word itself
    if shape == "fma":
        words = [copy_word(stream.rng, half, value) for value in addends]
        stream.send(ALL_LANES, Opcode(**fields), [0] * 8, [0x3FF0000000000000] * 8, words)
    else:
        stream.send(ALL_LANES, Opcode(dot=1, fp8=int(shape == "dot8"), half=half, **fields), [0] * 8, [0] * 8,
                    [value << (32 * half) for value in addends])


def send_fillers(stream, count, address=None):
    # operations on operand C at full rate, never touching the given accumulator
    rng = stream.rng
    for _ in range(count):
        shape = rng.choice(["fma", "dot16", "dot8"])
        fields = {}
        if address is not None and rng.random() < 0.5:
            other = rng.choice([index for index in range(8, 16) if index != address])
            fields = {"acc_wb": 1, **split_address(other)}
        send_shape(stream, shape, **fields)


def send_gap(stream, count):
    # slots that leave every lane's previous result alone
    for turn in range(count):
        if turn % 2:
            send_fma(stream, 0)
        else:
            stream.idle()


def power_of_two_dot(top, form, negative):
    # T rounds up from 24 ones to 2^top
    if form == 0:
        a = [exact(0, 1, top // 2, FP16), exact(0, 1, -13, FP16), 0, 0]
        b = [exact(0, 1, top - top // 2, FP16), exact(1, 1, top - 13, FP16), 0, 0]
        c = 0
    elif form == 1:
        a = [exact(0, 1, top // 2, FP16), exact(0, 3, -14, FP16), 0, 0]
        b = [exact(0, 1, top - top // 2, FP16), exact(1, 1, top - 14, FP16), 0, 0]
        c = 0
    else:
        a = [exact(0, 1, -12, FP16), exact(0, 1, -13, FP16), 0, 0]
        b = [exact(0, 1, top - 13, FP16), exact(0, 1, top - 13, FP16), 0, 0]
        c = exact(0, (1 << 24) - 1, top - 24, FP32)
    signs = 0x8000800080008000 if negative else 0
    return pack_lanes(a, 16) ^ signs, pack_lanes(b, 16), c | negative << 31


def cancelling_follower(rng, top, negative):
    # -1.96875 x 2^(top - 1) against the forwarded 2^top, and a product that only the window of top - 1 keeps
    small = exact(rng.getrandbits(1), rng.choice([1, 3, 7]), -16, FP16)
    a = [exact(negative ^ 1, 3, top // 2 - 1, FP16), small, 0, 0]
    b = [exact(0, 21, top - 1 - top // 2 - 4, FP16), exact(0, 1, top - 12, FP16), 0, 0]
    return pack_lanes(a, 16), pack_lanes(b, 16)


def power_of_two_fma(top, form, negative):
    # 53 ones and an addend that rounds them up to 2^top: a tie, more than half an ulp, or a directed mode
    ones = exact(negative, (1 << 53) - 1, top - 53)
    low = [(1, top - 54), (3, top - 55), (1, top - 70)][form]
    return ones, 0x3FF0000000000000, exact(negative, *low)


def fma_follower(rng, top, negative):
    # products that cancel against 2^top, or lie around its rounding places
    form = rng.randrange(4)
    if form == 0:
        below_one = exact(negative ^ 1, (31 << 47) + rng.randrange(1, 1 << 10), -52)
        return below_one, exact(0, (1 << 52) + rng.randrange(1, 16), top - 52)
    if form == 1:
        return double(rng, top - 1, top - 1, negative ^ 1), double(rng, 0, 0, 0)
    if form == 2:
        return double(rng, top, top, negative ^ 1), exact(0, 1, rng.choice([-1, 0]))
    gap = rng.choice([2, 3, 53, 54, 55, 56, 60, 106, 107, 110])
    return double(rng, top - gap, top - gap), double(rng, 0, 0)


def window():
    stream = Stream("window")
    rng = stream.rng

    # products that cancel to many leading zeros, with an addend far below
    one = 0x3C00
    example = (pack_lanes([one, one, 0x1400, 0], 16), pack_lanes([one, one ^ 0x8000, 0x1400, 0], 16), 0x34800000)
    first = leading_zero_dot(rng, 20, 2, 0)
    stream.send(ALL_LANES, Opcode(dot=1), *([value] + [other] * 7 for value, other in zip(example, first)))
    send_leading_zero_dots(stream)
    for fmt in (1, 0):
        for _ in range(2):
            opcode = Opcode(dot=1, fp8=1, fmt_a=fmt, fmt_b=fmt, half=rng.getrandbits(1))
            kind = "e5m2" if fmt else "e4m3"
            a = []
            b = []
            c = []
            for _ in range(8):
                x = element(rng, kind, 0, 1)
                y = element(rng, kind, 0, 1) & 0x7F
                small = [element(rng, kind, -14 if fmt else -6, -4) for _ in range(2)]
                a.append(pack_lanes([x, x, small[0], 0, 0, 0, 0, 0], 8))
                b.append(pack_lanes([y, y | 0x80, small[1], 0, 0, 0, 0, 0], 8))
                c.append(single(rng, -40, -20) << (32 * opcode.half))
            stream.send(ALL_LANES, opcode, a, b, c)

    # subnormal fp64 operands, whose products have up to 52 leading zeros
    stream.send(ALL_LANES, Opcode(), [1] * 8, [0x7E70000000000000] * 8, [0] * 8)
    for rm in range(5):
        for _ in range(3):
            send_fma(stream, operands=subnormal_product_operands(rng), rm=rm)

    # the worked case, then addends above ep from operand C
    worked = 0x0E0E0E0E0E0E0E0E
    for negation in range(4):
        stream.send(ALL_LANES, Opcode(dot=1, fp8=1, half=negation & 1, neg_prod=negation >> 1,
                                      neg_add=negation >> 1),
                    [worked] * 8, [worked] * 8, [0x47800000 << (32 * (negation & 1))] * 8)
    for turn in range(8):
        opcode = dot_opcode(rng, turn & 1, src=0)
        a, b, addends = above_lanes(stream, opcode, turn)
        stream.send(ALL_LANES, opcode, a, b, [value << (32 * opcode.half) for value in addends])

    # addends above ep from accumulators at distances 3 to 8
    for distance in range(3, 9):
        for writer in ("fma", "dot"):
            address = 8 + rng.randrange(8)
            opcode = dot_opcode(rng, rng.getrandbits(1), src=1, **split_address(address))
            a, b, addends = above_lanes(stream, opcode, distance)
            send_copy(stream, writer if writer == "fma" else rng.choice(["dot16", "dot8"]), opcode.half,
                      addends, acc_wb=1, **split_address(address))
            send_fillers(stream, distance - 1, address)
            stream.send(ALL_LANES, opcode, a, b, [addend_pair(rng) for _ in range(8)])

    # addends above ep from the previous result at distances 1 to 4
    for distance in range(1, 5):
        for writer in ("dot", "fma"):
            if writer == "fma" and distance < 3:
                continue
            opcode = dot_opcode(rng, rng.getrandbits(1), src=2)
            a, b, addends = above_lanes(stream, opcode, distance + 3)
            send_copy(stream, writer if writer == "fma" else rng.choice(["dot16", "dot8"]), opcode.half,
                      addends)
            send_gap(stream, distance - 1)
            stream.send(ALL_LANES, opcode, a, b, [addend_pair(rng) for _ in range(8)])

    # a dot result rounded up to a power of two, taken at distances 1 to 4 by products that cancel against it
    for distance in range(1, 5):
        for source in (2, 1, 0):
            half = rng.getrandbits(1)
            address = split_address(16 + distance)
            tops = [rng.randint(0, 8) for _ in range(8)]
            signs = [rng.getrandbits(1) for _ in range(8)]
            writers = [power_of_two_dot(tops[lane], (lane + distance) % 3, signs[lane]) for lane in range(8)]
            a, b, c = zip(*writers)
            stream.send(ALL_LANES, Opcode(dot=1, half=half, acc_wb=1, **address), a, b,
                        [value << (32 * half) for value in c])
            if source == 1:
                send_fillers(stream, distance - 1, 16 + distance)
            else:
                send_gap(stream, distance - 1)
            followers = [cancelling_follower(rng, tops[lane], signs[lane]) for lane in range(8)]
            if source:
                c = [addend_pair(rng) for _ in range(8)]
            else:
                c = [exact(signs[lane], 1, tops[lane], FP32) << (32 * half) for lane in range(8)]
            stream.send(ALL_LANES, Opcode(dot=1, half=half, src=source, **address), *zip(*followers), c)

    # the same for fp64, rounded up by a tie, by more than half an ulp, or toward infinity
    for distance in range(1, 5):
        for source in (2, 1):
            address = split_address(20 + distance)
            rm = (RNE, RMM, RUP, RDN)[(distance + source) % 4]
            tops = [rng.randint(-20, 20) for _ in range(8)]
            if rm in (RUP, RDN):
                signs = [int(rm == RDN)] * 8
                writers = [power_of_two_fma(tops[lane], 2, signs[lane]) for lane in range(8)]
            else:
                signs = [rng.getrandbits(1) for _ in range(8)]
                writers = [power_of_two_fma(tops[lane], lane % 2, signs[lane]) for lane in range(8)]
            stream.send(ALL_LANES, Opcode(rm=rm, acc_wb=1, **address), *zip(*writers))
            if source == 1:
                send_fillers(stream, distance - 1, 20 + distance)
            else:
                send_gap(stream, distance - 1)
            followers = [fma_follower(rng, tops[lane], signs[lane]) for lane in range(8)]
            stream.send(ALL_LANES, Opcode(rm=rng.randrange(5), src=source, **address), *zip(*followers),
                        [double(rng, -8, 8) for _ in range(8)])
    return stream


def send_reader(stream, shape, half, lane_en=ALL_LANES, **fields):
    # half of the readers copy the addend word to the result, so that every bit of it is seen
    rng = stream.rng
    if rng.random() < 0.5:
        send_shape(stream, shape, lane_en, half=half, **fields)
    elif shape == "fma":
        stream.send(lane_en, fma_opcode(rng, rm=0, neg_prod=0, neg_add=0, **fields), [0] * 8,
                    [0x3FF0000000000000] * 8, [double(rng, -8, 8) for _ in range(8)])
    else:
        opcode = dot_opcode(rng, int(shape == "dot8"), half=half, neg_prod=0, neg_add=0, **fields)
        stream.send(lane_en, opcode, [0] * 8, [0] * 8, [addend_pair(rng) for _ in range(8)])


def send_pair(stream, writer, reader, distance, source, writer_half=0, reader_half=0, writer_lanes=ALL_LANES,
              reader_lanes=ALL_LANES, address=5):
    # writer, then reader at the given distance through an accumulator (source 1) or the previous result (2)
    # the idle slot lets the queue drain after a wait, so that the writer is not sent into it
    fields = split_address(address)
    stream.idle()
    if source == 1:
        send_shape(stream, writer, writer_lanes, half=writer_half, acc_wb=1, **fields)
        send_fillers(stream, distance - 1, address)
        send_reader(stream, reader, reader_half, reader_lanes, src=1, **fields)
    else:
        send_shape(stream, writer, writer_lanes, half=writer_half)
        send_gap(stream, distance - 1)
        send_reader(stream, reader, reader_half, reader_lanes, src=2)


def interlock_traffic(name):
    stream = Stream(name, "interlock")
    rng = stream.rng
    initialize(stream, range(16))
    stream.idle(3)

    # dot16 writes the upper half of accumulator 5, and fp64 reads the word
    for distance in (1, 2, 3):
        for _ in range(2):
            send_pair(stream, "dot16", "fma", distance, 1, writer_half=1)
            send_pair(stream, "dot8", "fma", distance, 1, writer_half=0)

    # fp64 writes a word, and a dot product reads one half
    for distance in (1, 2, 3):
        for half in (0, 1):
            send_pair(stream, "fma", rng.choice(["dot16", "dot8"]), distance, 1, reader_half=half)

    # the previous result across shapes and across halves
    for distance in (1, 2, 3):
        for half in (0, 1):
            send_pair(stream, "fma", rng.choice(["dot16", "dot8"]), distance, 2, reader_half=half)
            send_pair(stream, rng.choice(["dot16", "dot8"]), "fma", distance, 2, writer_half=half)
            send_pair(stream, "dot16", "dot8", distance, 2, writer_half=half, reader_half=1 - half)
            send_pair(stream, "dot8", "dot16", distance, 1, writer_half=half, reader_half=1 - half)

    # same-shape chains, which never wait
    stream.idle(3)
    for _ in range(6):
        send_fma(stream, src=1, acc_wb=1, index=6)
    for shape in ("dot16", "dot8", "dot16", "dot8", "dot8", "dot16"):
        send_shape(stream, shape, src=1, acc_wb=1, half=1, index=10)
    for shapes, half in ((("dot8", "dot16", "dot16"), 1), (("fma", "fma", "fma"), 0),
                         (("dot16", "dot8", "dot16"), 0)):
        stream.idle(2)
        for shape in shapes:
            send_shape(stream, shape, src=2, half=half)
    stream.idle(2)

    # the newest write is of the same shape, and an older one at distance 2 is not
    for shape, other in (("fma", "dot16"), ("dot8", "fma")):
        send_shape(stream, other, half=0, acc_wb=1, index=7)
        send_shape(stream, shape, half=0, acc_wb=1, index=7)
        send_reader(stream, shape, 0, src=1, index=7)
        send_shape(stream, other, half=0)
        send_shape(stream, shape, half=0)
        send_reader(stream, shape, 0, src=2)
    stream.idle(2)

    # lane masks: only a lane that both write and read counts
    for writer_lanes, reader_lanes in ((0x0F, 0xF0), (0x0F, 0xFF), (0x80, 0xFF), (0xFF, 0x01), (0x55, 0xAA),
                                       (0xFF, 0x00)):
        for source in (1, 2):
            send_pair(stream, "dot16", "fma", 1, source, writer_half=1, writer_lanes=writer_lanes,
                      reader_lanes=reader_lanes)
            send_pair(stream, "fma", "dot8", 2, source, reader_half=1, writer_lanes=writer_lanes,
                      reader_lanes=reader_lanes)
    stream.idle(3)

    # a stall whose first cycle falls before, in and after every cycle of a wait
    for distance in (1, 2):
        for delay in (None, 0, 1, 2, 3):
            for length in (1, 3):
                fields = split_address(5)
                send_fillers(stream, 1)
                if delay is None:
                    stream.stall(0, length)
                send_shape(stream, "dot16", half=1, acc_wb=1, **fields)
                if delay is not None:
                    stream.stall(delay, length)
                send_fillers(stream, distance - 1, 5)
                send_reader(stream, "fma", 0, src=1, **fields)
    stream.idle(3)

    # a sender at full rate through waits that follow one another
    for _ in range(3):
        for shape in ("fma", "dot16", "fma", "dot8", "dot8", "fma"):
            send_shape(stream, shape, src=1, acc_wb=1, half=1, index=8)
    for _ in range(3):
        for shape, half in (("fma", 0), ("dot16", 0), ("dot8", 1), ("fma", 0), ("dot16", 1), ("dot16", 0)):
            send_shape(stream, shape, src=2, half=half)
    for _ in range(60):
        shape = rng.choice(["fma", "dot16", "dot8"])
        lane_en = rng.choice([ALL_LANES, ALL_LANES, ALL_LANES, rng.randrange(256)])
        fields = {"src": rng.choice([0, 1, 1, 2]), "acc_wb": rng.getrandbits(1), "half": rng.getrandbits(1),
                  **split_address(rng.randrange(9, 13))}
        send_shape(stream, shape, lane_en, **fields)
    return stream


def interlock_disabled_traffic(name):
    # LANE_DISABLE holds DISABLED_LANES for the whole case, so a writer does not write its disabled lanes, while the
    # reader's own enables count in full
    stream = Stream(name, "interlock_disabled")
    rng = stream.rng
    initialize(stream, range(16))
    stream.idle(3)

    # writer and reader masks: all lanes, the writer only in disabled lanes, the reader only in disabled lanes, the
    # reader in one disabled and one enabled lane, both only in disabled lanes, and the writer in every disabled lane
    # with the reader in two enabled ones
    masks = ((0xFF, 0xFF), (0x12, 0xFF), (0xFF, 0x48), (0xFF, 0x06), (0x12, 0x48), (0x5A, 0x81))
    for distance in (1, 2, 3):
        for writer_lanes, reader_lanes in masks:
            for source in (1, 2):
                send_pair(stream, "dot16", "fma", distance, source, writer_half=1, writer_lanes=writer_lanes,
                          reader_lanes=reader_lanes)
                send_pair(stream, "fma", "dot8", distance, source, reader_half=rng.getrandbits(1),
                          writer_lanes=writer_lanes, reader_lanes=reader_lanes)
    stream.idle(3)

    # a sender at full rate with masks that meet the disabled lanes
    for _ in range(80):
        shape = rng.choice(["fma", "dot16", "dot8"])
        lane_en = rng.choice([ALL_LANES, 0x12, 0x48, 0x06, rng.randrange(256)])
        fields = {"src": rng.choice([0, 1, 1, 2]), "acc_wb": rng.getrandbits(1), "half": rng.getrandbits(1),
                  **split_address(rng.randrange(9, 13))}
        send_shape(stream, shape, lane_en, **fields)
    return stream


def interlock():
    return interlock_traffic("interlock")


def interlock_depth2():
    return interlock_traffic("interlock_depth2")


def interlock_disabled():
    return interlock_disabled_traffic("interlock_disabled")


CASES = {
    "workload": workload,
    "workload_depth2": workload,
    "dot8": dot8,
    "dot8_depth2": dot8,
    "partial": partial,
    "partial_depth2": partial,
    "chains": chains,
    "chains_depth2": chains,
    "specials": specials,
    "specials_depth2": specials,
    "stalls": stalls,
    "stalls_depth2": stalls_depth2,
    "random": random_case,
    "random_depth2": random_case,
    "window": window,
    "window_depth2": window,
    "interlock": interlock,
    "interlock_depth2": interlock_depth2,
    "interlock_disabled": interlock_disabled,
    "interlock_disabled_depth2": interlock_disabled,
}
QUEUE_DEPTHS = {name: 2 for name in CASES if name.endswith("_depth2")}
LANE_DISABLES = {"interlock_disabled": DISABLED_LANES, "interlock_disabled_depth2": DISABLED_LANES}
SUSTAINED = ("workload", "dot8", "partial", "workload_depth2", "dot8_depth2", "partial_depth2")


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


def simulate(stream, queue_depth, lane_disable=0):
    model = ClusterModel(queue_depth)
    model.lane_disable = lane_disable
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
    stim, expect, ready, model = simulate(stream, QUEUE_DEPTHS.get(name, 1), LANE_DISABLES.get(name, 0))
    if name in SUSTAINED and model.wait_count:
        raise RuntimeError(f"sustained case {name} waits in {model.wait_count} cycles")
    for suffix, lines in (("stim", stim), ("expect", expect), ("ready", ready)):
        with open(os.path.join(folder, f"{name}.{suffix}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return len(stim), model.op_count, len(expect), model.stall_count, model.wait_count


def generate(folder, names):
    os.makedirs(folder, exist_ok=True)
    print(f"{'case':<27}{'cycles':>8}{'sent':>8}{'results':>9}{'stalled':>9}{'waited':>8}")
    for name in names:
        cycles, sent, results, stalled, waited = write_case(folder, name)
        print(f"{name:<27}{cycles:>8}{sent:>8}{results:>9}{stalled:>9}{waited:>8}")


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
