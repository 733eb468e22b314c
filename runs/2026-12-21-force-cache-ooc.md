# Force cache out of context

The force cache (`force_cache` with its lane, queue and home submodules) was synthesized and placed alone with `flow/ooc.sh` at a target of 120 MHz, a third above the 90 MHz `core_clk`, so that the full device can take the margin back. Each run used seeds 1 and 2 side by side, and the last design of the first series also seed 3. The pass or fail of every run was read with `flow/fmax_check.py REPORT clk 120`. The design passed on the tenth run, on all three seeds, at 8,759 TRELLIS_COMB against a budget of 6,000. Runs 11 to 15 cut it to 5,881 (see Area cut).

```
make -C tests/rtl/force_cache ooc SEEDS="1 2"
```

The target runs `flow/ooc.sh force_cache 120 build/force_cache/ooc_sN N` on the four `rtl/core/force_cache*.sv` files for each seed in the background and then `flow/fmax_check.py` on each report. The runs below called `flow/ooc.sh` the same way by hand, two at a time.

## Results

| Run | Change before the run | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|---|
| 1 | first complete design | 84.2 | (not run) | 6,709 + 720 CCU2C | 4,718 |
| 2 | home sums in one distributed RAM, overflow checked on the registered occupancy | 90.0 | 87.8 | 6,664 + 699 | 4,706 |
| 3 | head lanes as one-hot registers, round robin written out flat | 104.0 | 102.7 | 6,662 + 699 | 4,726 |
| 4 | read address split into head word and other word, W group choice one-hot | 113.6 | 108.5 | 6,655 + 699 | 4,726 |
| 5 | home RAM read address registered a cycle ahead | 119.2 | 118.6 | 6,625 + 699 | 4,732 |
| 6 | pick stage P, so the S0 register drives the lane memory address, queue next state selected late by the pop | 119.5 | 109.6 | 6,636 + 729 | 5,710 |
| 7 | readout by OR of per-lane take registers, head register loaded whenever free, groups take turns at W | 119.8 | 118.8 | 6,263 + 729 | 6,605 |
| 8 | pops formed beside the queues with one rotating priority | 125.5 | 127.4 | 6,310 + 729 | 6,581 |
| 9 | clear waits on a registered idle flag | 124.9 | 112.0 | 6,293 + 729 | 6,582 |
| 10 | two head slots per queue, so a pop no longer enables the head data | 129.5 | 131.4 | 6,419 + 729 | 6,360 |
| 11 | memory read in S1, k2 removed, increments as zeroed per-source registers, k1 select in the carry cells | 114.3 | 114.2 | 3,439 + 729 | 6,701 |
| 12 | home kept bits, memory read back in S0 with k2 into the operand register, k1 and k2 compares a stage early | 129.7 | 122.0 | 4,074 + 729 | 8,465 |
| 13 | W as per-source registers, head slots in flip-flops, S0 word as per-source registers, home addresses in LUT RAM | (stopped) | (stopped) | 3,855 + 729 | 9,471 |
| 14 | tag and claim errors in the stated cycle, sweep from the cycle of `clear_all` | (stopped) | 118.3 | 3,869 + 729 | 9,468 |
| 15 | `clear_all` kept out of the lane pick | 129.1 | 125.7 | 3,865 + 729 | 9,468 |

Figures are the routed Fmax in MHz from `report.json`, and the cell counts from yosys `stat` (runs 11, 12, 14 and 15 from the nextpnr log, logic LUTs and CCU2C). Runs 11 and 12 have 147 distributed RAM cells, as before, and runs 14 and 15 have 93. Seed 3 of run 10 reached 123.9 MHz:

```
ok clk: achieved 129.5 MHz, target 120.0 MHz      seed 1
ok clk: achieved 131.4 MHz, target 120.0 MHz      seed 2
ok clk: achieved 123.9 MHz, target 120.0 MHz      seed 3
```

Utilization of run 10, seed 1, from the nextpnr log:

```
Info:     Total LUT4s:      8759/83640    10%
Info:         logic LUTs:   6419/83640     7%
Info:         carry LUTs:   1458/83640     1%
Info:           RAM LUTs:    588/10455     5%
Info:          RAMW LUTs:    294/20910     1%
Info:      Total DFFs:      6360/83640     7%
Info: 	              DP16KD:      57/    208    27%
Info: Max frequency for clock 'clk': 129.50 MHz (PASS at 120.00 MHz)
```

