import random

import pytest

import numerics as n
from numerics import Fp

ONE = Fp(0, 1 << 23, 0)


def fp(n_value, k=0):
    flags = n.Flags()
    return n.tofp(n_value, k, flags), flags.value


# rounding to 24 bits

@pytest.mark.parametrize("value, k, expected", [
    ((1 << 24) + 1, 0, Fp(0, 1 << 23, 24)),
    ((1 << 24) + 3, 0, Fp(0, (1 << 23) + 2, 24)),
    ((1 << 25) - 1, 0, Fp(0, 1 << 23, 25)),
    ((1 << 25) + 3, 0, Fp(0, (1 << 23) + 1, 25)),
    ((1 << 25) + 2, 0, Fp(0, 1 << 23, 25)),
    ((1 << 25) + 6, 0, Fp(0, (1 << 23) + 2, 25)),
    (-((1 << 24) + 1), 0, Fp(1, 1 << 23, 24)),
    (-((1 << 24) + 3), 0, Fp(1, (1 << 23) + 2, 24)),
    (5, -3, Fp(0, 5 << 21, -1)),
    ((1 << 24) - 1, 0, Fp(0, (1 << 24) - 1, 23)),
])
def test_ties_to_even(value, k, expected):
    assert fp(value, k) == (expected, 0)


def test_add_rounds_once():
    flags = n.Flags()
    tiny = Fp(0, 1 << 23, -24)
    assert n.add(ONE, tiny, flags) == ONE
    odd = Fp(0, (1 << 23) + 1, 0)
    assert n.add(odd, tiny, flags) == Fp(0, (1 << 23) + 2, 0)
    assert n.sub(odd, odd, flags) == n.ZERO
    assert n.sub(n.neg(odd), n.neg(odd), flags) == Fp(0, 0, 0)
    assert flags.value == 0


def test_mul_exact_then_rounded():
    flags = n.Flags()
    three = Fp(0, 3 << 22, 1)
    assert n.mul(three, three, flags) == Fp(0, 9 << 20, 3)
    # (2^24 - 1)^2 = 2^48 - 2^25 + 1 rounds down to 2^48 - 2^25
    big = Fp(0, (1 << 24) - 1, 23)
    assert n.mul(big, big, flags) == Fp(0, (1 << 24) - 2, 47)
    assert n.mul(n.neg(three), three, flags) == Fp(1, 9 << 20, 3)
    assert flags.value == 0


# exponent range

@pytest.mark.parametrize("value, k, expected, flag", [
    (1, 511, Fp(0, 1 << 23, 511), 0),
    ((1 << 24) - 1, 488, Fp(0, (1 << 24) - 1, 511), 0),
    (1, 512, Fp(0, (1 << 24) - 1, 511), n.FP_OVERFLOW),
    ((1 << 25) - 1, 487, Fp(0, (1 << 24) - 1, 511), n.FP_OVERFLOW),
    (-1, 600, Fp(1, (1 << 24) - 1, 511), n.FP_OVERFLOW),
    (1, -512, Fp(0, 1 << 23, -512), 0),
    (1, -513, n.ZERO, 0),
    ((1 << 25) - 1, -537, Fp(0, 1 << 23, -512), 0),
    ((1 << 24) - 1, -536, n.ZERO, 0),
    (-3, -600, n.ZERO, 0),
])
def test_exponent_range(value, k, expected, flag):
    assert fp(value, k) == (expected, flag)


def test_overflow_and_flush_in_products():
    flags = n.Flags()
    huge = Fp(0, 1 << 23, 300)
    assert n.mul(huge, huge, flags) == Fp(0, (1 << 24) - 1, 511)
    assert flags.value == n.FP_OVERFLOW
    flags = n.Flags()
    tiny = Fp(1, 1 << 23, -300)
    assert n.mul(tiny, Fp(0, 1 << 23, -300), flags) == n.ZERO
    assert n.add(Fp(0, 1 << 23, -512), Fp(1, (1 << 23) + 1, -512), flags) == n.ZERO
    assert flags.value == 0


# binary32 decoding

@pytest.mark.parametrize("bits, expected", [
    (0x3F800000, Fp(0, 1 << 23, 0)),
    (0xBF000000, Fp(1, 1 << 23, -1)),
    (0x00000000, n.ZERO),
    (0x00400000, n.ZERO),
    (0x807FFFFF, n.ZERO),
    (0x00800000, Fp(0, 1 << 23, -126)),
    (0x7F800000, Fp(0, 1 << 23, 128)),
    (0x7FC00000, Fp(0, 3 << 22, 128)),
    (0xFF800001, Fp(1, (1 << 23) + 1, 128)),
    (0x7F7FFFFF, Fp(0, (1 << 24) - 1, 127)),
])
def test_binary32(bits, expected):
    assert n.from_binary32(bits) == expected


