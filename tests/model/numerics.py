from collections import namedtuple

EXP_MIN = -512
EXP_MAX = 511
MANT_MIN = 1 << 23
MANT_MAX = (1 << 24) - 1
CONTRIB_MAX = (1 << 24) - 1
SUM_BITS = 36
OUT_MAX = (1 << 31) - 1
OUT_MIN = -(1 << 31)

CONTRIB_SAT = 0x1
OUT_SAT = 0x2
FP_OVERFLOW = 0x4
CLOSE_CONTACT = 0x8
CELL_MISMATCH = 0x10

NORMAL = 0
EXCLUDED = 1
SCALED14 = 2

# value is (-1)^sign mant 2^(exp - 23), or zero when mant is 0
Fp = namedtuple("Fp", "sign mant exp")
ZERO = Fp(0, 0, 0)


class Flags:
    def __init__(self):
        self.value = 0

    def set(self, bit):
        self.value |= bit


def tofp(n, k, flags):
    if n == 0:
        return ZERO
    if n < 0:
        sign, a = 1, -n
    else:
        sign, a = 0, n
    width = a.bit_length()

    # round to 24 bits, ties to even
    if width > 24:
        shift = width - 24
        q = a >> shift
        rest = a - (q << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
            if q == 1 << 24:
                q = 1 << 23
                shift += 1
        mant, exp = q, k + shift + 23
    else:
        mant, exp = a << (24 - width), k + width - 1

    if exp > EXP_MAX:
        flags.set(FP_OVERFLOW)
        return Fp(sign, MANT_MAX, EXP_MAX)
    if exp < EXP_MIN:
        return ZERO
    return Fp(sign, mant, exp)


def exact(x):
    # integer and power of two of the exact value
    n = -x.mant if x.sign else x.mant
    return n, x.exp - 23


def mul(a, b, flags):
    if a.mant == 0 or b.mant == 0:
        return ZERO
    na, ka = exact(a)
    nb, kb = exact(b)
    return tofp(na * nb, ka + kb, flags)


def add(a, b, flags):
    if a.mant == 0 and b.mant == 0:
        return ZERO
    if a.mant == 0:
        return tofp(*exact(b), flags)
    if b.mant == 0:
        return tofp(*exact(a), flags)
    na, ka = exact(a)
    nb, kb = exact(b)
    k = min(ka, kb)
    return tofp((na << (ka - k)) + (nb << (kb - k)), k, flags)


def neg(a):
    return a if a.mant == 0 else Fp(1 - a.sign, a.mant, a.exp)


def sub(a, b, flags):
    return add(a, neg(b), flags)


def from_binary32(bits):
    field = (bits >> 23) & 0xFF
    if field == 0:
        return ZERO
    return Fp(bits >> 31 & 1, MANT_MIN | (bits & 0x7FFFFF), field - 127)


def to_fraction(x):
    from fractions import Fraction
    n, k = exact(x)
    return Fraction(n) * Fraction(2) ** k


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# function tables

TableEntry = namedtuple("TableEntry", "a3 a2 a1 a0 exp zero")


def unpack_entry(word):
    return TableEntry(
        signed(word, 16),
        signed(word >> 16, 20),
        signed(word >> 36, 24),
        signed(word >> 60, 27),
        signed(word >> 87, 8),
        word >> 95 & 1)


def pack_entry(a3, a2, a1, a0, exp, zero=0):
    word = a3 & 0xFFFF
    word |= (a2 & 0xFFFFF) << 16
    word |= (a1 & 0xFFFFFF) << 36
    word |= (a0 & 0x7FFFFFF) << 60
    word |= (exp & 0xFF) << 87
    word |= (zero & 1) << 95
    return word


_entries = {}


def horner(word, t, flags):
    entry = _entries.get(word)
    if entry is None:
        entry = _entries[word] = unpack_entry(word)
    h2 = entry.a2 + ((entry.a3 * t) >> 17)
    h1 = entry.a1 + ((h2 * t) >> 17)
    h0 = entry.a0 + ((h1 * t) >> 17)
    return tofp(h0, entry.exp, flags)


def segment_of(r2, table_exp):
    """segment, t and whether the pair is a close contact"""
    if r2 <= 0:
        return 0, 0, True
    b = r2.bit_length() - 1
    if b < table_exp:
        return 0, 0, True
    below = r2 - (1 << b)
    f = below << (23 - b) if b <= 23 else below >> (b - 23)
    return 64 * (b - table_exp) + (f >> 17), f & 0x1FFFF, False


# filter and range

def filter_rc2(rc2):
    return -(-rc2 // (1 << 30))


FILTER_SHIFT = 16
FILTER_BITS = 24 - FILTER_SHIFT
FILTER_DROP = 9
# FILTER_RC2 counts 2^30 u^2, a square of the coarse magnitude 2^(2 FILTER_SHIFT) u^2
FILTER_SCALE = 2 * FILTER_SHIFT - 30


def filter_coarse(c):
    """|c| >> FILTER_SHIFT from the one's complement magnitude, |c| - 1 for a negative c, or None past 2^24"""
    magnitude = -c - 1 if c < 0 else c
    return magnitude >> FILTER_SHIFT if magnitude < 1 << 24 else None


def filter_square(a):
    """a^2 from the folded partial products, without those of weight below 2^FILTER_DROP"""
    square = 0
    for i in range(FILTER_BITS):
        if a >> i & 1:
            if 2 * i >= FILTER_DROP:
                square += 1 << (2 * i)
            for j in range(i + 1, FILTER_BITS):
                if a >> j & 1 and i + j + 1 >= FILTER_DROP:
                    square += 1 << (i + j + 1)
    return square


def filter_bound(coarse):
    """the truncated sum of squares in units of FILTER_RC2"""
    return sum(filter_square(a) for a in coarse) << FILTER_SCALE


def filter_bound_passes(d, limit):
    """the coarse filter bound against FILTER_RC2 = limit"""
    coarse = [filter_coarse(c) for c in d]
    if any(a is None or a * a << FILTER_SCALE >= limit for a in coarse):
        return False
    return filter_bound(coarse) < limit


def filter_passes(d, rc2):
    return filter_bound_passes(d, filter_rc2(rc2))


def in_range(d, rc2):
    if any(abs(c) >= 1 << 24 for c in d):
        return False
    return sum(c * c for c in d) < rc2


# pair function

Setup = namedtuple("Setup", "rc2 table_exp shift t12 t6 tq scale14_lj")


def force_over_distance(setup, r2, c12_bits, c6_bits, qq, pair_class, flags):
    segment, t, close = segment_of(r2, setup.table_exp)
    if close:
        flags.set(CLOSE_CONTACT)
    t12 = horner(setup.t12[segment], t, flags)
    t6 = horner(setup.t6[segment], t, flags)
    tq_index = segment + 512 if pair_class == SCALED14 else segment
    tq = horner(setup.tq[tq_index], t, flags)

    c12 = from_binary32(c12_bits)
    c6 = from_binary32(c6_bits)
    lj = sub(mul(c12, t12, flags), mul(c6, t6, flags), flags)
    if pair_class == SCALED14:
        lj = mul(lj, from_binary32(setup.scale14_lj), flags)
    coulomb = mul(tofp(qq, 0, flags), tq, flags)
    return add(lj, coulomb, flags)


def round_away(p, shift):
    """p 2^shift rounded to nearest, ties away from zero"""
    if shift >= 0:
        return p << shift
    a = abs(p)
    q = (a + (1 << (-shift - 1))) >> -shift
    return -q if p < 0 else q


def contribution(fr, dc, shift, flags):
    if fr.mant == 0:
        return 0
    c = round_away(fr.mant * dc, fr.exp - 23 + shift)
    if fr.sign:
        c = -c
    if abs(c) > CONTRIB_MAX:
        flags.set(CONTRIB_SAT)
        c = CONTRIB_MAX if c > 0 else -CONTRIB_MAX
    return c


def pair(setup, d, c12_bits, c6_bits, qq, pair_class, flags):
    """contribution per axis, added to the partner and subtracted from the home atom"""
    if pair_class == EXCLUDED or not in_range(d, setup.rc2):
        return (0, 0, 0)
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    fr = force_over_distance(setup, r2, c12_bits, c6_bits, qq, pair_class, flags)
    return tuple(contribution(fr, dc, setup.shift, flags) for dc in d)


def saturate_output(total, flags):
    if total > OUT_MAX:
        flags.set(OUT_SAT)
        return OUT_MAX
    if total < OUT_MIN:
        flags.set(OUT_SAT)
        return OUT_MIN
    return total


def is_tie(fr, dc, shift):
    """the exact contribution lies halfway between two integers"""
    if fr.mant == 0 or dc == 0:
        return False
    down = -(fr.exp - 23 + shift)
    if down <= 0:
        return False
    p = abs(fr.mant * dc)
    return p & ((1 << down) - 1) == 1 << (down - 1)