The 57 EBRs are the 48 of the lane memories and 9 for the three update queues. The 729 CCU2C are the 8 lane adders and 3 home subtractors (54 each) and the counters.

## Causes and fixes

Run 1 failed on a path from a queue head through the lane round robin, the pop and the occupancy compare into the `protocol_error` enable, 11.9 ns. The overflow check was moved onto the registered occupancy. Run 2 then showed the real structure: queue head, round robin in five LUT levels, pop, head reload, memory read enable, 11.1 ns.

```
Info:      logic  0.18  5.27 Source lanes[5].engine.head_grant_LUT4_Z_2.F
Info:    routing  1.09  6.36 Net head_grant[17]
Info:    routing  2.15 10.85 Net queues[2].queue.read
Info:      setup  0.26 11.11 Source queues[2].queue.memory.0.0.CEB
```

Runs 3 to 5 shortened the request logic (one-hot lane registers, flat priority formulas) and moved two home paths off the critical list: the W group choice and the home RAM read address, which ran from the tag states through the load decision into the distributed RAM and the 36-bit subtractor (9.2 ns in run 4). Run 5 reached 119 MHz with the lane memory address as the worst path: pick, word select and a 3.8 ns route to the six EBRs of a lane. Run 6 added the pick stage P, so the read address comes straight from the S0 register, at the cost of one cycle of update latency and 960 flip-flops.

From run 6 on, the worst path on one seed or the other was always the pop: the OR of eight lane grants, then the head register enable fanning out to 88 flip-flops, with 1.9 ns routes on both sides.

```
Info:    routing  1.95  5.70 Net pop[2]
Info:    routing  1.46  7.34 Net queues[2].queue.head_free
```

Run 8 formed the pops beside the queues from the head lane registers and one rotating priority shared with the W turns, instead of gathering grants from the eight lanes, and passed on both seeds. Run 9 moved the wide quiescence AND of the clear off the timing paths and failed seed 2 at 112 MHz on the same head enable fanout (2.2 ns routes), so the margin of run 8 was placement luck. Run 10 replaced the head register by two slots that are written from the memory output and read by a pointer, so a pop only moves a pointer and the memory read enable. Run 10 passed on all three seeds with 3 to 9% margin. Its worst path on every seed is now the take compare (S0 word against the take word) through the take grant into the readout counter enable, 7.6 to 8.1 ns, which is not in the update loop. Registering that compare is the next step if the full device needs more margin.

The update loop itself (sum register, select, 36-bit CCU2C chain, sum register and memory write data) was never the worst path, because k1 is selected from registered flags and k2 is resolved into the operand register a cycle earlier.

## Area cut

Synthesized per module (`synth_ecp5 -nowidelut -noflatten`, `stat`), the first design spent its cells in the lane engines: per engine 255 LUTs for the increment select from three queue heads and W, 116 for the k2 select, 128 for the k1 select and 108 for the adders, and per home accumulator 108 for the select that wrote zero into the sums RAM. The cut takes out selects rather than function. Every entry, bank, forwarding path, accumulator, credit and marker stays, and the entries are still exact 36-bit sums.

- Increments, the S0 word and W are kept as one register per source, zeroed by the flip-flop's own reset unless that source was picked or loaded, so a 4:1 select becomes a 4-input OR and the registers need no select in front. With the head slots below, this adds about 3,100 flip-flops to the cache.
- The k1 select sits in the LUT4 of the carry cells. An inferred adder uses only inputs A and B of each CCU2C half, so each 36-bit adder is written as 18 CCU2C with the propagate `inc ^ (s ? copy : operand)` (INIT 0x656A). The generate is read from INIT[3:0], where C and D are low, and is the increment bit, which equals the other addend whenever the propagate is 0. The k1 operand is a copy of the sum that is zero unless the next operation takes it, so a take or a clear selects it and writes zero. The home subtractors take the kept bit the same way (INIT 0x9595). The unit's `carry` target proves both cells equal to the plain adders with yosys's CCU2C model (`sat -prove`), and a flipped INIT bit makes it fail.
- A home sum whose kept bit is 0 reads as zero, so a load into W and the clear sweep clear only that bit and the sums RAM is written by beats alone.
- The head slots are flip-flops behind a select (88 LUTs) in place of 22 distributed RAM cells (132), and the home addresses sit in four distributed RAM cells in place of a 4:1 select.

