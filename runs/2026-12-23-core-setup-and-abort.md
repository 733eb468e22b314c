# Core setup sums and the abort that meets a residence load

Two faults of the core RTL were mended (design review S35 and S36). A step
with NZ = 8 never ended, and an abort that reached the core while the slot map
worked on a residence load could leave a fault that every later step reported
as `CORE_FAULT` until a core reset.

In state `SETUP` of `sweep_control`, `setup_step` counted to 15 and waited
there until `axis_limit` was found, which takes as many cycles as `axis_limit`
itself. The plane sum of `cell_count` was guarded by
`setup_step >= 8 && setup_step - 8 < grid[2]`, which is still true at 15 when
NZ is 8, so `cell_count` gained a plane in every cycle of the wait and the
sweep never reached its last cell. The counter now has a fifth bit and waits
at 16, and every sum of the setup (box edges, `plane_cells`, `cell_count`) is
gated off there. The streamer's geometry counter in `streamer_order` counts
through to its end and stops, so it does not have the pattern.

The slot map took a residence load in `WAITING` and read the item from the
head of the load stream until `STORE`, where it wrote the entry whether or
not the item was still offered. An abort moves `sweep_control` to `STOPPING`,
which drops the items at the head, so the slot map checked and stored whatever
came next and could find its own entry of an earlier load. The walk now goes
back to `WAITING` in any cycle in which `load_valid` is low, and the check and
the write need `load_valid`. This was cheaper than latching the 24 bits of the
item.

The fault registers of the slot map, sequencer, preparer, force cache and the
24 filter lanes were cleared only by the core reset. They are now cleared by
the pulses that start a step (`map_clear`, `sweep_restart`, and `flag_clear`
on two new ports of `force_cache` and `filter_group`). The lanes flag an
overflowing push for one cycle and the group keeps the flag for the step. The
first version of this change still failed the plant probe below, because the
units clear one edge after `step_fault` and the old faults set `step_fault`
again in the first cycle of `SETUP`. `step_fault` now ignores `fault_in`
while `flag_clear` is high.

```
make -C tests/rtl/core test utilization ooc
make -C tests/rtl/force_cache test ooc
make -C tests/rtl/force_cache_spec test
make lint
make top-test JOBS=3
make synth pack four-state
flow/ooc.sh on the parent tree fefe768: ooc_sequencer seeds 1 and 2, ooc_filters seed 1, force_cache seed 3
flow/ooc.sh force_cache 120 ... seed 3 on the mended tree
flow/ooc.sh ooc_sequencer 120 ... seeds 1 and 2 on the mended tree, after the step_fault gate
```

The probes were built outside the repository from copies of
`tests/rtl/core/tb_core.cpp`, once with the RTL of fefe768 and once with the
mended RTL: the core testbench on an 8 x 8 x 8 grid of two atoms a cell (1,024
atoms cut from the full dense system, `FILTER_RC2` 61,792) and on the full
24,000-atom dense system, aborts 0 to 16 cycles after the 1st, 2nd, 3rd, 5th,
8th, 12th, 20th and 30th loaded item reached the head of the load stream on
the reduced dense system, and one fault register set in mid-step followed by a
clean step. An Icarus probe of `slot_map` stores cell 9, takes cell 10, drops
it while the head shows cell 9, then loads cell 9 a second time and clears.

| Probe | fefe768 | mended |
|---|---|---|
| 8 x 8 x 8, two atoms a cell | FAIL, no progress for 400,000 cycles | PASS, 228,603 cycles |
| 8 x 8 x 8, 24,000 atoms | FAIL, no progress for 400,000 cycles | PASS, 1,040,225 cycles |
| aborts across residence loads | 2 of 136 fail, 0x60 in the aborted attempt and 0x40 in the clean step after it | 136 of 136 pass |
| fault register set in mid-step | 5 of 5 fail, the clean step reports 0x40 | 5 of 5 pass, 0x40 only in the step with the fault |
| `slot_map`, dropped load | residents 2, fault 1 | residents 1, fault 0 |
| `slot_map`, clear after a real fault | fault stays 1 | fault 0 |

The unit benches, lint and the 17 short top-level tests pass on the mended
tree, and the 13 runs of the core testbench keep their cycle counts, because
`axis_limit` takes more than 16 cycles in all of them. The spec bench of the
force cache first failed three `protocol_error` cases, because Verilator
starts the undriven `flag_clear` at a random value there, and both cache
benches now drive it to 0.

