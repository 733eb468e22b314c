# Force pipeline out of context

The force pipeline (`force_pipeline`, 48 stages) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with `nextpnr-ecp5 --out-of-context --placer static` at 120 MHz, a third above core_clk, through `flow/ooc.sh`. The final figures come from `make -C tests/rtl/pipeline ooc SEEDS="1 2"` after the area cut below, which took 16 min of wall time beside the top-level tests. Both seeds meet 120 MHz. Seed 3 was not run after the cut.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 134.6 MHz | `t_4` of the Horner units to the MULT18X18D of h1 t in T6, 7.43 ns (3.46 logic, 3.97 routing) |
| 2 | 141.4 MHz | `fr_add.y` to the MULT18X18D of m abs(dz), 7.07 ns (3.46 logic, 3.61 routing) |

Utilization is the same on both seeds. The MULT18X18D count equals the tiling of the pipeline document and did not change.

| Resource | One pipeline | Three pipelines | Device |
|---|---|---|---|
| TRELLIS_COMB | 6,899 | 20,697 | 83,640 |
| TRELLIS_FF | 10,423 | 31,269 | 83,640 |
| TRELLIS_RAMW (home-tag table) | 79 | 237 | 10,455 |
| DP16KD | 17 | 51 | 208 |
| MULT18X18D | 43 | 129 | 156 |

```
     1071   CCU2C
       17   DP16KD
     3933   LUT4
       43   MULT18X18D
       79   TRELLIS_DPR16X4
    10423   TRELLIS_FF
Info: 	        TRELLIS_COMB:    6899/  83640     8%
ok clk: achieved 134.6 MHz, target 120.0 MHz
ok clk: achieved 141.4 MHz, target 120.0 MHz
```

## Area cut

The pipeline packed to 8,442 TRELLIS_COMB against the specification's 7,000 for each of the three. A synthesis that keeps the hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) and `nextpnr-ecp5 --pack-only` on the flat netlist located the cells. Two costs did not show in the earlier estimate. Every carry chain costs two extra CCU2C (four TRELLIS_COMB) when packed, one to feed its carry in and one to bring its carry out, and the 127 chains of the pipeline added 510 cells. The four table reads carried 349 LUTs, because synthesis emulated the read-old-data result of a read that meets a write to the same entry with a bypass mux and an address compare per table.

The changes, each checked against the model by the unit testbenches before the next:

- The tables are declared `no_rw_check`. A table is written only while no step runs, so the bypass never served a pair (-363 COMB, -208 FF).
- mul, add and tofp round the exponent and the fraction below the leading one as one word, with the exponent adjustment of the unit in the same addend. A carry out of the fraction raises the exponent, and the range tests read three bits of the rounded exponent. This removes the separate exponent increment, the significand mux and the compare chains (-702 COMB together with the contribution shifter below).
- The contribution shifts in log steps, and its fine step builds only the 25 kept and rounding bits, with the bits above tested against the fine amount.
- Three-term sums (h1 and h0 of Horner, r2) were mapped by synthesis to a row of carry-save LUTs in front of one chain. Bit 0 of the partial sum now enters the second sum as its carry, which gives two chains and no LUTs (-180).
- add and tofp normalize in steps of 16, 8, 4, 2 and 1 that each test the bits they would shift out, so the leading-zero trees go (-150).
- The far-list length is a shifted mask and the first match is a pairwise tree, both without carry chains (-58).
- The low 36 bits of the displacement delay wait in one EBR addressed by two LFSR pointers, the rest in flip-flops. The far-list reach and the contribution shift range became bit tests, and the adder forms one exponent difference after the swap. Together these gave -40 COMB, -1,390 FF and one more DP16KD.

A one's complement tofp that folds the negation into the rounding was tried and dropped, because the full pipeline packed 11 cells larger with it than without. Removing the range test of tofp, which its 8-bit scale can never reach, saved nothing after ABC and was not kept.