# table index and t

@pytest.mark.parametrize("r2, k0, expected", [
    (1 << 40, 38, (128, 0, False)),
    ((1 << 40) + (1 << 39) + (1 << 23), 38, (160, 64, False)),
    ((1 << 46) - 1, 38, (511, (1 << 17) - 1, False)),
    ((1 << 38) - 1, 38, (0, 0, True)),
    (1 << 38, 38, (0, 0, False)),
    (0, 38, (0, 0, True)),
    (100049, 10, (417, 92288, False)),
    (1, 0, (0, 0, False)),
    (3, 0, (96, 0, False)),
    (7, 0, (176, 0, False)),
    ((1 << 23) + 5, 20, (192, 5, False)),
    (5, -3, (5 * 64 + 16, 0, False)),
])
def test_segment(r2, k0, expected):
    assert n.segment_of(r2, k0) == expected


def test_entry_fields_round_trip():
    word = n.pack_entry(-1, -(1 << 19), (1 << 23) - 1, -(1 << 26), -128, 0)
    assert n.unpack_entry(word) == (-1, -(1 << 19), (1 << 23) - 1, -(1 << 26), -128, 0)
    assert word >> 96 == 0
    assert n.pack_entry(0, 0, 0, 0, 0, 1) == 1 << 95


def test_horner_shifts_towards_minus_infinity():
    flags = n.Flags()
    word = n.pack_entry(-1, 0, 0, 1 << 23, 0)
    assert n.horner(word, 1, flags) == Fp(0, (1 << 24) - 2, 22)
    word = n.pack_entry(0, 0, 1 << 17, 100, -2)
    assert n.horner(word, 12345, flags) == n.tofp(12445, -2, flags)
    word = n.pack_entry((1 << 15) - 1, (1 << 19) - 1, (1 << 23) - 1, (1 << 26) - 1, 127)
    top = n.horner(word, (1 << 17) - 1, flags)
    assert top.exp == 127 + 26 and flags.value == 0


# contribution

@pytest.mark.parametrize("fr, d, shift, expected", [
    (ONE, (1 << 22) + 1, -1, (1 << 21) + 1),
    (ONE, -((1 << 22) + 1), -1, -((1 << 21) + 1)),
    (n.neg(ONE), (1 << 22) + 1, -1, -((1 << 21) + 1)),
    (ONE, 1, -1, 1),
    (ONE, -1, -1, -1),
    (ONE, 1, -2, 0),
    (ONE, 3, -2, 1),
    (ONE, -3, -2, -1),
    (ONE, 5, -2, 1),
    (Fp(0, 3 << 22, -1), 1, 0, 1),
    (Fp(0, 1 << 23, -2), 2, 0, 1),
    (Fp(0, 1 << 23, -3), 2, 0, 0),
    (n.ZERO, 12345, 10, 0),
])
def test_contribution_rounding(fr, d, shift, expected):
    flags = n.Flags()
    assert n.contribution(fr, d, shift, flags) == expected
    assert flags.value == 0


def test_contribution_antisymmetric():
    rnd = random.Random(7)
    flags = n.Flags()
    for _ in range(2000):
        fr = Fp(rnd.randrange(2), rnd.randrange(1 << 23, 1 << 24), rnd.randrange(-40, 40))
        d = rnd.randrange(-(1 << 24) + 1, 1 << 24)
        shift = rnd.randrange(-30, 10)
        assert n.contribution(fr, -d, shift, flags) == -n.contribution(fr, d, shift, flags)


@pytest.mark.parametrize("fr, d, shift, expected, flag", [
    (ONE, (1 << 24) - 1, 0, (1 << 24) - 1, 0),
    (ONE, 1 << 24, 0, (1 << 24) - 1, n.CONTRIB_SAT),
    (ONE, -(1 << 24), 0, -((1 << 24) - 1), n.CONTRIB_SAT),
    (ONE, (1 << 25) - 1, -1, (1 << 24) - 1, n.CONTRIB_SAT),
    (ONE, (1 << 25) - 3, -1, (1 << 24) - 1, 0),
    (Fp(1, (1 << 24) - 1, 511), 3, 40, -((1 << 24) - 1), n.CONTRIB_SAT),
])
def test_contribution_saturation(fr, d, shift, expected, flag):
    flags = n.Flags()
    assert n.contribution(fr, d, shift, flags) == expected
    assert flags.value == flag


# range and filter