## Area

Each unit synthesized alone (`make -C tests/rtl/core utilization`, and the same
`synth_ecp5 -nowidelut` for `filter_group` and `force_cache`).

| Unit | LUT4 before | after | CCU2C before | after | FF before | after |
|---|---|---|---|---|---|---|
| `slot_map` | 289 | 296 | 76 | 76 | 175 | 175 |
| `sweep_control` | 391 | 394 | 80 | 83 | 794 | 795 |
| `sweep_prepare` | 240 | 239 | 47 | 47 | 465 | 465 |
| `sweep_sequencer` | 904 | 906 | 38 | 38 | 978 | 978 |
| `sweep_side` | 1,845 | 1,836 | 243 | 246 | 4,521 | 4,522 |
| `filter_lane` | 235 | 234 | 81 | 81 | 336 | 336 |
| `filter_group` | 2,693 | 2,688 | 751 | 751 | 3,021 | 3,022 |
| `force_cache` | 3,332 | 3,333 | 663 | 663 | 9,673 | 9,673 |

## Out of context at 120 MHz

| Part | Seed | fefe768 | mended | Worst path, mended |
|---|---|---|---|---|
| sequencing side | 1 | 132.1 MHz | 124.2 MHz | `plane_cells` through the `DIVIDE_Z` compare to the slot map's `remainder`, 8.05 ns |
| sequencing side | 2 | 135.0 MHz | 135.9 MHz | the same path, 7.36 ns |
| filter group and arbiter | 1 | 136.6 MHz | 129.8 MHz | a FIFO's `read_next` through the end-of-home tracking of the arbiter, 7.70 ns |
| filter group and arbiter | 2 | not run | 134.6 MHz | a FIFO's `read_next` to the registered pick `chosen_1`, 7.43 ns |
| force cache | 1 | 125.1 MHz (a033a33) | 127.7 MHz | queue 1's pop pointer through the credit check to `protocol_error`, 7.83 ns |
| force cache | 2 | 126.0 MHz (a033a33) | 135.9 MHz | queue 1's write pointer to `protocol_error`, 7.36 ns |
| force cache | 3 | 118.6 MHz | 132.3 MHz | a lane's `word_parts` to its `k2` register, 7.56 ns |

```
Info: Max frequency for clock 'clk': 124.19 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 135.87 MHz (PASS at 120.00 MHz)
```

Every run meets 120 MHz. The worst path of the sequencing side on seed 1
passes through the slot map's divide, which the change does not alter, with
0.28 ns of slack. In the force cache the clear of `protocol_error` adds an
input to the end of its error OR, which is now the worst path on seeds 1 and
2 with 0.50 and 0.97 ns of slack. Seed 3 of the parent tree repeats the
recorded miss of 118.6 MHz, on the queue pop into the read enable of its
address EBR, and the mended cache meets on seed 3. The difference is taken
as placement variation, because that path is not changed. The force cache
figures of seeds 1 and 2 before are those of its own run record, where the
RTL of the cache is the same as in fefe768.

The whole design packs to 61,844 logic cells and 1,551 LUT RAM write ports,
64,946 LUT sites (77.6%), and 51,139 flip-flops, against 61,756, 1,551,
64,858 (77.5%) and 51,135 for commit 99752c6, whose RTL is that of fefe768.

```
PASS TRELLIS_FF: 51139 of 83640
PASS TRELLIS_COMB: 61844 of 83640
PASS TRELLIS_RAMW: 1551 of 10455
```

## Not run or not checked

The top-level tests `nz8` and `abort-load` and the core testbench run on an
8 x 8 x 8 grid are written apart from this change and are not in this branch,
so the probes above are the only runs of these cases here. No probe aborted
by a reset of the tx domain through the Ethernet path, and the filter fault
was set in its register by the probe (a lane's on fefe768, the group's after
the change), not by an overflowing FIFO. Seed 2 of the filter group and
seeds 1 and 2 of the force cache were not placed on fefe768 with the tools of
this date. The lint target of `tests/rtl/core` stops at its Yosys step on
fefe768 as well (`unknown module 'MULT18X18D'`, read without the cell
library), so only its Verilator and Icarus steps ran. The four-state run of
the top level passes. The whole design was not placed.