Per part, from the synthesis that keeps the hierarchy (LUT4 plus two per CCU2C, before packing):

| Part | COMB before | COMB after | FF before | FF after | RAMW | EBR | MULT |
|---|---|---|---|---|---|---|---|
| contribution (three 24 x 24 products) | 1,542 | 1,448 | 738 | 738 | 0 | 0 | 9 |
| two adders | 1,498 | 1,254 | 730 | 720 | 0 | 0 | 0 |
| four mul | 1,550 | 1,304 | 980 | 976 | 0 | 0 | 12 |
| four tofp | 1,390 | 959 | 645 | 631 | 0 | 0 | 0 |
| three Horner | 534 | 390 | 1,548 | 1,548 | 0 | 0 | 15 |
| three squares | 546 | 546 | 360 | 360 | 0 | 0 | 6 |
| segment | 256 | 256 | 117 | 117 | 0 | 0 | 0 |
| delay lines | 0 | 0 | 5,226 | 3,786 | 0 | 0 | 0 |
| top level (tables, home-tag table, far list, r2) | 1,184 | 712 | 1,865 | 1,705 | 79 | 16 to 17 | 1 |
| packed, whole pipeline | 8,442 | 6,899 | 12,042 | 10,423 | 79 | 16 to 17 | 43 |

The packed figure includes the carry feed cells and the home-tag RAM cells, which the per-part counts leave out.

## Failed run and fixes

The first run (seed 1) reached 114.1 MHz. Its worst path ran from `r2_5` through 16 LUT4 in series to `segment_unit.zeros_1`. The leading-zero count of r2 had been written as a loop over the bits, and synthesis kept it as a priority chain. The same loop stood in the adder and in tofp. All three now use `fp_lzc`, a tree that merges pairs of groups, with about six LUT levels for 48 bits. The adder and tofp have since replaced the count by self-deciding shift steps, and only the segment unit keeps `fp_lzc`.

The same round moved the home-tag table from flip-flops with a 4:1 read mux into distributed RAM, made the adder build one carry chain for both signs, and cut the contribution shifter to the 32 bits that reach the result. A third round replaced the carry-save stages in the 24 x 24 products, in Horner and in r2 by two carry chains in series, to save LUTs. It cost no frequency.

| Run | Change | COMB | FF | Fmax (seeds) |
|---|---|---|---|---|
| 1 | first RTL | 9,086 | 13,317 | 114.1 (1), failed |
| 2 | tree leading-zero count, home-tag table in LUT RAM, one adder chain, narrower shifter | 8,534 | 12,021 | 148.9 (1), 145.5 (2) |
| 3 | carry-save adders replaced by chained carry chains, first far-list match decides, 12-bit `FORCE_SHIFT` | 8,448 | 12,042 | 149.5 (1), 154.2 (2) |
| 4 | far-list class registers moved into the generate loop for Icarus | 8,442 | 12,042 | 135.0 (1), 148.7 (2), 149.6 (3) |
| 5 | rounding as one word, log contribution shifter, two-chain sums, self-deciding normalization, far list without chains, tables without collision bypass | 6,939 | 11,813 | 150.3 (1), 143.0 (2) |
| final | displacement delay partly in EBR, bit-test range checks, one exponent difference | 6,899 | 10,423 | 134.6 (1), 141.4 (2) |

As before, the worst paths of both seeds are a register, one MULT18X18D (3.07 ns in the timing model) and a register, with the operand register placed far from the multiplier column. The fix, if the full device needs one, is still to duplicate the operand registers beside each column.

## Open points

The cut brings three pipelines to 20,697 TRELLIS_COMB, inside the specification's 21,000 with 101 cells to spare per pipeline. The 6 x 6 corners of the ten 24 x 24 and square products (about 75 COMB each in the full products) and the home-tag table in distributed RAM (474 COMB with its write cells) are the largest parts left that no change here touched. The corners cannot move into multipliers without going above 43 MULT18X18D.

