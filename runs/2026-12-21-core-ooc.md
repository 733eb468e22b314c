# Core sweep logic out of context

Two parts of the core were synthesized with `synth_ecp5 -nowidelut` and placed and routed alone through `flow/ooc.sh` at 120 MHz, a third above core_clk, on seeds 1 and 2 side by side: one filter group with its arbiter (`tests/rtl/core/ooc_filters.sv`), and the sequencing side with the window (`tests/rtl/core/ooc_sequencer.sv` around `sweep_side`, the module the core itself instantiates: control, slot map, preparer, sequencer, window banks and home store). Both wrappers register every input, as the window row, the issue register and the force cache drive them in the core, so only register-to-register paths are timed. The final figures come from `make -C tests/rtl/core ooc`. Every run of the two parts meets 120 MHz. The filter group rows below are those before the arbiter's area cut, whose own figures are in Arbiter and sequencing side area.

| Part | Seed | Fmax | Worst path |
|---|---|---|---|
| filter group and arbiter, arbiter change | 1 | 127.5 MHz | a FIFO's kind RAM through the pick to the `popping` flip-flop of another FIFO, 7.84 ns |
| filter group and arbiter, arbiter change | 2 | 126.5 MHz | a FIFO's kind RAM through the pick to the registered pick `chosen_1`, 7.91 ns |
| filter group and arbiter, filter change | 1 | 129.1 MHz | a FIFO's kind RAM through the pick to the `popping` flip-flop of another FIFO, 7.74 ns |
| filter group and arbiter, filter change | 2 | 127.2 MHz | `home_atom` through the own-cell candidate compare to a lane's committed count, 7.86 ns |
| sequencer and window | 1 | 133.5 MHz | registered `tag_free` through the claim choice to the enable of the `following` entry register, 7.49 ns |
| sequencer and window | 2 | 126.7 MHz | `filter_rc2` through the `axis_limit` compare's carry chain to a control flip-flop's enable, 7.89 ns |

The arbiter change and the filter change were each placed on the tree before the other, so the group with both was not placed out of context. It is placed in the full-device run.

```
ok clk: achieved 127.5 MHz, target 120.0 MHz
ok clk: achieved 126.5 MHz, target 120.0 MHz
ok clk: achieved 129.1 MHz, target 120.0 MHz
ok clk: achieved 127.2 MHz, target 120.0 MHz
ok clk: achieved 133.5 MHz, target 120.0 MHz
ok clk: achieved 126.7 MHz, target 120.0 MHz
```

## Utilization

Each unit synthesized alone (`make -C tests/rtl/core utilization`), with a carry cell counted as two LUTs. A LUT RAM block is a TRELLIS_DPR16X4 of 16 x 4 bits.

| Unit | Count | LUTs each | LUT RAM | FFs each | EBR | Plan, LUTs each |
|---|---|---|---|---|---|---|
| filter (`filter_lane`) | 24 | 497 | 41 | 351 | 0 | 570 |
| arbiter (`arbiter_group`) | 3 | 593 | 0 | 1,204 | 0 | 700 |
| window banks | 1 | 8 | 0 | 946 | 56 | 2,000 |
| home store and far pool | 1 | 48 | 0 | 180 | 6 | |
| slot map | 1 | 441 | 0 | 175 | 1 | |
| preparer | 1 | 334 | 0 | 465 | 0 | |
| sequencer | 1 | 980 | 0 | 978 | 0 | |
| control and streams | 1 | 550 | 0 | 794 | 0 | |
| sequencing side (`sweep_side`, all of the above but the filter and arbiter) | 1 | 2,320 | 0 | 4,521 | 63 | |

