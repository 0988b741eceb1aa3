#!/usr/bin/env python3
"""Write stimulus and expected results for the lane product testbench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import vfma_model as model  # noqa: E402

FMT_FP64 = "fp64"
FMT_FP16 = "fp16"
FMT_E4M3 = "e4m3"
FMT_E5M2 = "e5m2"

# exponent bits, fraction bits, bias
LAYOUT = {
    FMT_FP64: (11, 52, 1023),
    FMT_FP16: (5, 10, 15),
    FMT_E4M3: (4, 3, 7),
    FMT_E5M2: (5, 2, 15),
}


class Element:
    def __init__(self, fmt, code):
        exp_bits, frac_bits, bias = LAYOUT[fmt]
        width = 1 + exp_bits + frac_bits
        self.sign = (code >> (width - 1)) & 1
        exponent = (code >> frac_bits) & ((1 << exp_bits) - 1)
        fraction = code & ((1 << frac_bits) - 1)
        top = (1 << exp_bits) - 1
        self.frac_bits = frac_bits
        self.zero = exponent == 0 and fraction == 0
        if fmt == FMT_E4M3:
            self.nan = exponent == top and fraction == (1 << frac_bits) - 1
            self.inf = False
            self.snan = False
        else:
            self.nan = exponent == top and fraction != 0
            self.inf = exponent == top and fraction == 0
            self.snan = self.nan and not (fraction >> (frac_bits - 1)) & 1
        self.finite = not (self.nan or self.inf)
        if exponent == 0:
            self.significand = fraction
            self.exponent = 1 - bias
        else:
            self.significand = (1 << frac_bits) | fraction
            self.exponent = exponent - bias
        # FP64 significands as the lane holds them, with the leading one at the top
        if fmt == FMT_FP64 and fraction and exponent == 0:
            while not self.significand >> frac_bits:
                self.significand <<= 1
                self.exponent -= 1


def split(word, fmt, count):
    width = 64 // count
    return [Element(fmt, (word >> (width * k)) & ((1 << width) - 1)) for k in range(count)]


def leading_zeros(significand, width):
    return width - significand.bit_length()


# places of the window that the loop can cut from the products, and the width of their sum
CUTS = 29
SUM_BITS = 33


def cut_sums(sig, table):
    """For every cut s, the products truncated one by one, as the loop forms it from the sum X
    of stage 4 and the correction of s: floor(X / 2^s) less the entry."""
    total = sig - (1 << SUM_BITS) if sig >> (SUM_BITS - 1) else sig
    sums = []
    for cut in range(CUTS):
        entry = (table >> (4 * cut)) & 0xF
        sums.append((total >> cut) - (entry - 16 if entry >> 3 else entry))
    return tuple(sums)


def from_model(a, b, dot, fp8, fmt_a, fmt_b, neg_prod):
    """Port values from the reference model's product step. In dot mode the value is the
    products truncated one by one for every cut, which the sum and correction table must give.

    The model gives a subnormal FP64 operand the exponent -1022 and its significand as it stands.
    The lane normalizes each operand first, so the exact product is shifted up by both operands'
    leading zeros and its exponent lowered by as much (down to -2148).
    """
    if not dot:
        product = model.fma64_product(a, b, neg_prod)
        signaling = model.SIGNALING_NAN in (model.decode(a, model.FP64).kind, model.decode(b, model.FP64).kind)
        none = product.kind != model.FINITE
        nan = product.kind in ("nan", "invalid")
        invalid = product.kind == "invalid" or signaling
        inf = product.kind == model.INFINITY
        zero_neg = product.kind == model.ZERO and product.sign == 1
        exp, sign, sig, care_sign = product.exponent, product.sign, product.significand, True
        if product.kind == model.FINITE:
            shift = sum(leading_zeros(model.decode(x, model.FP64).significand, 53) for x in (a, b))
            exp -= shift
            sig <<= shift
    else:
        ep, terms, classes = model.product_list(a, b, fp8, fmt_a, fmt_b, neg_prod)
        both = classes.positive_infinity and classes.negative_infinity
        none = ep is None
        nan = classes.nan or classes.invalid or both
        invalid = classes.signaling or classes.invalid or both
        inf = classes.positive_infinity or classes.negative_infinity
        zero_neg = classes.all_negative_zero
        exp = 0 if none else ep
        sig = tuple(sum(model.truncate_signed(term, cut) for term in terms) for cut in range(CUTS))
        care_sign = not nan
        sign = int(classes.negative_infinity) if inf and not nan else 0
    if none:
        exp, sig = 0, (0,) * CUTS if dot else 0
    flags = (int(none) << 4) | (int(zero_neg) << 3) | (int(inf) << 2) | (int(nan) << 1) | int(invalid)
    care = (int(care_sign) << 1) | int(not none)
    return exp & 0x1FFF, sign, sig, flags, care


def independent(a, b, dot, fp8, fmt_a, fmt_b, neg_prod):
    """The same port values, worked out here from the element encodings alone."""
    if not dot:
        pairs = [(Element(FMT_FP64, a), Element(FMT_FP64, b))]
    elif not fp8:
        pairs = list(zip(split(a, FMT_FP16, 4), split(b, FMT_FP16, 4)))
    else:
        pairs = list(zip(split(a, FMT_E5M2 if fmt_a else FMT_E4M3, 8),
                         split(b, FMT_E5M2 if fmt_b else FMT_E4M3, 8)))

    products = []
    nan = False
    invalid = False
    inf_signs = set()
    zero_neg = True
    for x, y in pairs:
        sign = x.sign ^ y.sign ^ neg_prod
        if x.nan or y.nan:
            nan = True
            invalid |= x.snan or y.snan
        if (x.inf and y.zero) or (x.zero and y.inf):
            nan = True
            invalid = True
        elif (x.inf or y.inf) and not (x.nan or y.nan):
            inf_signs.add(sign)
        product_zero = (x.zero or y.zero) and x.finite and y.finite
        zero_neg &= product_zero and sign == 1
        if x.finite and y.finite and not x.zero and not y.zero:
            products.append((sign, x.significand * y.significand,
                             x.frac_bits + y.frac_bits, x.exponent + y.exponent))
    if len(inf_signs) == 2:
        nan = True
        invalid = True
    inf = bool(inf_signs) and (dot or not nan)
    none = not products

    care_value = not none
    care_sign = True
    if not dot:
        table = 0
        sign = pairs[0][0].sign ^ pairs[0][1].sign ^ neg_prod
        if products:
            _, sig, _, exp = products[0]
        else:
            sig, exp = 0, 0
    else:
        # the sum with negative products as complements, and for every cut s the amount that
        # truncating the sum by s places overstates the truncated products' sum
        exp = max((p[3] for p in products), default=0)
        total = 0
        kept_terms = []
        for p_sign, significand, frac_bits, p_exp in products:
            shift = p_exp - frac_bits - exp + 27
            kept = significand << shift if shift >= 0 else significand >> -shift
            assert kept < (1 << CUTS)
            kept_terms.append((p_sign, kept))
            total += ~kept if p_sign else kept
        sig = total % (1 << SUM_BITS)
        table = 0
        for cut in range(CUTS):
            truncated = sum(-(kept >> cut) if p_sign else kept >> cut for p_sign, kept in kept_terms)
            table |= (((total >> cut) - truncated) & 0xF) << (4 * cut)
        if nan:
            sign = 0
            care_sign = False
        else:
            sign = int(inf and inf_signs.pop())
    if none:
        exp, sig, table = 0, 0, 0
    elif not dot:
        assert sig >> 104 and exp >= -2148
    flags = (int(none) << 4) | (int(zero_neg) << 3) | (int(inf) << 2) | (int(nan) << 1) | int(invalid)
    care = (int(care_sign) << 1) | int(care_value)
    return exp & 0x1FFF, sign, sig, table, flags, care


def pick_fp64(rng):
    kind = rng.choices(
        ["normal", "subnormal", "zero", "inf", "qnan", "snan", "edge", "ones"],
        [60, 10, 6, 4, 3, 3, 8, 6])[0]
    sign = rng.getrandbits(1) << 63
    fraction = rng.getrandbits(52)
    if kind == "normal":
        return sign | (rng.randint(1, 2046) << 52) | fraction
    if kind == "subnormal":
        return sign | max(fraction >> rng.randint(0, 51), 1)
    if kind == "zero":
        return sign
    if kind == "inf":
        return sign | (0x7FF << 52)
    if kind == "qnan":
        return sign | (0x7FF << 52) | (1 << 51) | (fraction >> 1)
    if kind == "snan":
        return sign | (0x7FF << 52) | max(fraction >> 1, 1)
    if kind == "edge":
        return sign | (rng.choice([1, 2, 1022, 1023, 2045, 2046]) << 52) | rng.choice([0, (1 << 52) - 1, fraction])
    return sign | (rng.randint(1, 2046) << 52) | rng.choice([(1 << 52) - 1, 0x5555555555555, 0xAAAAAAAAAAAAA])


def pick_small(rng, fmt, special_weight):
    exp_bits, frac_bits, _ = LAYOUT[fmt]
    width = 1 + exp_bits + frac_bits
    top = (1 << exp_bits) - 1
    sign = rng.getrandbits(1) << (width - 1)
    fraction = rng.getrandbits(frac_bits)
    kind = rng.choices(["normal", "subnormal", "zero", "special", "max"],
                       [70, 10, 8, special_weight, 4])[0]
    if kind == "normal":
        limit = top if fmt == FMT_E4M3 else top - 1
        code = (rng.randint(1, limit) << frac_bits) | fraction
        if fmt == FMT_E4M3 and code == (top << frac_bits) | ((1 << frac_bits) - 1):
            code -= 1
        return sign | code
    if kind == "subnormal":
        return sign | max(fraction, 1)
    if kind == "zero":
        return sign
    if kind == "max":
        if fmt == FMT_E4M3:
            return sign | (top << frac_bits) | ((1 << frac_bits) - 2)
        return sign | ((top - 1) << frac_bits) | ((1 << frac_bits) - 1)
    if fmt == FMT_E4M3:
        return sign | (top << frac_bits) | ((1 << frac_bits) - 1)
    return sign | (top << frac_bits) | rng.choice([0, 0, 1, 1 << (frac_bits - 1), (1 << frac_bits) - 1])


def pack(codes, width):
    word = 0
    for k, code in enumerate(codes):
        word |= code << (width * k)
    return word


def random_dot(rng, fp8, fmt_a, fmt_b, special_weight):
    count, width = (8, 8) if fp8 else (4, 16)
    format_a = (FMT_E5M2 if fmt_a else FMT_E4M3) if fp8 else FMT_FP16
    format_b = (FMT_E5M2 if fmt_b else FMT_E4M3) if fp8 else FMT_FP16
    a = pack([pick_small(rng, format_a, special_weight) for _ in range(count)], width)
    b = pack([pick_small(rng, format_b, special_weight) for _ in range(count)], width)
    return a, b


def cancelling_dot(rng, fp8, fmt_a, fmt_b):
    """Products in pairs of equal magnitude and opposite sign, so that S is zero."""
    count, width = (8, 8) if fp8 else (4, 16)
    format_a = (FMT_E5M2 if fmt_a else FMT_E4M3) if fp8 else FMT_FP16
    format_b = (FMT_E5M2 if fmt_b else FMT_E4M3) if fp8 else FMT_FP16
    sign_a = 1 << (width - 1)
    codes_a = []
    codes_b = []
    for _ in range(count // 2):
        x = pick_small(rng, format_a, 0) & (sign_a - 1)
        y = pick_small(rng, format_b, 0)
        codes_a += [x, x | sign_a]
        codes_b += [y, y]
    return pack(codes_a, width), pack(codes_b, width)


def spread_dot(rng, fp8, fmt_a, fmt_b):
    """One large product and others far below it, partly or wholly under the window."""
    count, width = (8, 8) if fp8 else (4, 16)
    format_a = (FMT_E5M2 if fmt_a else FMT_E4M3) if fp8 else FMT_FP16
    format_b = (FMT_E5M2 if fmt_b else FMT_E4M3) if fp8 else FMT_FP16
    exp_a, frac_a, _ = LAYOUT[format_a]
    exp_b, frac_b, _ = LAYOUT[format_b]
    codes_a = []
    codes_b = []
    for k in range(count):
        high = k == 0
        limit_a = (1 << exp_a) - 2
        limit_b = (1 << exp_b) - 2
        ea = rng.randint(limit_a - 2, limit_a) if high else rng.randint(0, limit_a // 2)
        eb = rng.randint(limit_b - 2, limit_b) if high else rng.randint(0, limit_b // 2)
        codes_a.append((rng.getrandbits(1) << (width - 1)) | (ea << frac_a) | rng.getrandbits(frac_a))
        codes_b.append((rng.getrandbits(1) << (width - 1)) | (eb << frac_b) | rng.getrandbits(frac_b))
    rng.shuffle(codes_a)
    return pack(codes_a, width), pack(codes_b, width)


def directed():
    cases = []
    # worked case of the window rule, E4M3 on both sides
    cases.append((0x0000000060600201, 0x0000000060600102, 1, 1, 0, 0, 0))
    # fp64: 1 x 1, max x max, min subnormal x min subnormal, 1 x -0, inf x 0, snan, qnan
    cases.append((0x3FF0000000000000, 0x3FF0000000000000, 0, 0, 0, 0, 0))
    cases.append((0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, 0, 0, 0, 0, 1))
    cases.append((0x0000000000000001, 0x0000000000000001, 0, 0, 0, 0, 0))
    cases.append((0x000FFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, 0, 0, 0, 0, 0))
    # fp64 subnormals normalized: product below 2 and above 2, one or both subnormal, every shift
    cases.append((0x0000000000000003, 0x3FF0000000000000, 0, 0, 0, 0, 0))
    cases.append((0x0000000000000003, 0x3FF8000000000000, 0, 0, 0, 0, 1))
    cases.append((0x0008000000000000, 0x0008000000000000, 0, 0, 0, 0, 0))
    cases.append((0x000FFFFFFFFFFFFF, 0x000FFFFFFFFFFFFF, 0, 0, 0, 0, 0))
    cases.append((0x0000000000000001, 0x7FEFFFFFFFFFFFFF, 0, 0, 0, 0, 0))
    for shift in range(52):
        cases.append((0x000FFFFFFFFFFFFF >> shift, 0x0000000000000001 << shift, 0, 0, 0, 0, shift & 1))
    cases.append((0x3FF0000000000000, 0x8000000000000000, 0, 0, 0, 0, 0))
    cases.append((0x7FF0000000000000, 0x0000000000000000, 0, 0, 0, 0, 0))
    cases.append((0x7FF0000000000001, 0x3FF0000000000000, 0, 0, 0, 0, 0))
    cases.append((0x7FF8000000000000, 0x3FF0000000000000, 0, 0, 0, 0, 0))
    cases.append((0xFFF0000000000000, 0x7FF0000000000000, 0, 0, 0, 0, 1))
    cases.append((0x8000000000000000, 0x0000000000000000, 0, 0, 0, 0, 0))
    # dot16: all ones significands, subnormal-only Ep, -0 products, opposite infinities
    cases.append((0x7BFF7BFF7BFF7BFF, 0x7BFF7BFF7BFF7BFF, 1, 0, 0, 0, 0))
    cases.append((0x0001000200030004, 0x03FF000100020003, 1, 0, 0, 0, 0))
    cases.append((0x8000800080008000, 0x0000000000000000, 1, 0, 0, 0, 0))
    cases.append((0x8000800080008000, 0x0000000000000000, 1, 0, 0, 0, 1))
    cases.append((0x7C00FC0000000000, 0x3C003C0000000000, 1, 0, 0, 0, 0))
    cases.append((0x7C00000000000000, 0x0000000000000000, 1, 0, 0, 0, 0))
    cases.append((0x7D00000000000000, 0x3C00000000000000, 1, 0, 0, 0, 0))
    cases.append((0x7C007C0000000000, 0x3C003C0000000000, 1, 0, 0, 0, 1))
    # dot8: each format pair at its extremes, E4M3 NaN is quiet, E5M2 signaling NaN
    for fmt_a in (0, 1):
        for fmt_b in (0, 1):
            cases.append((0x7E7E7E7E7E7E7E7E if not fmt_a else 0x7B7B7B7B7B7B7B7B,
                          0x7E7E7E7E7E7E7E7E if not fmt_b else 0x7B7B7B7B7B7B7B7B, 1, 1, fmt_a, fmt_b, 0))
            cases.append((0x0101010101010101, 0x0101010101010101, 1, 1, fmt_a, fmt_b, 1))
            cases.append((0x7E01000000000000, 0x7E01000000000000, 1, 1, fmt_a, fmt_b, 0))
    cases.append((0x7F00000000000000, 0x3800000000000000, 1, 1, 0, 0, 0))
    cases.append((0x7D00000000000000, 0x3800000000000000, 1, 1, 1, 0, 0))
    cases.append((0x7E00000000000000, 0x3800000000000000, 1, 1, 1, 0, 0))
    cases.append((0x7C00000000000000, 0x3C00000000000000, 1, 1, 1, 1, 0))
    cases.append((0x7C00000000000000, 0x0000000000000000, 1, 1, 1, 0, 0))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed()
    while len(cases) < args.count:
        mode = rng.choice(["fp64", "fp64", "fp16", "fp8"])
        neg_prod = rng.getrandbits(1)
        if mode == "fp64":
            cases.append((pick_fp64(rng), pick_fp64(rng), 0, 0, 0, 0, neg_prod))
            continue
        fp8 = int(mode == "fp8")
        fmt_a = rng.getrandbits(1) if fp8 else 0
        fmt_b = rng.getrandbits(1) if fp8 else 0
        shape = rng.choices(["plain", "clean", "cancel", "spread"], [30, 40, 10, 20])[0]
        if shape == "cancel":
            a, b = cancelling_dot(rng, fp8, fmt_a, fmt_b)
        elif shape == "spread":
            a, b = spread_dot(rng, fp8, fmt_a, fmt_b)
        else:
            a, b = random_dot(rng, fp8, fmt_a, fmt_b, 2 if shape == "plain" else 0)
        cases.append((a, b, 1, fp8, fmt_a, fmt_b, neg_prod))

    with open(args.output, "w") as out:
        for case in cases:
            a, b, dot, fp8, fmt_a, fmt_b, neg_prod = case
            exp, sign, sig, table, flags, care = independent(*case)
            value = cut_sums(sig, table) if dot else sig
            if (exp, sign, value, flags, care) != from_model(*case):
                sys.exit(f"model and vector script disagree on {case}")
            control = dot | (fp8 << 1) | (fmt_a << 2) | (fmt_b << 3) | (neg_prod << 4)
            out.write(f"{a:016x} {b:016x} {control:02x} {exp:04x} {sign:x} {sig:027x} {table:029x} "
                      f"{flags:02x} {care:x}\n")


if __name__ == "__main__":
    main()