The tables now rely on the rule that no table is written while a pair is in flight. A read that meets a write to the same entry returns an undefined value in the device and the old entry in simulation, and no testbench drives that case. The displacement EBR holds unknown data for the first 38 cycles after configuration, which only reaches beats that `valid_pipe` has cleared, and the four-state run shows no unknown control output.

Out of context there are no I/O cells and the register inputs are sampled inside the pipeline, so only register-to-register paths were timed. The third of margin that the full device takes back is an assumption of the plan and was not checked here. Hold was not reported by this flow. The full device was not synthesized or packed with the new pipeline in this run. The placement picture is `2026-12-21-pipeline-ooc.png` (seed 1 of the final run), drawn from the placed SVG by `flow/placement.py` with `rsvg-convert`, which came from the Debian package librsvg2-bin.

## Delay lines in RAM

The whole design packed to 65,821 TRELLIS_FF (79%), and the static placer spent over an hour legalizing it. Each pipeline took 10,423 TRELLIS_FF against 6,899 TRELLIS_COMB. The synthesis that keeps the hierarchy put 3,786 of them in delay lines and 1,548 in the three Horner units, where a1, a0 and the exponent of each table entry waited up to five cycles for their step. The targets were at most 7,000 TRELLIS_FF per pipeline, at most 300 more TRELLIS_COMB, at most one more DP16KD, no more MULT18X18D, forces bit for bit as before, and 120 MHz out of context on seeds 1 and 2.

Two changes, each checked by the pipeline and unit testbenches and the four-state run before the next:

- Each function table is held as three memories (a3 and a2, a1, a0 with the exponent) that are read when Horner takes them, from the segment address delayed by three and five cycles. The parts fill the same 512 x 36 and 1024 x 18 blocks as the whole entry did, so the tables still take 16 EBR (-696 FF, +18 COMB).
- All 72 displacement magnitude bits wait in two EBR on the existing LFSR pointers. The side band with the signs, the in-range decision and close contact, and the charges with the types wait in distributed RAM. Each such line is written and read at one shared 4-bit pointer, so it delays by the pointer period plus one. Two pointers serve the four lines (period 15 for stages 2 to 18 and 18 to 34, period 12 for 34 to 47 and for the charges, 2 to 15). The 33 TRELLIS_DPR16X4 cost about six TRELLIS_COMB each, four for the RAM and two beside the write cell (-3,092 FF, +184 COMB, +33 RAMW, +1 DP16KD).

Valid, home-end and drain strobes, the pointers and the flags keep their reset in flip-flops. The RAM contents are undefined after configuration and `rst` does not clear them. They reach only beats that `rst` has cleared from `valid_pipe`, and at the ports only as data under a strobe, and the four-state run shows no unknown control output. The Coulomb term (35 bits, 11 cycles) stays in flip-flops. It is the largest line left, at about 350 FF for about 54 COMB in RAM.

The synthesis installed now packs the unchanged pipeline to 6,871 TRELLIS_COMB (3,905 LUT4, against 3,933 in the runs above), so the changes are measured against that.

| Resource, one pipeline | Before | After | Change | Target |
|---|---|---|---|---|
| TRELLIS_COMB | 6,871 | 7,073 | +202 | +300 at most |
| TRELLIS_FF | 10,423 | 6,635 | -3,788 | 7,000 at most |
| TRELLIS_RAMW | 79 | 112 | +33 | |
| DP16KD | 17 | 18 | +1 | +1 at most |
| MULT18X18D | 43 | 43 | 0 | 0 |

| Step | COMB | FF | RAMW | EBR |
|---|---|---|---|---|
| before | 6,871 | 10,423 | 79 | 17 |
| tables read in three parts | 6,889 | 9,727 | 79 | 17 |
| delay lines in RAM | 7,073 | 6,635 | 112 | 18 |

Per part, from the synthesis that keeps the hierarchy (LUT4 plus two per CCU2C, before packing), only the parts that changed:

