Numerics
========

Each pair inside the cutoff gives one integer contribution per axis. The home
atom takes the contribution negated and the partner takes it as it is, and
both sums are plain integer additions. The forces are therefore the same bits
whatever order pairs arrive in, and the bit-exact model can sum pairs in any
order.

The pipeline computes, for home atom i and partner j,

  d = p_j + shift - p_i (exact integers, u)

  r2 = dx^2 + dy^2 + dz^2 (exact)

  Fr = S (C12 T12(r2) - C6 T6(r2)) + qq Tq(r2)

  c = round(Fr d 2^G), saturated to +-(2^24 - 1)

  F_i -= c, F_j += c

where Fr is the force over distance, S is 1 for a normal pair and ``SCALE14_LJ``
for a 1-4 pair, and G is ``FORCE_SHIFT``. The sign convention makes Fr positive
for repulsion.

Pair class and range
--------------------

A pair is excluded, scaled 1-4 or normal. For an ID offset within +-32 the class
comes from the class codes of the home atom, and the filter drops an excluded
pair. For a larger offset the pipeline compares the partner ID with every entry
of the home atom's far list. A match gives the entry's class, and no match gives
a normal pair.

If any component of d is 2^24 u or more in magnitude, the pair is out of range.
Otherwise r2 is formed exactly (at most 3 x 2^48, 50 bits) and the pair is in
range when r2 < ``RC2``. An out-of-range or excluded pair contributes nothing
and sets no flag. A double-precision evaluation of the same fixed-point
positions gives the same decision, because every square and their sum are exact
in a 53-bit mantissa.

Filter bound
------------

Each filter forms the exact displacement d from the home atom to the partner
that the sweep pairs it with and, for each component, the one's complement
magnitude m = d for d >= 0 and m = -d - 1 = |d| - 1 for d < 0, so the bound
depends on which atom of a pair is the home atom. A
pair with m >= 2^24 on any axis is rejected (so d = -2^24 is not, and the
pipeline finds it out of range), and otherwise a = m >> 16 < 2^8. A pair is
also rejected when 4 a^2 >= ``FILTER_RC2`` on any one axis. Otherwise it passes
when

  4 (s(ax) + s(ay) + s(az)) < ``FILTER_RC2`` = ceil(``RC2`` / 2^30),

where s(a) is the square of a formed from its folded partial products, the bit
a_i at weight 2^(2i) and a_i a_j at weight 2^(i + j + 1) for i < j, leaving out
every one of weight below 2^9. So a^2 - 2,049 <= s(a) <= a^2.

Because (a 2^16)^2 <= d^2 and s(a) <= a^2 for each component, the left side
times 2^30 is at most r2. A pair with r2 < ``RC2`` therefore has a left side
below ``RC2`` / 2^30 <= ``FILTER_RC2`` and passes. The single-axis rule is safe
for the same reason, because 4 a^2 >= ``FILTER_RC2`` makes that axis alone give
d^2 >= ``RC2``. A pair may pass up to about sqrt(3) x 2^16 u (0.11 Angstrom)
beyond the cutoff from the magnitude, and further by the partial products left
out, at most 12 x 2,049 in the left side. On the full dense system the filter
passes 18.8% more pairs than are in range (commit e1036d3), or 1.8% with exact
squares of the same a, and the pipeline removes them. The cost in step time is
derived in :doc:`rates`.

Extended single precision
-------------------------

The pipeline arithmetic uses a single-precision significand with a wider
exponent, so that host scaling can never overflow an intermediate product. A
value is zero or (-1)^s m 2^(e - 23) with an integer significand
2^23 <= m < 2^24 and a 10-bit two's-complement exponent e in [-512, 511].

Every operation is computed exactly and then rounded once to 24 significant
bits, to nearest with ties to even. A rounded result with e > 511 is replaced
by the largest magnitude of its sign and sets ``FP_OVERFLOW``. A rounded result
with e < -512 becomes zero. An exact zero result is zero with s = 0. Note that
with the operand ranges of the pair force below (binary32 coefficients, 16-bit
charges and table values below 2^154) no result of the pipeline leaves the
exponent range, so ``FP_OVERFLOW`` and the flush to zero are never reached.

The operations are:

- ``tofp(n, k)``, the integer n times 2^k;
- ``mul(a, b)``;
- ``add(a, b)`` and ``sub(a, b)``.

C12, C6 and ``SCALE14_LJ`` are given in IEEE binary32 layout. A biased exponent
field of zero means zero, whatever the fraction, and every other field value
means 1.f 2^(E - 127), including E = 255.

Function tables
---------------

The three functions T12, T6 and Tq are piecewise cubics in r2. The register
``TABLE_EXP`` (written k0) places the table on the eight octaves
2^k0 <= r2 < 2^(k0 + 8), and the step is refused unless ``RC2`` <= 2^(k0 + 8).

For r2 > 0 let b be the index of its leading one bit, and let f be the 23 bits of
r2 below the leading one, taken from bit b - 1 downwards and filled with zeros
below bit 0. Then

  segment = 64 (b - k0) + f[22:17], t = f[16:0].

If b < k0, or r2 = 0, the pair is a close contact. It is evaluated at segment 0
with t = 0, and it sets ``CLOSE_CONTACT``. Note that the result for such a pair
is the table value at the lower end of the table, not the physical force.