Run 11 went further and read the lane memory at the end of S1, so that the sum is formed from the memory output in the same cycle and k2 disappears. Both seeds stopped at 114 MHz on the block RAM's output delay, two long routes and the carry chain:

```
Info:   clk-to-q  4.26  4.26 Source lanes[7].engine.memory.0.0.DOB3
Info:    routing  1.42  5.69 Net lanes[7].engine.read_word[3] (13,70) -> (26,71)
Info:    routing  1.41  8.57 Net lanes[7].engine.sum_next[32] (30,71) -> (15,70)
Info:      setup  0.18  8.75 Source lanes[7].engine.memory.0.1.DIA14
```

Seed 2 of run 11 also failed on the k1 compare driving the reset of the 108 flip-flops of the k1 copy (8.76 ns). Run 12 therefore went back to the read at the end of S0 with k2 into the operand register, as the Force cache chapter states, and made both compares a stage early, in S0 against S1 and S2, into registers. It passed on both seeds, and seed 2's worst path was a home path with two 2.3 ns routes across the die (`in_tag` to `beat_ok` to the tag states). Run 13 was stopped unrouted to time the final RTL instead.

The change of run 14 follows the Protocol errors and Clear and reset sections, which the independent testbench checks. The RTL registered the home error once more before `protocol_error`, so a beat or home-end for a tag that was not open, and a claim of a tag that was not free, showed a cycle late, and the lanes began the sweep in the cycle after `clear_all`, so `busy` lasted 1,025 cycles. The home error now enters `protocol_error` directly, and the lanes clear word 0 in the cycle of `clear_all`. In run 14 that brought `clear_all` into the lane pick priority, and seed 2 failed at 118.3 MHz on it (seed 1 was stopped unrouted):

```
Info:   clk-to-q  0.40  0.40 Source readout_active_next_TRELLIS_FF_DI.Q
Info:    routing  1.83  6.55 Net lanes[1].engine.head_grant[2] (61,56) -> (76,73)
Info:    routing  1.44  8.17 Net lanes[1].engine.word_parts_TRELLIS_FF_Q_2_LSR (76,73) -> (80,59)
Info:      setup  0.29  8.46 Source lanes[1].engine.word_parts_TRELLIS_FF_Q_29.LSR
```

Every lane is idle in the cycle of `clear_all`, so run 15 gives it to the lanes as a separate input that only issues the sweep operation.

| Part | COMB before | COMB after | FF before | FF after | RAMW before | RAMW after | EBR | MULT |
|---|---|---|---|---|---|---|---|---|
| lane engine, each | 690 | 401 | 595 | 856 | 0 | 0 | 6 | 0 |
| home accumulators, each group | 485 | 366 | 71 | 22 | 27 | 31 | 0 | 0 |
| update queue, each | 261 | 217 | 60 | 236 | 22 | 0 | 3 | 0 |
| top level (W, readout, drain, pops, credits) | 1,139 | 981 | 1,207 | 1,864 | 0 | 0 | 0 | 0 |
| force cache, unflattened | 8,897 | 5,938 | 6,360 | 9,486 | 147 | 93 | 57 | 0 |
| force cache, flattened and packed (nextpnr) | 8,759 | 5,881 | 6,360 | 9,468 | 147 | 93 | 57 | 0 |

COMB counts a LUT4 as one, a CCU2C as two and a distributed RAM cell (TRELLIS_DPR16X4) as six, as nextpnr packs them. The largest parts left are the readout OR of the eight take registers (324), the k2 select and the increment OR of each engine (108 each), the carry cells (108 per engine and per group) and the distributed RAM of the home sums (162 per group). The EBR count is unchanged at 57, nine above the 48 of the budget, because the three update queues keep their block RAM.

Run 15 passed on both seeds with 5 to 8% margin. Utilization of seed 1 and the pass lines:

```
Info:     Total LUT4s:      5881/83640     7%
Info:         logic LUTs:   3865/83640     4%
Info:         carry LUTs:   1458/83640     1%
Info:           RAM LUTs:    372/10455     3%
Info:          RAMW LUTs:    186/20910     0%
Info:      Total DFFs:      9468/83640    11%
Info: 	              DP16KD:      57/    208    27%
ok clk: achieved 129.1 MHz, target 120.0 MHz      seed 1
ok clk: achieved 125.7 MHz, target 120.0 MHz      seed 2
```