| Part | COMB before | COMB after | FF before | FF after | RAMW |
|---|---|---|---|---|---|
| three Horner | 390 | 390 | 1,548 | 807 | 0 |
| delay lines and pointers | 0 | 8 | 3,786 | 696 | 33 |
| top level | 712 | 694 | 1,705 | 1,751 | 79 |

```
     1071   CCU2C
       18   DP16KD
     3909   LUT4
       43   MULT18X18D
      112   TRELLIS_DPR16X4
     6635   TRELLIS_FF
Info: 	        TRELLIS_COMB:    7073/  83640     8%
ok clk: achieved 136.8 MHz, target 120.0 MHz
FAIL clk: achieved 115.9 MHz, target 120.0 MHz
ok clk: achieved 145.0 MHz, target 120.0 MHz
```

| Seed | Run | Fmax | Worst path |
|---|---|---|---|
| 1 | `flow/ooc.sh` on copies of the RTL | 136.8 MHz | `t12_tofp.y` to the MULT18X18D of C12 T12, 7.31 ns (3.46 logic, 3.85 routing) |
| 1 | `make -C tests/rtl/pipeline ooc` | 115.9 MHz, failed | `scale` to the MULT18X18D of L S, 8.63 ns (3.46 logic, 5.17 routing) |
| 2 | both | 145.0 MHz | `t6_horner.h1` to the MULT18X18D of h1 t, 6.90 ns (3.46 logic, 3.44 routing) |
| 3 | `make -C tests/rtl/pipeline ooc SEEDS=3` | 133.9 MHz | `c6_value` to the MULT18X18D of C6 T6, 7.47 ns (3.46 logic, 4.01 routing) |

## Failed run

Seed 1 of the make target reached 115.9 MHz. The two seed 1 netlists have the same cells and connections in the same order and differ only in the source paths of their attributes, which changed the placer's checksum and its start. The failing path is the known one: a register, one MULT18X18D and a register, all in the multiplier row but placed 58 and 37 columns apart. The fix named above, a copy of each operand register beside its multiplier column, was not made in this change. The 120 MHz target on seed 1 is therefore not met by the committed RTL, while seeds 2 and 3 meet it.

## Not checked

The full device was not synthesized, packed or placed with the new pipeline, so the 11,364 fewer TRELLIS_FF and 606 more TRELLIS_COMB for three pipelines are estimates, and the device count of DP16KD rises by 3. Hold was not reported. A netlist of the pipeline alone, simulated with the tool's cell library and the project's MULT18X18D model, failed the pipeline testbench in the same 91,137 cases before and after the change, so it shows nothing about the RAM mapping, and the cause of those failures was not found.

## Product registers in the multipliers

The seed 1 miss of the make target could not be repeated on this checkout. `flow/ooc.sh` run side by side on seeds 1, 2 and 3 with the sources of commit b886271 gave 136.8, 145.0 and 133.9 MHz, and copies of the same sources on seeds 4, 5 and 6 gave 149.3, 150.2 and 157.5 MHz. The placer start depends on the source paths written into the netlist, so the spread of one netlist runs from 115.9 to 157.5 MHz. On every seed but 4 the worst path was the known one, an operand register, one MULT18X18D and the product register behind it:

```
Info:   clk-to-q  0.40  0.40 Source c6_value_TRELLIS_FF_Q.Q
Info:    routing  2.59  2.99 Net c6_value[0] (74,41) -> (63,10)
Info:      logic  3.07  6.05 Source lj6_mul.significand.middle_b_TRELLIS_FF_Q_DI_MULT18X18D_P9.P0
Info:    routing  1.42  7.47 Net lj6_mul.significand.middle_b_TRELLIS_FF_Q_DI[0] (63,10) -> (63,23)
Info: 3.46 ns logic, 4.01 ns routing
```

The multiplier was combinational, so the route into the block and the route out to a fabric register shared one cycle with its 3.07 ns. The block is legalized onto a DSP site that can lie far from both registers, and at 120 MHz two routes had 4.87 ns between them. The failed run of the make target spent 5.17 ns.

