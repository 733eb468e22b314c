#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace sdm {

using u128 = unsigned __int128;
using i128 = __int128;

enum Flag : uint32_t {
    CONTRIB_SAT = 0x1,
    OUT_SAT = 0x2,
    FP_OVERFLOW = 0x4,
    CLOSE_CONTACT = 0x8,
    CELL_MISMATCH = 0x10,
};

enum PairClass { NORMAL = 0, EXCLUDED = 1, SCALED14 = 2 };

constexpr int EXP_MIN = -512;
constexpr int EXP_MAX = 511;
constexpr int64_t CONTRIB_MAX = (int64_t(1) << 24) - 1;
constexpr int64_t COMPONENT_LIMIT = int64_t(1) << 24;
constexpr int64_t SUM_LIMIT = int64_t(1) << 35;
constexpr int TABLE_SEGMENTS = 512;
constexpr int TEE_BITS = 17;

struct Refused : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct FileError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct InternalError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// zero when mant is 0, otherwise (-1)^negative mant 2^(exp - 23)
struct Fp {
    bool negative = false;
    uint32_t mant = 0;
    int exp = 0;
    bool zero() const { return mant == 0; }
};

Fp tofp(i128 n, int k, uint32_t &flags);
Fp fp_mul(const Fp &a, const Fp &b, uint32_t &flags);
Fp fp_add(const Fp &a, const Fp &b, uint32_t &flags);
Fp fp_sub(const Fp &a, const Fp &b, uint32_t &flags);
Fp from_binary32(uint32_t bits);

struct TableEntry {
    int32_t a3 = 0, a2 = 0, a1 = 0, a0 = 0;
    int exp = 0;
};

TableEntry unpack_entry(u128 word);
u128 pack_entry(const TableEntry &entry);
int64_t horner(const TableEntry &entry, uint32_t t);

struct TableIndex {
    int segment = 0;
    uint32_t t = 0;
    bool close = false;
};

TableIndex table_index(uint64_t r2, int table_exp);

struct Setup {
    int grid[3] = {0, 0, 0};
    int64_t cell_edge[3] = {0, 0, 0};
    uint64_t rc2 = 0;
    uint64_t filter_rc2 = 0;
    int table_exp = 0;
    int force_shift = 0;
    uint32_t scale14_lj = 0;
    std::vector<u128> t12 = std::vector<u128>(TABLE_SEGMENTS);
    std::vector<u128> t6 = std::vector<u128>(TABLE_SEGMENTS);
    std::vector<u128> tq = std::vector<u128>(2 * TABLE_SEGMENTS);
    std::array<uint32_t, 1024> c12{}, c6{};
};

struct FarEntry {
    int id = 0;
    int cls = 0;
};

int resolve_class(int home_id, int partner_id, bool pair14, const FarEntry *far, int far_length);

struct PairResult {
    bool in_range = false;
    bool contributes = false;
    uint64_t r2 = 0;
    Fp fr;
    int64_t c[3] = {0, 0, 0};
    uint32_t flags = 0;
    uint32_t ties = 0;
};

Fp force_over_distance(const Setup &setup, uint64_t r2, int home_type, int partner_type, int64_t qq,
                       bool scaled14, uint32_t &flags);
int64_t contribution(const Fp &fr, int64_t d, int force_shift, uint32_t &flags, bool *tie = nullptr);
PairResult evaluate_pair(const Setup &setup, const int64_t d[3], int home_type, int partner_type,
                         int home_charge, int partner_charge, int cls);
int32_t saturate_output(int64_t sum, uint32_t &flags);

// coarse filter bound of doc/numerics.rst, Filter bound: true when the pair passes the filter
constexpr int FILTER_SHIFT = 16;
constexpr int FILTER_BITS = 24 - FILTER_SHIFT;
constexpr int FILTER_DROP = 9;
uint64_t filter_coarse(int64_t d, bool &near);
uint64_t filter_square(uint64_t a);
bool filter_passes(const int64_t d[3], uint64_t filter_rc2);

}