A table entry is 96 bits.

======== ======= =================================
Bits     Field   Meaning
======== ======= =================================
15:0     a3      two's complement
35:16    a2      two's complement
59:36    a1      two's complement
86:60    a0      two's complement
94:87    e       exponent, two's complement
95       zero
======== ======= =================================

The value is evaluated by Horner's rule in integers, where ``>>`` is an
arithmetic shift (rounding towards minus infinity):

  h2 = a2 + ((a3 t) >> 17)

  h1 = a1 + ((h2 t) >> 17)

  h0 = a0 + ((h1 t) >> 17)

  T = tofp(h0, e)

The sums need 21, 25 and 28 bits and cannot overflow. T12 and T6 have 512
entries each. Tq has 1,024 entries, the Ewald real-space function in entries 0
to 511 and the 1-4 Coulomb function in entries 512 to 1,023, and a 1-4 pair
reads the second half.

Pair force
----------

C12 and C6 are read from the type-pair table at ``32 type_i + type_j``. The
charge product ``qq = q_i q_j`` is an exact integer. Then, in this order,

  L = sub(mul(C12, T12), mul(C6, T6))

  L' = mul(L, S)

  Q = mul(tofp(qq, 0), Tq)

  Fr = add(L', Q)

The multiplication by S = 1 for a normal pair returns L unchanged, and so does
the model.

Contribution
------------

For each axis, with Fr = (-1)^s m 2^(e - 23), the product P = m d is exact
(at most 49 bits with sign) and

  c = round(P 2^(e - 23 + G))

rounds to nearest with ties away from zero, then applies the sign of Fr. If
|c| > 2^24 - 1 it is replaced by +-(2^24 - 1) and sets ``CONTRIB_SAT``. If Fr
is zero, c = 0. Rounding ties away from zero makes the contribution of (i, j)
the exact negative of that of (j, i), so the direction in which a pair is
visited never changes the result.

The host chooses the table scaling and G together. For a system in kcal/mol and
Angstrom with a force LSB of 2^-F kcal/mol/Angstrom, a table whose Fr is the
physical force over distance in kcal/mol/Angstrom^2 times 2^B gives
G = F - 20 - B, because d is in units of 2^-20 Angstrom.

Sums and output
---------------

Every force cache entry and home accumulator sums contributions in 36-bit two's
complement. The bound of the force cache entry (see :doc:`formats`) means no sum
can wrap. On output each component is saturated to 32 bits, and saturation sets
``OUT_SAT``.

Status flags
------------

The flags are sticky for a step and are reported with its status.

================ =====================================================
Flag             Set when
================ =====================================================
CONTRIB_SAT      a contribution was saturated
OUT_SAT          an output component was saturated
FP_OVERFLOW      a rounded value exceeded the exponent range
CLOSE_CONTACT    a pair in range had r2 below the table
CELL_MISMATCH    an atom lay outside the cell it was sent in
================ =====================================================

A step with ``CONTRIB_SAT`` or ``OUT_SAT`` has forces that are still exact
functions of the inputs, but not the physical forces. The host repeats it with a
smaller G.

Error budget
------------

The accuracy target is an RMS relative force error of at most 2 x 10^-5, the
norm of the differences from the double-precision reference over the norm of the
reference forces, over all atoms. The reference uses the same fixed-point
positions, charges and cutoff decisions, so position and charge quantization
are not errors.

================================= ================ =========================
Source                            Bound per pair   Note
================================= ================ =========================
table fit, each function          1 x 10^-6        relative, set by tablegen
coefficient rounding in tables    1 x 10^-7        relative
four roundings to 24 bits         2.4 x 10^-7      relative, 4 x 2^-24
r2 truncated to 24 bits           6.5 x 10^-7      relative, at the cutoff
contribution rounding             0.5 LSB          absolute per pair
================================= ================ =========================

The table index keeps only the 24 leading bits of r2. The tables are therefore
fitted at the centre of the r2 interval that each t stands for, and the dropped
bits give a relative error of at most 2^-24 times the logarithmic slope of the
function. That slope is 7 for T12, 4 for T6 and 1.5 for the 1-4 Coulomb
function, and about 11 for the Ewald function at a cutoff where erfc(beta rc)
is 10^-5, which gives the bound in the table. The fit bound is set by the same
function. Its relative slope at the cutoff is (beta rc)^2 or more, and a segment
just above a power of two spans 1/64 of r2, so for a cutoff of 6 or 12 Angstrom
(RC2 just above 2^45 or 2^47 u^2) the cubic fit error of Tq reaches 2.6 x 10^-7,
and at beta rc = 4 about 10^-6. The relative parts add to at most
2 x 10^-6 for one pair and do not grow with the pair count in the RMS
measure. LJ cancellation near the potential minimum makes the relative error of
one pair large where its force is near zero, but such pairs carry little of the
force norm. The rounding part is at most 0.5 sqrt(n) LSB for n pairs of an atom
if the rounding errors are independent, so for about 100 pairs per atom it is
near 5 LSB, and the host keeps it under 10^-6 relative by choosing an LSB at
most 2 x 10^-7 of the typical force. The recorded accuracy run gives the
figures per system kind.
