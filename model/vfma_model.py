from collections import namedtuple

RNE = 0
RTZ = 1
RDN = 2
RUP = 3
RMM = 4

INVALID = 8
OVERFLOW = 4
UNDERFLOW = 2
INEXACT = 1

QNAN64 = 0x7FF8000000000000
QNAN32 = 0x7FC00000

ZERO = "zero"
FINITE = "finite"
INFINITY = "infinity"
QUIET_NAN = "qnan"
SIGNALING_NAN = "snan"

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

Format = namedtuple("Format", "exponent_bits fraction_bits bias ieee")

FP64 = Format(11, 52, 1023, True)
FP32 = Format(8, 23, 127, True)
FP16 = Format(5, 10, 15, True)
E5M2 = Format(5, 2, 15, True)
E4M3 = Format(4, 3, 7, False)

Element = namedtuple("Element", "kind sign significand exponent")
Product = namedtuple("Product", "sign exponent significand kind")
ProductClass = namedtuple(
    "ProductClass",
    "nan signaling invalid positive_infinity negative_infinity all_negative_zero")


def decode(bits, fmt):
    """Split a value into (kind, sign, significand, exponent), value = significand * 2^(exponent - fraction_bits)."""
    width = 1 + fmt.exponent_bits + fmt.fraction_bits
    sign = (bits >> (width - 1)) & 1
    biased = (bits >> fmt.fraction_bits) & ((1 << fmt.exponent_bits) - 1)
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    top = (1 << fmt.exponent_bits) - 1

    if fmt.ieee and biased == top:
        if fraction == 0:
            return Element(INFINITY, sign, 0, 0)
        if fraction >> (fmt.fraction_bits - 1):
            return Element(QUIET_NAN, sign, 0, 0)
        return Element(SIGNALING_NAN, sign, 0, 0)

    # e4m3 keeps only s.1111.111 as nan and has no infinity
    if not fmt.ieee and biased == top and fraction == (1 << fmt.fraction_bits) - 1:
        return Element(QUIET_NAN, sign, 0, 0)

    if biased == 0:
        if fraction == 0:
            return Element(ZERO, sign, 0, 0)
        return Element(FINITE, sign, fraction, 1 - fmt.bias)
    return Element(FINITE, sign, fraction | (1 << fmt.fraction_bits), biased - fmt.bias)


def is_nan(element):
    return element.kind in (QUIET_NAN, SIGNALING_NAN)


def shift_round(value, shift, negative, rm):
    if shift <= 0:
        return value << -shift, False
    kept = value >> shift
    rest = value - (kept << shift)
    if rest == 0:
        return kept, False

    half = 1 << (shift - 1)
    if rm == RTZ:
        up = False
    elif rm == RDN:
        up = negative
    elif rm == RUP:
        up = not negative
    elif rm == RMM:
        up = rest >= half
    else:
        up = rest > half or (rest == half and (kept & 1) == 1)
    return kept + up, True


def largest_finite(fmt):
    return (((1 << fmt.exponent_bits) - 2) << fmt.fraction_bits) | ((1 << fmt.fraction_bits) - 1)


def infinity(fmt):
    return ((1 << fmt.exponent_bits) - 1) << fmt.fraction_bits


def round_pack(negative, significand, exponent, rm, fmt):
    """Round (-1)^negative * significand * 2^exponent (significand > 0) to fmt, returning (bits, flags)."""
    width = 1 + fmt.exponent_bits + fmt.fraction_bits
    sign_bit = int(negative) << (width - 1)
    emin = 1 - fmt.bias
    emax = fmt.bias
    top = exponent + significand.bit_length() - 1

    # unbounded exponent, for overflow and tininess
    step = top - fmt.fraction_bits
    rounded, inexact = shift_round(significand, step - exponent, negative, rm)
    if rounded >> (fmt.fraction_bits + 1):
        rounded >>= 1
        step += 1
    rounded_top = step + fmt.fraction_bits

    if rounded_top > emax:
        if rm in (RNE, RMM) or (rm == RDN and negative) or (rm == RUP and not negative):
            return sign_bit | infinity(fmt), OVERFLOW | INEXACT
        return sign_bit | largest_finite(fmt), OVERFLOW | INEXACT

    tiny = rounded_top < emin
    if top < emin:
        step = emin - fmt.fraction_bits
        rounded, inexact = shift_round(significand, step - exponent, negative, rm)

    flags = INEXACT if inexact else 0
    if tiny and inexact:
        flags |= UNDERFLOW

    if rounded >> fmt.fraction_bits:
        biased = step + fmt.fraction_bits + fmt.bias
        fraction = rounded & ((1 << fmt.fraction_bits) - 1)
        return sign_bit | (biased << fmt.fraction_bits) | fraction, flags
    return sign_bit | rounded, flags