def test_range_bounds():
    assert n.in_range(((1 << 24) - 1, 0, 0), 1 << 48)
    assert not n.in_range((1 << 24, 0, 0), 1 << 48)
    assert not n.in_range((0, -(1 << 24), 0), 1 << 48)
    assert n.in_range((0, 0, -((1 << 24) - 1)), 1 << 48)
    assert n.in_range((3, 4, 0), 26)
    assert not n.in_range((3, 4, 1), 26)
    assert n.filter_rc2(1 << 46) == 1 << 16
    assert n.filter_rc2((1 << 46) + 1) == (1 << 16) + 1
    assert n.filter_rc2(1) == 1
    assert n.filter_passes(((1 << 24) - 1, 0, 0), 1 << 48)
    assert not n.filter_passes((1 << 24, 0, 0), 1 << 48)
    # the one's complement magnitude lets -2^24 through, and the pipeline finds it out of range
    assert n.filter_passes((-(1 << 24), 0, 0), 1 << 48)
    assert not n.filter_passes((-(1 << 24) - 1, 0, 0), 1 << 48)


def random_rc2(rnd):
    choice = rnd.randrange(4)
    if choice == 0:
        return rnd.randrange(1, 1 << 30)
    if choice == 1:
        return rnd.randrange(1, 1 << 18) << 30
    if choice == 2:
        return 1 << 48
    return rnd.randrange(1 << 30, (1 << 48) + 1)


def test_filter_never_rejects_in_range():
    rnd = random.Random(11)
    checked = 0
    for _ in range(100):
        rc2 = random_rc2(rnd)
        rc = rc2 ** 0.5
        for _ in range(1000):
            # a point close to the cutoff sphere, in a random direction
            direction = [rnd.gauss(0, 1) for _ in range(3)]
            norm = sum(v * v for v in direction) ** 0.5 or 1.0
            radius = rc + rnd.uniform(-1.0, 1.0) * min(rc, 3 * (1 << n.FILTER_SHIFT))
            d = [int(round(radius * v / norm)) for v in direction]
            r2 = sum(c * c for c in d)
            if r2 < rc2 and max(abs(c) for c in d) < 1 << 24:
                assert n.filter_passes(d, rc2), (d, rc2)
                checked += 1
    assert checked > 30000


def test_filter_exhaustive_on_small_cutoff():
    # every displacement of a cube around a cutoff whose filter bound is tight
    rc2 = (12 << 30) + 1
    bound = int(rc2 ** 0.5) + 1
    step = 1 << 11
    rejected_in_range = 0
    for dx in range(-bound, bound + 1, step):
        for dy in range(-bound, bound + 1, step):
            for dz in (0, 1 << 16, (1 << 16) - 1, 80000):
                d = (dx, dy, dz)
                if sum(c * c for c in d) < rc2 and not n.filter_passes(d, rc2):
                    rejected_in_range += 1
    assert rejected_in_range == 0


def test_filter_square_is_a_close_lower_bound():
    # the partial products left out weigh at most 2,049, and the rest is never more than a^2
    errors = [a * a - n.filter_square(a) for a in range(256)]
    assert min(errors) == 0 and max(errors) == 2049
    assert n.filter_square(255) == 255 * 255 - 2049


def test_filter_check_catches_a_bad_bound():
    # a filter that rounds the bound down instead of up must be caught
    def floor_filter(d, rc2):
        return sum((abs(c) >> n.FILTER_SHIFT) ** 2 << n.FILTER_SCALE for c in d) < rc2 // (1 << 30)

    rc2 = (4 << 30) + 7
    d = (1 << 16, 0, 0)
    assert sum(c * c for c in d) < rc2
    assert n.filter_passes(d, rc2)
    assert not floor_filter(d, rc2)


def test_pipeline_cannot_overflow_or_flush():
    """extreme coefficients and table values stay inside the exponent range"""
    flags = n.Flags()
    top = n.pack_entry(0, 0, 0, (1 << 26) - 1, 127)
    bottom = n.pack_entry(0, 0, 0, 1, -128)
    largest = 0x7FFFFFFF
    smallest = 0x00800000
    for word, coefficient, scale, qq in ((top, largest, largest, -(1 << 30)),
                                         (bottom, smallest, smallest, 1)):
        setup = n.Setup(1 << 46, 38, 0, [word] * 512, [word] * 512, [word] * 1024, scale)
        for pair_class in (n.NORMAL, n.SCALED14):
            fr = n.force_over_distance(setup, 1 << 44, coefficient, 0, qq, pair_class, flags)
            assert fr.mant != 0 and n.EXP_MIN < fr.exp < n.EXP_MAX
    assert flags.value == 0
