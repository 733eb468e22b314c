# Accuracy of the bit-exact model at full size

The bit-exact model was compared with the double-precision reference on all five system kinds at full size. The run was `make -C model accuracy-full` from the working tree, built with g++ 12.4 at -O2. It generates each system (seed 1), writes its setup with the force LSB of the kind and runs `sdm-accuracy`, five kinds in parallel. The whole target took 14.9 s of wall time (58 s of CPU). It was run again after the filter bound change below, on a machine shared with other jobs, in 73 s (85 s of CPU), with the same figures except the filter passes; the times in the table are those of the first run.

Every kind meets the specification's target of an RMS relative error of at most 2 x 10^-5, and no pair inside the cutoff was rejected. The reference finds its pairs over all atom pairs by the minimum image, independently of the sweep, and the pair sets are equal in every kind.

| Kind | Atoms | Force LSB | Pairs in range | Rejected | Extra | Largest contribution (LSB) | Flags | RMS relative error | Time |
|---|---|---|---|---|---|---|---|---|---|
| dense | 24,000 | 2^-17 | 2,323,165 | 0 | 0 | 5,431,561 | 0 | 3.48e-6 | 6.4 s |
| full64 | 32,768 | 2^-20 | 4,200,747 | 0 | 0 | 6,676,544 | 0 | 2.84e-6 | 9.7 s |
| cutoff | 240 | 2^-30 | 52 | 0 | 0 | 2,852,748 | 0 | 4.09e-7 | 0.01 s |
| exclusions | 24,000 | 2^-17 | 2,325,100 | 0 | 0 | 6,201,746 | 0 | 3.36e-6 | 5.8 s |
| wrap | 24,000 | 2^-17 | 2,147,502 | 0 | 0 | 5,385,721 | 0 | 3.37e-6 | 5.4 s |

The time is that of `sdm-accuracy` alone. The exclusions system had 26,799 excluded and 3,195 scaled 1-4 pairs in range, including the far-list pairs of the disulfide and the ligand. The report of the dense box:

```
candidates=15179395
filter_passed=2382305
in_range_reference=2323165
in_range_rejected=0
max_contribution=5431561
rms_rel=3.484e-06
max_abs_error=1.325e-04
```

Of the 15.2 million half-shell candidates, 15.3% are in range. The filter bound passes 2.55% more pairs than that, and the exact cutoff removes them.

## Filter bound change

The filter bound now takes the one's complement magnitude of a negative component and leaves out the partial products of its squares below 2^8 (`doc/numerics.rst`, Filter bound), so that the filter RTL is smaller. It stays a lower bound: no pair in range is rejected on any kind, and every other figure of the table is unchanged. The pairs that pass:

| Kind | Pairs in range | Passed before | Passed now | Over the pairs in range |
|---|---|---|---|---|
| dense | 2,323,165 | 2,344,416 | 2,382,305 | 2.55% (0.91% before) |
| full64 | 4,200,747 | 4,222,587 | 4,272,518 | 1.71% (0.52% before) |
| cutoff | 52 | | 120 | |
| exclusions | 2,325,100 | 2,346,579 | 2,384,375 | |
| wrap | 2,147,502 | | 2,202,219 | 2.55% |

The exclusions row counts excluded pairs in range among the pairs in range, and the filter drops those within +-32 of ID, so its ratio is not comparable. The one's complement alone adds 2 pairs on the dense system (2,344,418 with exact squares).

## Coarser filter bound

The filter bound now takes a = m >> 16 and leaves out the partial products of its squares below 2^9, compared as four times the sum against `FILTER_RC2` (`doc/numerics.rst`, Filter bound), to cut the filter lanes' LUTs. `make accuracy-full` was run on commit e1036d3 in 24 s of wall time on a shared machine. Every kind passes with the same RMS errors, largest contributions and flags as in the first table, and no pair in range is rejected:

| Kind | Pairs in range | Rejected | Passed before | Passed now | Over the pairs in range |
|---|---|---|---|---|---|
| dense | 2,323,165 | 0 | 2,382,305 | 2,759,450 | 18.78% (2.55% before) |
| full64 | 4,200,747 | 0 | 4,272,518 | 5,194,342 | 23.65% (1.71% before) |
| cutoff | 52 | 0 | 120 | 124 | |
| exclusions | 2,325,100 | 0 | 2,384,375 | 2,761,627 | |
| wrap | 2,147,502 | 0 | 2,202,219 | 2,500,634 | 16.44% (2.55% before) |

```
candidates=15179395
filter_passed=2759450
in_range_reference=2323165
in_range_rejected=0
rms_rel=3.484e-06
```

The bound was chosen among ten, each run through `make -C model accuracy-full` on a copy of the tree with `FILTER_SHIFT` and `FILTER_DROP` changed. None rejected a pair in range on any kind. The dense system passed:

| a | Partial products left out | Passed | Over the pairs in range |
|---|---|---|---|
| m >> 15 | below 2^8 (before) | 2,382,305 | 2.55% |
| m >> 15 | below 2^9 | 2,438,977 | 4.99% |
| m >> 15 | below 2^10 | 2,516,445 | 8.32% |
| m >> 15 | below 2^11 | 2,754,076 | 18.55% |
| m >> 15 | below 2^12 | 2,964,153 | 27.59% |
| m >> 16 | none | 2,365,958 | 1.84% |
| m >> 16 | below 2^6 | 2,393,329 | 3.02% |
| m >> 16 | below 2^7 | 2,439,895 | 5.03% |
| m >> 16 | below 2^8 | 2,518,250 | 8.40% |
| m >> 16 | below 2^9 (taken) | 2,759,450 | 18.78% |
| m >> 16 | below 2^10 | 2,975,820 | 28.09% |

The choice against the LUTs and the step time is in the core record (`2026-12-21-core-ooc.md`, Coarser filter bound). The `filter_edge` system of `tests/model` was rebuilt for the new bound, with inside pairs on multiples of 2^21 u and a cutoff of 6 Angstrom (RC2 = 9 x 2^42 + 1), because a cutoff of 8.2 Angstrom on the same grid brought pairs of neighbouring cells into range and saturated contributions at its force LSB.

## Table fit

The relative errors printed by `sdm-tablegen` are the same for every kind except Tq, which depends on beta and the cutoff. The table error is that of h0 2^e over the segments below the cutoff. The sampled error is measured at random integer r2 and includes the rounding of the table value and the bits of r2 that the index drops.

| Function | Fit | Table | Sampled |
|---|---|---|---|
| T12 | 9.73e-8 | 1.42e-7 | 5.57e-7 |
| T6 | 1.60e-8 | 6.35e-8 | 3.15e-7 |
| Tq, Ewald | 3.6e-8 to 4.3e-8 | 8.3e-8 to 1.02e-7 | 4.6e-7 to 4.8e-7 |
| Tq, 1-4 Coulomb | 1.11e-9 | 6.73e-8 | 1.89e-7 |

## Numerics change

The table index keeps only the 24 leading bits of r2, and the error budget of the numerics did not count the bits it drops. With tables fitted at the lower end of each truncation interval, the sampled error of T12 was 9.7 x 10^-7, all of one sign. The tables are now fitted at the centre of each interval, and the budget has a row for the truncation. The effect on the RMS error is small, because contribution rounding dominates it.

| Figure | Fitted at interval start | Fitted at interval centre |
|---|---|---|
| T12 sampled error | 9.69e-7 | 5.57e-7 |
| Tq sampled error (dense) | 8.11e-7 | 4.61e-7 |
| RMS relative error, cutoff | 4.58e-7 | 4.09e-7 |
| RMS relative error, dense | 3.486e-6 | 3.484e-6 |

## Force LSB

The LSB of each kind is the finest power of two that keeps every contribution below 2^23 LSB. The error of the dense box halves with each step of the exponent until contributions saturate:

| Force LSB | RMS relative error | Flags | Result |
|---|---|---|---|
| 2^-14 | 2.78e-5 | 0 | fail |
| 2^-17 | 3.48e-6 | 0 | pass |
| 2^-18 | 1.75e-6 | 0 | pass |
| 2^-19 | 6.30e-2 | CONTRIB_SAT | fail |

## Accumulator worst case

`make -C model worst` builds one atom at the centre of a 3 x 3 x 3 grid with all 27 cells full and 1,727 partners in range that all push it towards -x, and runs it with a force LSB of 2^-40. The 36-bit sum of the centre atom holds -1,727 x (2^24 - 1) without wrapping:

```
max_terms=1727
max_sum=28974250305
max_sum_id=0
flags=b
```

The flags are CONTRIB_SAT, OUT_SAT and CLOSE_CONTACT, the last from the tightly packed partners in the corner cells. With a force LSB of 2^-20 the same check fails on `max_sum` (5,824,376,359), as it should.

## Not checked

- Only seed 1 of each kind was run at full size.
- The zero-rejection figures are those of the generated systems. The worst case of the coarser bound, where every pair near the cutoff sits where the left-out partial products are largest, is bounded in `doc/rates.rst` and not generated.
- Position and charge quantization are not errors in this measure, because the reference uses the same fixed-point values. The binary32 rounding of C12 and C6 is included.
- Close contacts were kept out of the generated systems, so the table value below 2^TABLE_EXP was not compared with physical forces.
- The model has not yet been compared with the RTL.
- The shuffled run permutes the home cells and the pairs within each home cell, not the whole pair list at once.
- FP_OVERFLOW cannot be reached with the operand ranges of the pipeline, so no run exercises it.