def normalize_rm(rm):
    return rm if rm <= RMM else RNE


def fma64_product(a, b, neg_prod=0):
    """Exact product: significand * 2^(exponent - 104), exponent = ea + eb with e = -1022 for subnormals."""
    x = decode(a, FP64)
    y = decode(b, FP64)
    sign = x.sign ^ y.sign ^ neg_prod

    if is_nan(x) or is_nan(y):
        return Product(sign, 0, 0, "nan")
    if (x.kind == INFINITY and y.kind == ZERO) or (x.kind == ZERO and y.kind == INFINITY):
        return Product(sign, 0, 0, "invalid")
    if x.kind == INFINITY or y.kind == INFINITY:
        return Product(sign, 0, 0, INFINITY)
    if x.kind == ZERO or y.kind == ZERO:
        return Product(sign, 0, 0, ZERO)
    return Product(sign, x.exponent + y.exponent, x.significand * y.significand, FINITE)


def fma64(a, b, c, rm=RNE, neg_prod=0, neg_add=0):
    rm = normalize_rm(rm)
    x = decode(a, FP64)
    y = decode(b, FP64)
    z = decode(c, FP64)
    product = fma64_product(a, b, neg_prod)
    addend_sign = z.sign ^ neg_add

    # nan results
    signaling = SIGNALING_NAN in (x.kind, y.kind, z.kind)
    opposite_infinities = (product.kind == INFINITY and z.kind == INFINITY
                           and product.sign != addend_sign)
    if product.kind in ("nan", "invalid") or is_nan(z) or opposite_infinities:
        invalid = signaling or product.kind == "invalid" or opposite_infinities
        return QNAN64, INVALID if invalid else 0

    if product.kind == INFINITY:
        return (product.sign << 63) | infinity(FP64), 0
    if z.kind == INFINITY:
        return (addend_sign << 63) | infinity(FP64), 0

    if product.kind == ZERO and z.kind == ZERO:
        if product.sign and addend_sign:
            return 1 << 63, 0
        if rm == RDN and (product.sign or addend_sign):
            return 1 << 63, 0
        return 0, 0

    # exact sum on a common exponent
    terms = []
    if product.kind == FINITE:
        terms.append((product.sign, product.significand, product.exponent - 104))
    if z.kind == FINITE:
        terms.append((addend_sign, z.significand, z.exponent - 52))
    base = min(term[2] for term in terms)
    total = 0
    for sign, significand, exponent in terms:
        value = significand << (exponent - base)
        total += -value if sign else value

    if total == 0:
        return (1 << 63 if rm == RDN else 0), 0
    return round_pack(total < 0, abs(total), base, rm, FP64)


def element_format(fp8, fmt):
    if not fp8:
        return FP16
    return E5M2 if fmt else E4M3


def product_terms(a, b, fp8=0, fmt_a=0, fmt_b=0, neg_prod=0):
    """(Ep or None, sum of the products truncated to the window of Ep in units of 2^(Ep - 27), ProductClass)."""
    ep, terms, classes = product_list(a, b, fp8, fmt_a, fmt_b, neg_prod)
    return ep, sum(terms), classes


def product_list(a, b, fp8=0, fmt_a=0, fmt_b=0, neg_prod=0):
    """(Ep or None, signed products truncated to the window of Ep in units of 2^(Ep - 27), ProductClass)."""
    format_a = element_format(fp8, fmt_a)
    format_b = element_format(fp8, fmt_b)
    width = 8 if fp8 else 16
    count = 64 // width
    fraction_sum = format_a.fraction_bits + format_b.fraction_bits

    nan = False
    signaling = False
    invalid = False
    positive_infinity = False
    negative_infinity = False
    all_negative_zero = True
    finite = []

    for k in range(count):
        x = decode((a >> (width * k)) & ((1 << width) - 1), format_a)
        y = decode((b >> (width * k)) & ((1 << width) - 1), format_b)
        sign = x.sign ^ y.sign ^ neg_prod
        if SIGNALING_NAN in (x.kind, y.kind):
            signaling = True
        if is_nan(x) or is_nan(y):
            nan = True
            all_negative_zero = False
        elif (x.kind, y.kind) in ((INFINITY, ZERO), (ZERO, INFINITY)):
            invalid = True
            all_negative_zero = False
        elif INFINITY in (x.kind, y.kind):
            if sign:
                negative_infinity = True
            else:
                positive_infinity = True
            all_negative_zero = False
        elif ZERO in (x.kind, y.kind):
            if not sign:
                all_negative_zero = False
        else:
            finite.append((sign, x.exponent + y.exponent, x.significand * y.significand))
            all_negative_zero = False

    classes = ProductClass(nan, signaling, invalid, positive_infinity,
                           negative_infinity, all_negative_zero)
    if not finite:
        return None, [], classes

    # truncate each product to the window of ep
    ep = max(term[1] for term in finite)
    terms = []
    for sign, exponent, significand in finite:
        shift = 27 - fraction_sum - (ep - exponent)
        value = significand << shift if shift >= 0 else significand >> -shift
        terms.append(-value if sign else value)
    return ep, terms, classes