Placed, one group with its arbiter and the wrapper takes 8,443 TRELLIS_COMB, 4,693 TRELLIS_FF and 328 TRELLIS_RAMW (10,760, 4,894 and 264 before the filter area change below), and the sequencing side 3,400 TRELLIS_COMB, 6,574 TRELLIS_FF and 63 DP16KD. Three groups therefore need about 25,300 LUTs against the 16,780 that the plan gives 24 filters and 3 arbiters (32,300 before the filter area change). A filter's largest parts are now the truncated sum of squares of the bound (`filter_square`, about 210 LUTs), the exact displacement (three 30-bit carry chains, 90), the FIFO's control (about 47), the class-code lookup (eight LUT RAMs and a 16:1 select, about 40 with the ID offset's index and reach) and the single-axis release (three 10-bit compares, 31). Each filter group also holds about 1,040 LUTs of its own (the 8:1 select of the home entry from the row, the periodic shift, the candidate compares and the code write), 130 more than before. The arbiter's is the OR of the eight staged FIFO words (about 372), see below. The same units synthesized with wide LUT multiplexers are no smaller. The window needs none of the plan's 2,000 LUTs, because the two parity banks of a lane share one 1,024-word memory and no read multiplexer is left, and it stores 117 bits, so it takes 56 EBRs instead of 64.

The whole unit `core`, with its three force pipelines and the force cache of this date, was synthesized and placed once out of context at 120 MHz on seed 1 to see the total.

```
Info: 	              DP16KD:     168/    208    80%
Info: 	          MULT18X18D:     129/    156    82%
Info: 	          TRELLIS_FF:   55840/  83640    66%
Info: 	        TRELLIS_COMB:   68176/  83640    81%
Info: 	        TRELLIS_RAMW:    1176/  10455    11%
```

The core alone fills 81% of the device's LUTs, where the plan gives the whole device about 53,000 (63%). With the MAC, the SDRAM controller, the streamer and the management logic the device would be near 90% full, which is not expected to close. The filters and arbiters are the largest overrun against the plan (about 15,500 LUTs), then the pipelines (about 4,300, in their own record).

After placement nextpnr estimated 59.5 MHz for `clk` against 120 MHz. It names the path only after routing, and the router still had about 230,000 overused wires at iteration 180,000, after 40 minutes, so the run was stopped and the cause of the estimate is not known. A second placement without routing gave the same figure and no path.

## Arbiter and sequencing side area

The three arbiters took 2,784 LUTs against the plan's 2,100, and the sequencer with the slot map, home store, preparer and control 3,246. The targets were at most 1,800 for the arbiters (600 each) and 2,400 for the sequencing side, with both parts still meeting 120 MHz on seeds 1 and 2. Each unit was synthesized alone with `synth_ecp5 -nowidelut -noflatten`, and the cost of each block was found by synthesizing a copy with that block removed. The before figures were measured the same way on the commit before the change and differ from the table above by a few LUTs (the sequencer 1,895 against 1,892, control 532 against 531).

In the arbiter the and-or select of the 125-bit FIFO word took 637 LUTs, five a bit, the end-of-home marker tracking about 122 and the pick about 114. The taken pair is now read into a register of its FIFO, which the registered pick holds cleared through the flip-flops' own synchronous reset, so no LUT gates it and an OR of eight words, three LUTs a bit, gives the pair. The word's marker bit is no longer read, since the kind RAM holds it, so each FIFO's payload RAM loses one TRELLIS_DPR16X4. The end-of-home markers are counted per FIFO in 3 bits, because every FIFO receives them in one order, the round-robin pointer is decoded from a register of the last lane served, and the credit counter is 7 bits wide with its check of 3 taken apart so that it needs no carry chain. A pair now reaches the pipeline three cycles after its pick instead of two, and the tokens follow it, so arrival order at the pipeline changes and forces stay equal to the model by the fixed-point sums. The price is 990 flip-flops per arbiter.

In the sequencer the rotation of the 14 revolution entries through entry 0 took about 640 LUTs, the clear of the 16 far entries at a claim 293 (a gate per bit, because the clear and the capture met in one D input) and the select of the home atom's entry from the window row 228. The entries now stay where they were loaded. The entry being issued and the one after it are held in registers, and the entry after those is read by index a step ahead. The far clear is written so that it maps onto the flip-flops' synchronous reset. The select of the home entry was kept. The control grew by 18 LUTs for the drop of a step on an sdram reset.

| Part | LUTs before | LUTs after | FFs before | FFs after | LUT RAM | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| arbiter, each | 928 | 593 | 214 | 1,204 | 0 | 0 | 0 |
| three arbiters (target 1,800) | 2,784 | 1,779 | 642 | 3,612 | 0 | 0 | 0 |
| sequencer | 1,895 | 980 | 945 | 978 | 0 | 0 | 0 |
| control and streams | 532 | 550 | 793 | 794 | 0 | 0 | 0 |
| slot map, preparer, home store | 823 | 823 | 820 | 820 | 0 | 7 | 0 |
| sequencing side (target 2,400) | 3,250 | 2,353 | 2,558 | 2,592 | 0 | 7 | 0 |
| placed: filter group, arbiter and wrapper (TRELLIS_COMB, FF, RAMW) | 10,760 | 10,351 | 4,894 | 5,884 | 264 / 256 | 0 | 0 |
| placed: sequencing side, window and wrapper | 3,400 | 2,501 | 6,574 | 6,591 | 0 | 63 | 0 |

| Part | Seed | Fmax | Worst path |
|---|---|---|---|
| filter group and arbiter | 1 | 128.4 MHz | the group's `home_atom` through the own-cell compare of the candidates to a filter's stage flip-flop, 7.79 ns |
| filter group and arbiter | 2 | 126.7 MHz | a FIFO's kind RAM through the pick to the registered pick `chosen_1`, 7.89 ns |
| sequencer and window | 1 | 133.5 MHz | registered `tag_free` through the claim choice to the enable of the `following` entry register, 7.49 ns |
| sequencer and window | 2 | 126.7 MHz | `filter_rc2` through the `axis_limit` compare's carry chain to a control flip-flop's enable, 7.89 ns |

```
ooc_filters seed 1
ok clk: achieved 128.4 MHz, target 120.0 MHz
ooc_filters seed 2
ok clk: achieved 126.7 MHz, target 120.0 MHz
Info: 	          TRELLIS_FF:    5884/  83640     7%
Info: 	        TRELLIS_COMB:   10351/  83640    12%
Info: 	        TRELLIS_RAMW:     256/  10455     2%
```

The first arbiter run formed the next pointer from the pick itself, which put two more LUT levels behind the pick and failed at 118.2 MHz (seed 1) and 110.0 MHz (seed 2), with the worst path from a FIFO's kind RAM through the pick to the pointer. Decoding the pointer from a register of the lane served took it off that path, and both seeds then met 120 MHz.

On the reduced dense system the core testbench now measures a use of 0.820 over 49,836 cycles in the steady case, against 0.825 over 49,552 before, with every force equal to the model. The extra arbiter cycle is the only change in pair timing, and the cause of the 0.5-point loss was not traced further. The arbiters' flip-flops bring the full device from 65,300 to about 68,300 TRELLIS_FF (82%), more than the share of LUTs that the plan aims for (63%), so flip-flops rather than LUTs may now set how full the slices are. The whole core was not placed again.

## Runs and fixes

| Filter group run | Change before it | Fmax (seeds) | Worst path |
|---|---|---|---|
| 1 | first RTL | 65.1 (1), 66.6 (2) | pick, pop, committed count and its compare |
| 2 | pop counted a cycle late, and-or select, marker fields left unwritten, carry-save bound | 91.9 (1), 87.5 (2) | bound, push, FIFO level |
| 3 | push in a fourth stage, single-axis release in stage 2 | 88.8 (1) | pick, credit counter |
| 4 | FIFO level as a thermometer, credits from the registered issue | 104.9 (1) | d, increment for -d, bound of 2^24 |
| 5 | d and -d side by side | 118.7 (1), 113.9 (2) | pick, pop, head kind |
| 6 | issue formed beside the pick | 112.4 (1), 113.7 (2) | pick, data select |
| 7 | pick registered, the FIFO showing the entry behind a taken one | 115.2 (1), 111.8 (2) | ID offset, class-code index, lookup |
| final | index from o and o - 1, next pointer formed beside the pick | 127.5 (1), 126.5 (2) | kind RAM, pick, `popping` |
| area | truncated bound, one's complement magnitude, class codes in LUT RAM, one offset subtractor | 129.1 (1), 127.2 (2) | kind RAM, pick, `popping`; `home_atom`, candidate, committed count |

| Sequencer run | Change before it | Fmax (seeds) | Worst path |
|---|---|---|---|
| 1 | first RTL | 109.6 (1) | neighbour cell of the preparer |
| 2 | preparer step split in two | 97.2 (1) | claim choice to the window address |
| 3 | atom, far and tag flags from registers | 100.5 (1) | 14:1 select of the stream position |
| 4 | revolution rotating through entry 0 | 116.0 (1) | `tag_free` through the claim choice to the window address |
| 5 | `tag_free` registered | 108.9 (1), 109.0 (2) | claim choice to the window address, last use |
| 6 | window address registered, last use in two steps | 120.1 (1), 108.0 (2) | last-cell compare of the preparer |
| 7 | last cell registered | 124.7 (1), 116.1 (2) | readout handshake into the slot map write |
| final | retirement write from a register | 132.4 (1), 141.5 (2) | registered `tag_free` to `group_tag` |
| area | revolution read by index, far clear on the flip-flop reset, `sweep_side` shared with the core | 133.5 (1), 126.7 (2) | registered `tag_free` to the `following` enable |

The first filter run failed on the arbiter's pick feeding the FIFOs' pop, which ran on through the committed counter's carry chain, 15.4 ns with 14 LUTs in series and long routes across the group. Each later round removed one such chain behind a wide decision. The bound's pass drove the FIFO write and level, so the push moved to a stage of its own, and the release of candidates that fail on one axis alone was brought forward to stage 2 so the reservations did not grow. The sequencer's worst paths were the claim decision steering the window read address, which reaches 56 EBRs with about 3 ns of routing, and the 14:1 selects of the stream position. Making the claim decision shallower left the route to the EBRs critical at 97 to 116 MHz, so the address is now registered, which adds a cycle to every window read. The revolution rotated through entry 0 so the row was read from fixed registers, at a cost of about 750 LUTs for the rotation, until the area cut above replaced it with two entry registers and a read by index a step ahead. Pipeline use measured in simulation did not drop with the extra read cycle.

## Filter area change

A filter lane took 867 LUTs (LUT4 plus two per CCU2C, synthesized alone with `synth_ecp5 -nowidelut`) against a target of 520. It now takes 497 and 41 LUT RAMs (eight more than before), 11,928 LUTs for the 24. Synthesized as a whole group, the eight lanes and the group's own logic take 5,127 LUTs and 328 LUT RAMs against 7,619 and 264 before. Both parts meet 120 MHz on seeds 1 and 2, as in the first table.

| Part | Before | After | Change |
|---|---|---|---|
| bound, three squares and the carry-save sum | 386 | 212 | partial products of weight below 2^8 left out, and the squares, the limit and the compare in one tree of full adders over stages 2 and 3 (`filter_square.sv`, written by `model/tools/filter_square_gen.py`) |
| magnitude of d | 180 in six carry chains | 90 and 27 XOR | one's complement of a negative d, |d| - 1, a lower bound |
| class code | about 126, two 64:1 selects | about 30 and 8 LUT RAMs | codes written into eight 16 x 4 LUT RAMs per lane, four words each, 32 bits a cycle from the cycle of the home load; the group's write select adds about 100 LUTs (12 a lane) |
| ID offset | o and o - 1, 32 | o alone, 16 | the code slots are o mod 64, with -32 in slot 0 |

The bound stays a lower bound of the exact coarse sum, so no pair inside the cutoff is rejected (`make -C model accuracy-full`, 0 rejected on every kind). It passes more pairs: on the full dense system 2,382,305 against 2,344,416 before and 2,323,165 in range, 2.55% over the pairs in range (0.91% before), within the about 3% filter margin the rates allow. Leaving out the partial products below 2^7 instead would pass 1.69% over, for about 17 more LUTs a lane. The model (`model/src/numerics.cpp`, `filter_passes`), the performance model and the Python references of `tests/model` use the same rule, and the core testbench checks the pairs issued against the model's count on every system. A displacement of exactly -2^24 now passes the filter as near; the pipeline already marks it out of range (`outside_2`), as `doc/numerics.rst` says.

The last class-code lookup of a home atom is in the cycle of the next atom's load, three cycles after the claim, and the first of the new atom four cycles later, so the four write cycles fit between them and no second buffer is needed. The interface of `filter_group` in `core.sv` is unchanged.

## Pipeline use

The core testbench (`make -C tests/rtl/core test`) measures pipeline use from the first to the last pair issued. On the reduced dense system it is 82.5% with the force cache of this date, against 89.4% from the performance model for the same system.

| Cause | Effect |
|---|---|
| candidates in the filter stages count against their FIFO, so the stream stops with about 10 entries held | the performance model with FIFOs of 11 gives 85.1% on this system, 4.3 points below 16 |
| the current force cache frees a home tag later than its version before this date, so groups wait for tags (8,154 idle group-cycles in 49,552) | 82.8% against 84.8% with the earlier cache on the same RTL |

From the testbench report:

```
dense-steady: 1260 atoms equal to the model, flags 0, 122579 pairs issued, model 122579, use 0.825 over 49552 cycles
dense-steady: sequencer cycles row=74.1% row_blocked=12.9% claim=2.6% claim_blocked=0.2% far_copy=0.0% tag_wait=0.2% drain=0.0% drain_blocked=0.0% drain_wait=0.0% next_cell=0.0% tail=10.0% other=0.0% credit_stall_cycles=623 idle_group_cycles=8154
```

After the filter area change the bound passes 1.4% more pairs on this system, and the same run gives 84.4%:

```
dense-steady: 1260 atoms equal to the model, flags 0, 124295 pairs issued, model 124295, use 0.844 over 49115 cycles
dense-steady: sequencer cycles row=72.1% row_blocked=14.9% claim=2.6% claim_blocked=0.2% far_copy=0.0% tag_wait=0.0% drain=0.0% drain_blocked=0.0% drain_wait=0.0% next_cell=0.0% tail=10.1% other=0.0% credit_stall_cycles=494 idle_group_cycles=3258
```

At 82.5% a full-size dense step takes about 0.63 + 8.91 / 0.825 + 0.2 = 11.6 ms against the 14.29 ms allowed. Deeper FIFOs remain the first lever, at about 200 LUTs per filter for each further 16 entries.

## Not checked

The whole core was not routed, so the paths that cross the die in the full device, the groups' block bits to the sequencer and the issue register to the 24 filters, were timed only inside their own part. Hold was not reported by this flow. The `sdram_clk` side has no register-to-register path inside these parts and was not timed. The full-size systems were not simulated, and use was measured on the 3 x 3 x 3 and 4 x 4 x 4 systems only. The placement picture is `2026-12-21-core-ooc.png` (seed 1 of each part), drawn by `flow/placement.py` with `rsvg-convert`. The picture was not drawn again after the area cut. The core's drop of a step is exercised in the core testbench only from the running sweep (run `crossing-reset`) and at the top level by `reset-sdram`. A hold that arrives while the core waits for its start item or reports its status was not simulated.

## Shared home entry select, not taken

Each filter group selected its home atom's entry from the window row, about 589 LUTs when the group is synthesized alone, and the sequencer makes the same selection. A change that gives the groups the sequencer's selected entry was built and passed the core and top-level testbenches with logs identical to the tree before it. Flattened, the whole core fell only from 30,958 to 30,800 LUT4, because Yosys had already merged the three groups' selects with the sequencer's into one, and the sequencing side lost margin (120.5 MHz on seed 2 against 126.7). The change was not taken. Gains quoted unit by unit in this record count a select that the groups share once per group, so they overstate what the device pays for it.

## Coarser filter bound

The whole design packs to 80% of the device's logic cells and the placer does not legalize it, and the 24 filter lanes were the largest overrun against the unit table. A lane synthesized alone (`synth_ecp5 -nowidelut -cmp2softlogic`) took 334 LUT4, 81 CCU2C and 41 TRELLIS_DPR16X4, of which the truncated squares of the bound (`filter_square`) took 198 LUT4 and 7 CCU2C. The bound was therefore made coarser, so that fewer partial products reach its adder tree, with the rule that it stays a lower bound of r2 and that the full dense step stays at or below 12.5 ms in the performance model, a 12% margin below 14.29 ms.

Ten bounds were measured, each on a copy of the tree with `FILTER_SHIFT` and `FILTER_DROP` set in the model, the performance model and the generator, and the lane's widths to match: the lane and `filter_square` synthesized alone, the pairs passed on the full dense system (`make -C model accuracy-full`) and the full dense step (`make -C model/perf run-full`). No bound rejected a pair in range on any of the five kinds.

| a | Partial products left out | Lane LUT4 | Lane CCU2C | `filter_square` LUT4, CCU2C | Over the pairs in range | Step ms |
|---|---|---|---|---|---|---|
| m >> 15 | below 2^8 (before) | 334 | 81 | 198, 7 | 2.55% | 11.126 |
| m >> 15 | below 2^9 | 296 | 80 | 159, 6 | 4.99% | 11.189 |
| m >> 15 | below 2^10 | 274 | 80 | 135, 6 | 8.32% | 11.420 |
| m >> 15 | below 2^11 | 239 | 79 | 101, 5 | 18.55% | 12.229 |
| m >> 15 | below 2^12 | 210 | 78 | 75, 4 | 27.59% | 12.994 |
| m >> 16 | below 2^6 | 323 | 80 | 185, 6 | 3.02% | 11.120 |
| m >> 16 | below 2^7 | 290 | 80 | 153, 6 | 5.03% | 11.191 |
| m >> 16 | below 2^8 | 270 | 80 | 136, 6 | 8.40% | 11.428 |
| m >> 16 | below 2^9 | 238 | 79 | 101, 5 | 18.78% | 12.247 |
| m >> 16 | below 2^10 | 207 | 78 | 75, 4 | 28.09% | 13.034 |

Leaving out one more weight of partial products passes about 28% more pairs than are in range and takes 13.0 ms, so the two bounds that save the most within 12.5 ms are m >> 15 without the products below 2^11 and m >> 16 without those below 2^9. Alone they differ by one LUT4. Synthesized as a whole filter group, eight lanes with the group's own logic, they take 2,699 and 2,681 LUT4 and 3,045 and 3,021 flip-flops with 740 CCU2C each, and the 8-bit magnitude needs three fewer flip-flops a lane. The 8-bit bound was taken (commit e1036d3). `FILTER_RC2` keeps its meaning, so the host and `axis_limit` are unchanged, and the lane compares 2a with `axis_limit`.

| Part (synthesized alone) | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|
| `filter_square`, 0775cb2 | 198 | 7 | 0 | 41 |
| `filter_square`, e1036d3 | 101 | 5 | 0 | 29 |
| `filter_lane`, 0775cb2 | 334 | 81 | 41 | 351 |
| `filter_lane`, e1036d3 | 238 | 79 | 41 | 336 |
| `filter_group`, 0775cb2 | 3,570 | 753 | 328 | 3,130 |
| `filter_group`, e1036d3 | 2,681 | 740 | 328 | 3,021 |

Over the three groups that is 2,667 LUT4, 39 CCU2C and 327 flip-flops fewer. The whole design, synthesized and packed with `make synth pack`, shrinks by a little more:

| Whole design | LUT4 | CCU2C | TRELLIS_FF | Packed TRELLIS_COMB |
|---|---|---|---|---|
| 0775cb2 | 37,594 | 7,708 | 54,525 | 65,776 (78%) |
| e1036d3 | 34,757 | 7,662 | 54,208 | 62,851 (75%) | The cost is in step time and in the worst case, which `doc/rates.rst` now derives: with 2.80 M pairs a step the pipelines must be busy 78% of the compute phase instead of 68%, and a system whose pairs near the cutoff all sit where the bound is weakest would pass about 50% more pairs than are in range and miss the step. The dense, wrap and full64 systems pass 16% to 24% more.

### FIFO payload

Each FIFO stores the four kind bits of an entry both in its payload RAM (`push_word[124:121]`) and in its own kinds RAM. Taking bits 123:121 of the head word from the FIFO's `head_kind` register instead cut the lane alone from 41 to 40 TRELLIS_DPR16X4, and the core testbench passed with every force equal to the model (commit c986143). In the group with its arbiter it saved nothing: the arbiter never reads bit 124, so Yosys had already dropped it, and `ooc_filters` synthesized to 320 TRELLIS_DPR16X4 and 3,257 LUT4 on e1036d3 against 320 and 3,258 with the change. The change was reverted (commit 4fb7176). The payload holds 121 live bits either way and needs 31 blocks, so one block fewer would need a bit taken out of the pair record.

### Out of context

One filter group with its arbiter (`tests/rtl/core/ooc_filters.sv`) was placed and routed through `flow/ooc.sh` at 120 MHz on seeds 1, 2 and 3 side by side, on the RTL of 0775cb2 and of e1036d3, which commit 4fb7176 restores.

| RTL | Seed | Fmax | Worst path |
|---|---|---|---|
| 0775cb2 | 1 | 125.4 MHz | a FIFO's `read_next` through the kind RAM and the pick to `chosen_1`, 7.98 ns (2.02 ns logic) |
| 0775cb2 | 2 | 122.6 MHz | the same, 8.16 ns |
| 0775cb2 | 3 | 125.1 MHz | the same from another FIFO, 7.99 ns |
| e1036d3 | 1 | 136.6 MHz | `home_atom` through the own-cell candidate compare to a lane's committed count, 7.32 ns (3.12 ns logic) |
| e1036d3 | 2 | 138.0 MHz | the same, 7.25 ns |
| e1036d3 | 3 | 135.0 MHz | a FIFO's `read_next` through the kind RAM and the pick to `chosen_1`, 7.41 ns |

| Placed (`ooc_filters`) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| 0775cb2 | 7,993 | 5,683 | 320 |
| e1036d3 | 7,043 | 5,574 | 320 |

```
ok clk: achieved 136.6 MHz, target 120.0 MHz
ok clk: achieved 138.0 MHz, target 120.0 MHz
ok clk: achieved 135.0 MHz, target 120.0 MHz
Info: 	          TRELLIS_FF:    5574/  83640     6%
Info: 	        TRELLIS_COMB:    7043/  83640     8%
Info: 	        TRELLIS_RAMW:     320/  10455     3%
```

Both sets meet 120 MHz on every seed. The worst path of the old RTL does not pass through the bound, and the same path is 0.6 ns shorter on seed 3 of the new one, so the gain appears to come from shorter routes in a smaller group. The placements took about 7.4 and 5.3 minutes a seed on a machine shared with other jobs. The whole design was packed but not placed for this record, so whether the placer now legalizes it is not known, and the sequencing side was not placed again because it is unchanged.