The worst path of seed 1 is again the take path of run 10 (the take grant into the enable of the readout counter, 7.74 ns), and that of seed 2 runs from a queue's registered pop through the head slot state into the queue's next state (7.95 ns). The update loop is not the worst path on either seed.

## Not checked

The placement picture is `2026-12-21-force-cache-ooc.png`, made from `placement.svg` of run 10 seed 1 by dropping the empty-tile outlines and converting with `rsvg-convert` (Debian package librsvg2-bin, already on the machine), and it was not redrawn for run 15. Timing is out of context only: ports are not timed, and the 120 MHz target is the one margin against the full device. This flow reports no hold figures, so hold was not checked. No full-device placement has been made with this unit. The carry cells were checked against yosys's CCU2C simulation model, not against the silicon, and the Verilator and Icarus testbenches run the plain adders, so a netlist simulation of the cache with the carry cells has not been run. Seed 3 was not run on run 15.

## Second area round

The round started from commit 0775cb2 with the aim of 15% fewer logic cells, where a logic cell is a LUT4, two per CCU2C and four per TRELLIS_DPR16X4, the sum of the logic, carry and RAM LUTs that nextpnr reports before packing. Each part was first synthesized alone (`synth_ecp5 -nowidelut -cmp2softlogic`, `stat`), and the LUT4s of the flat netlist were counted by the net they drive. The round reached 11.8% on commit a033a33 and missed the aim.

```
yosys -p "read_slang -D SYNTHESIS rtl/core/force_cache_lane.sv --top force_cache_lane; synth_ecp5 -top force_cache_lane -nowidelut -cmp2softlogic; stat"
flow/ooc.sh force_cache 120 build/s4/ooc_sN N rtl/core/force_cache.sv rtl/core/force_cache_lane.sv rtl/core/force_cache_queue.sv rtl/core/force_cache_home.sv
```

Both out-of-context series ran three seeds side by side, the first on 0775cb2 and the second on a033a33.

### Where the cells went

In a lane engine, 108 LUT4s formed the OR of the four increment copies, 108 the k2 select and 54 CCU2C the adders, and about 75 LUT4s were pick, word and compare logic. At the top level the readout OR of the eight take registers took 324, the OR of the W copies 108 and the three 88-bit head-slot selects of the queues 255. Each queue also kept 10-bit `stored` and `occupancy` counters, each with two adders, 30 CCU2C per queue, and the top level counted `outstanding` and `ahead` again for the drain.

### Changes

- The queue entry is split. The address and the top three bits of cz (16 bits) go through one EBR and the head slots, and the other 72 bits of c sit in two EBRs that are read in every cycle at the pop pointer. The c of a picked update is at that memory's output in the next cycle, where the top level used to register the head data, so the slot select is 16 bits wide and the EBR count stays at three per queue.
- The occupancy is the write pointer minus the pop pointer, and `stored_any` is chosen by the late `read` between two pointer compares. The drain takes the write pointer at its token and waits for the pop pointer of three cycles earlier to reach it, with a sticky flag once it has. This removes the `outstanding` and `ahead` counters, and the baseline's failing path on seed 2 (the `stored` adder chain into `stored_any`) with them.
- The addresses of all 12 home accumulators share one 16-word distributed RAM, since claims come one at a time and only the group whose turn it is loads W. That saves eight DPR16X4 and the 4-way address select.
- The lane adder's carry cells now compute (a | b) + (copy | operand) with INIT 0x111E. The operand register is reset for k1, a take or a clear, so the select input is no longer needed, and the increment enters as two halves. For bits 25 to 35 the halves are the W copy and one sign per axis, so the sign extension of the heads costs three LUT4s per engine instead of 33. A take reads its entry into a take register at the end of S1 and delays it by one register, so the readout timing at the ports is unchanged. This adds 108 flip-flops per engine.
- Both hand-written carry chains are one `force_cache_carry` module with the INIT and carry in as parameters. The `carry` target still proves the lane adder and the home subtractor equal to their plain forms with yosys's CCU2C model. With INIT 0x656B in the lane and 0x9591 in the home subtractor, each in a copy of the tree, the proof fails. INIT 0x9594 still proves, because table entry 0 is never read when input D is tied high.