def truncate_signed(value, shift):
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


def dot(a, b, c, fp8=0, fmt_a=0, fmt_b=0, neg_prod=0, neg_add=0):
    ep, terms, classes = product_list(a, b, fp8, fmt_a, fmt_b, neg_prod)
    z = decode(c & MASK32, FP32)
    addend_sign = z.sign ^ neg_add
    product_infinity = classes.positive_infinity or classes.negative_infinity
    product_sign = 1 if classes.negative_infinity else 0

    # nan results
    opposite_products = classes.positive_infinity and classes.negative_infinity
    opposite_addend = (product_infinity and z.kind == INFINITY
                       and (classes.positive_infinity and addend_sign
                            or classes.negative_infinity and not addend_sign))
    invalid = (classes.signaling or z.kind == SIGNALING_NAN or classes.invalid
               or opposite_products or opposite_addend)
    if classes.nan or is_nan(z) or invalid:
        return QNAN32, INVALID if invalid else 0

    if product_infinity:
        return (product_sign << 31) | infinity(FP32), 0
    if z.kind == INFINITY:
        return (addend_sign << 31) | infinity(FP32), 0

    if ep is None and z.kind == ZERO:
        if classes.all_negative_zero and addend_sign:
            return 1 << 31, 0
        return 0, 0

    # window of e = max(ep, ec)
    exponents = []
    if ep is not None:
        exponents.append(ep)
    if z.kind == FINITE:
        exponents.append(z.exponent)
    window = max(exponents)

    # each term truncated to the window of e
    summed = 0
    if ep is not None:
        summed = sum(truncate_signed(term, window - ep) for term in terms)
    if z.kind == FINITE:
        shift = z.exponent - window + 27 - FP32.fraction_bits
        value = z.significand << shift if shift >= 0 else z.significand >> -shift
        summed += -value if addend_sign else value

    if summed == 0:
        return 0, 0
    return round_pack(summed < 0, abs(summed), window - 27, RNE, FP32)


Opcode = namedtuple(
    "Opcode",
    "dot fp8 fmt_a fmt_b rm neg_prod neg_add src half acc_wb thread index",
    defaults=(0,) * 12)

OPCODE_FIELDS = (
    ("dot", 0, 1), ("fp8", 1, 1), ("fmt_a", 2, 1), ("fmt_b", 3, 1),
    ("rm", 4, 3), ("neg_prod", 7, 1), ("neg_add", 8, 1), ("src", 9, 2),
    ("half", 11, 1), ("acc_wb", 12, 1), ("thread", 13, 1), ("index", 14, 5),
)

SRC_OPERAND = 0
SRC_ACCUMULATOR = 1
SRC_PREVIOUS = 2


def decode_opcode(word):
    return Opcode(**{name: (word >> low) & ((1 << size) - 1)
                     for name, low, size in OPCODE_FIELDS})


def encode_opcode(opcode=None, **fields):
    if opcode is None:
        opcode = Opcode(**fields)
    elif fields:
        opcode = opcode._replace(**fields)
    word = 0
    for name, low, size in OPCODE_FIELDS:
        value = getattr(opcode, name)
        if value >> size:
            raise ValueError(f"opcode field {name} out of range: {value}")
        word |= value << low
    return word


def addend_source(src):
    return SRC_OPERAND if src == 3 else src


def lane_op(opcode, a, b, addend_word):
    """One lane's result word and flags. opcode is an Opcode or its 19-bit code, addend_word the chosen 64-bit source."""
    if isinstance(opcode, int):
        opcode = decode_opcode(opcode)
    if not opcode.dot:
        return fma64(a, b, addend_word, opcode.rm, opcode.neg_prod, opcode.neg_add)

    shift = 32 * opcode.half
    addend = (addend_word >> shift) & MASK32
    result, flags = dot(a, b, addend, opcode.fp8, opcode.fmt_a, opcode.fmt_b,
                        opcode.neg_prod, opcode.neg_add)
    return result << shift, flags