Every product register now sits in its MULT18X18D. `fp_mul18` instantiates the cell with `REG_OUTPUT_CLK` on `CLK0` when `SYNTHESIS` is defined and registers the same 36-bit product otherwise, and the 43 tiles of the pipeline use it. The path through a multiplier ends at the block with a 2.63 ns setup, and the route out starts a new cycle. The latency stays 48 and the arithmetic is unchanged. Copies of the operand registers beside each column were not made, because they add flip-flops to every product and still leave the route out of the block in the cycle.

The first version declared the cell in `fp_mul18.sv`, which passed out of context but broke `make synth`, because the whole-design read takes the cell from the tool's `cells_bb.v` and slang refused the second definition. Commit 9bc362c reads `cells_bb.v` in `flow/ooc.sh` and in `tile-check` as `make synth` does, and drops the declaration.

| Seed | Before (b886271) | After (9bc362c) | Worst path after |
|---|---|---|---|
| 1 | 136.8 MHz | 158.3 MHz | `fr_add.large_1` to `fr_add.sticky_2`, 6.32 ns (2.18 logic, 4.14 routing) |
| 2 | 145.0 MHz | 161.1 MHz | `fr_add.large_1` to `fr_add.sticky_2`, 6.21 ns (2.12 logic, 4.09 routing) |
| 3 | 133.9 MHz | 158.9 MHz | `fr_add.y` to the corner of m abs(dx), 6.29 ns (1.93 logic, 4.36 routing) |

Copies of the commit 34e436a sources, which differ only in that declaration, gave 158.0, 160.2 and 148.9 MHz on seeds 1, 2 and 3, with the worst paths in the rounding and alignment of `fr_add`. No multiplier path was the worst on any of the six runs after the change.

| Resource, one pipeline | Before (b886271) | After (9bc362c) | Change |
|---|---|---|---|
| TRELLIS_COMB | 7,073 | 7,101 | +28 (+0.4%) |
| TRELLIS_FF | 6,635 | 5,538 | -1,097 (-16.5%) |
| TRELLIS_RAMW | 112 | 112 | 0 |
| DP16KD | 18 | 18 | 0 |
| MULT18X18D | 43 | 43 | 0 |

The flip-flops fall by the 1,097 product bits that moved into the blocks, which is more than the 2% the change was meant to stay within, but in the direction that the full device needs. Commit 88db3ef changes only a comment of `fp_mul18`, and its out-of-context netlist is byte for byte that of 9bc362c. `make synth pack` on 88db3ef packs the whole design to 51,849 TRELLIS_FF against 55,140 at commit 7e64893, and 67,273 TRELLIS_COMB against 67,313, with 129 MULT18X18D and 194 DP16KD as before.

```
     1071   CCU2C
       18   DP16KD
     3937   LUT4
       43   MULT18X18D
      112   TRELLIS_DPR16X4
     5538   TRELLIS_FF
Info: 	        TRELLIS_COMB:    7101/  83640     8%
ok clk: achieved 158.3 MHz, target 120.0 MHz
ok clk: achieved 161.1 MHz, target 120.0 MHz
ok clk: achieved 158.9 MHz, target 120.0 MHz
```

The placement picture is `2026-12-21-pipeline-ooc-product-registers.png`, seed 1 before and after, drawn by `flow/placement.py`.

The pipeline and unit testbenches and the pipeline four-state run pass on the fabric register of `fp_mul18`, and `make -C tests/netlist tile-check` shows that the synthesized cell with the project's MULT18X18D model gives the same products as that register for the four settings that the pipeline uses. The model's output register was written from the cell's parameter names and is not checked against the device. nextpnr accepted the cells and reported 43 remappings each of the unused `CLK2`, `CLK3`, `CE2`, `CE3` and `RST1` to `RST3` inputs. The full device was packed with the change but not placed, the pipeline netlist was not simulated, and hold was not reported.