### Results

| Part | Cells before | Cells after | LUT4 | CCU2C | DPR16X4 | FF before | FF after | EBR |
|---|---|---|---|---|---|---|---|---|
| lane engine, each | 406 | 378 | 298 to 270 | 54 | 0 | 856 | 961 | 6 |
| update queue, each | 217 | 113 | 157 to 73 | 30 to 20 | 0 | 236 | 84 | 3 |
| home accumulators, each group | 306 | 291 | 74 to 75 | 54 | 31 to 27 | 22 | 22 | 0 |
| top level (W, readout, drain, pops, shared addresses) | 868 | 780 | | | | | | 0 |
| force cache, flat, as nextpnr reads it | 5,685 | 5,016 | 3,867 to 3,350 | 723 to 663 | 93 to 85 | 9,468 | 9,673 | 57 |

The parts are from per-module synthesis and the top level is the flat total less the parts. The flat row is from the nextpnr log of the out-of-context runs. A flat synthesis with the files in the order of the unit testbench gives 14 LUT4s fewer (5,002 cells), because ABC does not map the two orders alike.

```
0775cb2                                       a033a33
Info:     Total LUT4s:      5871/83640   7%   Info:     Total LUT4s:      5186/83640   6%
Info:         logic LUTs:   3867/83640   4%   Info:         logic LUTs:   3350/83640   4%
Info:         carry LUTs:   1446/83640   1%   Info:         carry LUTs:   1326/83640   1%
Info:           RAM LUTs:    372/10455   3%   Info:           RAM LUTs:    340/10455   3%
Info:          RAMW LUTs:    186/20910   0%   Info:          RAMW LUTs:    170/20910   0%
Info:      Total DFFs:      9468/83640  11%   Info:      Total DFFs:      9673/83640  11%
```

### Timing

| Seed | 0775cb2 | a033a33 |
|---|---|---|
| 1 | 131.1 | 125.1 |
| 2 | 114.3 | 126.0 |
| 3 | 135.4 | 118.6 (fail) |

```
ok clk: achieved 125.1 MHz, target 120.0 MHz      a033a33 seed 1
ok clk: achieved 126.0 MHz, target 120.0 MHz      a033a33 seed 2
FAIL clk: achieved 118.6 MHz, target 120.0 MHz    a033a33 seed 3
```

Seed 3 of a033a33 misses 120 MHz by 1.2%, on a path from lane 7's pick through the pop of queue 0 into the read enable of its narrow EBR (8.43 ns, 6.70 ns of it routing). This is the pop path of runs 2 and 8, and it is now the margin of the cache. Each commit passed two of its three seeds.

The baseline, rerun here with the installed nextpnr, failed seed 2 on the queue's `stored` counter (7.95 ns of which 6.25 routing): the adder for `stored + push - 1`, its zero test and the `stored_any` flip-flop. The record of run 15 had 125.7 MHz on that seed. On a033a33 the worst path of seed 1 runs from a registered pop through the queue's `read` into its next state (7.99 ns, 6.34 ns routing), and that of seed 2 from an S0 word copy through the k2 compare into its flip-flop (7.94 ns). The update loop is not the worst path on either seed. The placement of seed 1 of both commits is drawn in `2026-12-21-force-cache-ooc-second.png` with `flow/placement.py`.

### Checks and what was not run

On a033a33 the unit testbench passed with its five planted faults caught and the carry proof, the specification testbench passed (50 tests, seeds 1, 7 and 11 and one drawn at random) with all 16 planted faults and four bad inputs caught, and the core tests passed with their five faults caught. The faults whose lines were rewritten follow them: `early_drain` and `ahead_count` now act on the drain target and its flag, `zero_forward` on the operand reset, and `turn_phase` and `rotation` on the turn of the next cycle. `make lint`, `make four-state` and the 16 short top-level tests passed, and row 4 of the planted-fault table (`force_cache.sv`) was caught with `scripts/plant.py run --only 4`. The whole `make plant` was still synthesizing the full design when this record was written, so its result is not given. The model of the force-cache loop was not run again. No read-modify-write, forwarding or drain step changed its order, and the drain counts the same writes from other registers. Hold is not reported by this flow, and no netlist simulation of the cache with its carry cells was run.
