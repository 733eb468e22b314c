#include "sdm/numerics.h"

#include <climits>

namespace sdm {

static int bit_length(u128 value)
{
    uint64_t high = uint64_t(value >> 64);
    if (high)
        return 128 - __builtin_clzll(high);
    uint64_t low = uint64_t(value);
    return low ? 64 - __builtin_clzll(low) : 0;
}

Fp tofp(i128 n, int k, uint32_t &flags)
{
    Fp result;
    if (n == 0)
        return result;

    result.negative = n < 0;
    u128 magnitude = result.negative ? u128(-n) : u128(n);
    int length = bit_length(magnitude);
    int64_t exp;
    if (length <= 24) {
        result.mant = uint32_t(magnitude << (24 - length));
        exp = int64_t(k) + length - 1;
    } else {
        int shift = length - 24;
        u128 kept = magnitude >> shift;
        u128 rest = magnitude & ((u128(1) << shift) - 1);
        u128 half = u128(1) << (shift - 1);
        if (rest > half || (rest == half && (kept & 1)))
            kept++;
        if (kept == (u128(1) << 24)) {
            kept >>= 1;
            shift++;
        }
        result.mant = uint32_t(kept);
        exp = int64_t(k) + shift + 23;
    }

    if (exp > EXP_MAX) {
        flags |= FP_OVERFLOW;
        result.mant = (1u << 24) - 1;
        exp = EXP_MAX;
    } else if (exp < EXP_MIN) {
        return Fp();
    }
    result.exp = int(exp);
    return result;
}

static i128 signed_mant(const Fp &a)
{
    return a.negative ? -i128(a.mant) : i128(a.mant);
}

Fp fp_mul(const Fp &a, const Fp &b, uint32_t &flags)
{
    if (a.zero() || b.zero())
        return Fp();
    return tofp(signed_mant(a) * signed_mant(b), a.exp + b.exp - 46, flags);
}

Fp fp_add(const Fp &a, const Fp &b, uint32_t &flags)
{
    if (b.zero())
        return tofp(signed_mant(a), a.exp - 23, flags);
    if (a.zero())
        return tofp(signed_mant(b), b.exp - 23, flags);

    const Fp &big = a.exp >= b.exp ? a : b;
    const Fp &small = a.exp >= b.exp ? b : a;
    int gap = big.exp - small.exp;

    // beyond this gap the smaller operand is below a quarter of the larger one's
    // ulp, so the correctly rounded sum is the larger operand itself
    if (gap > 60)
        return tofp(signed_mant(big), big.exp - 23, flags);
    return tofp(signed_mant(big) * (i128(1) << gap) + signed_mant(small), small.exp - 23, flags);
}

Fp fp_sub(const Fp &a, const Fp &b, uint32_t &flags)
{
    Fp negated = b;
    negated.negative = !b.negative;
    return fp_add(a, negated, flags);
}

Fp from_binary32(uint32_t bits)
{
    Fp result;
    int biased = (bits >> 23) & 0xff;
    if (biased == 0)
        return result;
    result.negative = bits >> 31;
    result.mant = (1u << 23) | (bits & 0x7fffff);
    result.exp = biased - 127;
    return result;
}

static int32_t sign_extend(u128 field, int width)
{
    int64_t value = int64_t(field & ((u128(1) << width) - 1));
    if (value >> (width - 1))
        value -= int64_t(1) << width;
    return int32_t(value);
}

TableEntry unpack_entry(u128 word)
{
    TableEntry entry;
    entry.a3 = sign_extend(word, 16);
    entry.a2 = sign_extend(word >> 16, 20);
    entry.a1 = sign_extend(word >> 36, 24);
    entry.a0 = sign_extend(word >> 60, 27);
    entry.exp = sign_extend(word >> 87, 8);
    return entry;
}

static u128 field(int64_t value, int width, const char *name)
{
    int64_t limit = int64_t(1) << (width - 1);
    if (value < -limit || value >= limit)
        throw InternalError(std::string("table field ") + name + " out of range");
    return u128(uint64_t(value) & ((uint64_t(1) << width) - 1));
}

u128 pack_entry(const TableEntry &entry)
{
    return field(entry.a3, 16, "a3") | field(entry.a2, 20, "a2") << 16 | field(entry.a1, 24, "a1") << 36 |
           field(entry.a0, 27, "a0") << 60 | field(entry.exp, 8, "e") << 87;
}

int64_t horner(const TableEntry &entry, uint32_t t)
{
    int64_t h2 = entry.a2 + ((int64_t(entry.a3) * t) >> TEE_BITS);
    int64_t h1 = entry.a1 + ((h2 * t) >> TEE_BITS);
    return entry.a0 + ((h1 * t) >> TEE_BITS);
}

TableIndex table_index(uint64_t r2, int table_exp)
{
    TableIndex index;
    if (r2 == 0) {
        index.close = true;
        return index;
    }
    int lead = 63 - __builtin_clzll(r2);
    if (lead < table_exp) {
        index.close = true;
        return index;
    }
    uint64_t fraction = lead >= 23 ? r2 >> (lead - 23) : r2 << (23 - lead);
    fraction &= (uint64_t(1) << 23) - 1;
    index.segment = 64 * (lead - table_exp) + int(fraction >> TEE_BITS);
    index.t = uint32_t(fraction & ((1u << TEE_BITS) - 1));
    if (index.segment >= TABLE_SEGMENTS)
        throw InternalError("r2 above the table in a pair that passed the cutoff");
    return index;
}

int resolve_class(int home_id, int partner_id, bool pair14, const FarEntry *far, int far_length)
{
    int offset = partner_id - home_id;
    if (offset >= -32 && offset <= 32)
        return pair14 ? SCALED14 : NORMAL;
    for (int i = 0; i < far_length; i++)
        if (far[i].id == partner_id)
            return far[i].cls;
    return NORMAL;
}

static Fp table_value(u128 word, const TableIndex &index, uint32_t &flags)
{
    TableEntry entry = unpack_entry(word);
    return tofp(horner(entry, index.t), entry.exp, flags);
}

Fp force_over_distance(const Setup &setup, uint64_t r2, int home_type, int partner_type, int64_t qq,
                       bool scaled14, uint32_t &flags)
{
    TableIndex index = table_index(r2, setup.table_exp);
    if (index.close)
        flags |= CLOSE_CONTACT;

    Fp t12 = table_value(setup.t12[index.segment], index, flags);
    Fp t6 = table_value(setup.t6[index.segment], index, flags);
    Fp tq = table_value(setup.tq[index.segment + (scaled14 ? TABLE_SEGMENTS : 0)], index, flags);

    int type_pair = 32 * home_type + partner_type;
    Fp c12 = from_binary32(setup.c12[type_pair]);
    Fp c6 = from_binary32(setup.c6[type_pair]);
    Fp lj = fp_sub(fp_mul(c12, t12, flags), fp_mul(c6, t6, flags), flags);
    if (scaled14)
        lj = fp_mul(lj, from_binary32(setup.scale14_lj), flags);

    Fp coulomb = fp_mul(tofp(qq, 0, flags), tq, flags);
    return fp_add(lj, coulomb, flags);
}

int64_t contribution(const Fp &fr, int64_t d, int force_shift, uint32_t &flags, bool *tie)
{
    if (tie)
        *tie = false;
    if (fr.zero() || d == 0)
        return 0;

    uint64_t product = uint64_t(fr.mant) * uint64_t(d < 0 ? -d : d);
    int shift = fr.exp - 23 + force_shift;
    uint64_t magnitude;
    if (shift >= 16) {
        magnitude = UINT64_MAX;
    } else if (shift >= 0) {
        magnitude = product << shift;
    } else if (shift <= -64) {
        magnitude = 0;
    } else {
        int drop = -shift;
        uint64_t half = uint64_t(1) << (drop - 1);
        magnitude = (product + half) >> drop;
        if (tie)
            *tie = (product & ((half << 1) - 1)) == half;
    }

    if (magnitude > uint64_t(CONTRIB_MAX)) {
        flags |= CONTRIB_SAT;
        magnitude = CONTRIB_MAX;
    }
    bool negative = fr.negative != (d < 0);
    return negative ? -int64_t(magnitude) : int64_t(magnitude);
}

PairResult evaluate_pair(const Setup &setup, const int64_t d[3], int home_type, int partner_type,
                         int home_charge, int partner_charge, int cls)
{
    PairResult result;
    for (int axis = 0; axis < 3; axis++)
        if (d[axis] >= COMPONENT_LIMIT || d[axis] <= -COMPONENT_LIMIT)
            return result;

    result.r2 = uint64_t(d[0] * d[0]) + uint64_t(d[1] * d[1]) + uint64_t(d[2] * d[2]);
    result.in_range = result.r2 < setup.rc2;
    if (!result.in_range || cls == EXCLUDED)
        return result;

    result.contributes = true;
    int64_t qq = int64_t(home_charge) * partner_charge;
    result.fr = force_over_distance(setup, result.r2, home_type, partner_type, qq, cls == SCALED14,
                                    result.flags);
    for (int axis = 0; axis < 3; axis++) {
        bool tie;
        result.c[axis] = contribution(result.fr, d[axis], setup.force_shift, result.flags, &tie);
        result.ties |= uint32_t(tie) << axis;
    }
    return result;
}

int32_t saturate_output(int64_t sum, uint32_t &flags)
{
    if (sum > INT32_MAX) {
        flags |= OUT_SAT;
        return INT32_MAX;
    }
    if (sum < INT32_MIN) {
        flags |= OUT_SAT;
        return INT32_MIN;
    }
    return int32_t(sum);
}

// one's complement magnitude, |d| - 1 for a negative d, and its coarse part
uint64_t filter_coarse(int64_t d, bool &near)
{
    uint64_t magnitude = uint64_t(d < 0 ? -d - 1 : d);
    near = magnitude < uint64_t(COMPONENT_LIMIT);
    return magnitude >> FILTER_SHIFT;
}

// a^2 from the folded partial products, a_i at 2^(2i) and a_i a_j at 2^(i + j + 1) for i < j, leaving
// out every one of weight below 2^FILTER_DROP, so never more than a^2
uint64_t filter_square(uint64_t a)
{
    uint64_t square = 0;
    for (int i = 0; i < FILTER_BITS; i++) {
        if (!(a >> i & 1))
            continue;
        if (2 * i >= FILTER_DROP)
            square += uint64_t(1) << (2 * i);
        for (int j = i + 1; j < FILTER_BITS; j++)
            if ((a >> j & 1) && i + j + 1 >= FILTER_DROP)
                square += uint64_t(1) << (i + j + 1);
    }
    return square;
}

// FILTER_RC2 is in units of 2^30 u^2, and a square of a in units of 2^(2 FILTER_SHIFT)
bool filter_passes(const int64_t d[3], uint64_t filter_rc2)
{
    const int scale = 2 * FILTER_SHIFT - 30;
    uint64_t bound = 0;
    for (int axis = 0; axis < 3; axis++) {
        bool near;
        uint64_t coarse = filter_coarse(d[axis], near);
        if (!near || (coarse * coarse << scale) >= filter_rc2)
            return false;
        bound += filter_square(coarse);
    }
    return (bound << scale) < filter_rc2;
}

}
