# Performance model of the sweep

The cycle-level model in `model/perf` was run on the full-size dense, full64
and exclusions systems and on two small grids. The dense system meets both
targets: pipeline use is 90.7% against at least 70%, and a step takes 10.54 ms
against at most 14.29 ms, 94.8 steps per second. These figures are from the run
after the filter bound change (see Filter bound change below), which passes
1.6% more pairs on the dense system; the analysis and sensitivity sections are
from the run before it. The last two sections give the figures of later
commits, which replace these: 85.6% and 11.126 ms on commit d661285.

Command, from a checkout with the model tools buildable:

```
make -C model/perf run-full
make -C model/perf check
```

`run-full` builds the model tools, writes the systems with `sdm-sysgen`, runs
`sdm-perf` on each and fails if the dense system misses either target or if the
pair counts of the dense or exclusions system differ from `sdm-model
--summary`. `sdm-sysgen` makes only 3 x 3 x 3 reduced systems, so the 4 x 4 x 4
case is cut from the full dense box by `crop.py`. Atoms at the cut faces meet
atoms across the new wrap at arbitrary distances, which changes the pair count a
little but not the slot and reload behaviour that the case is there for.

## Parameters

| Parameter | Value |
|---|---|
| clocks | core 90 MHz, SDRAM 100 MHz, Ethernet 125 MHz byte clock |
| pipeline latency, issue to force cache stage I | 50 cycles |
| filter FIFO, nearly full | 16 entries, 12 |
| credits | 96 per pipeline, back 2 cycles after the queue pop |
| update queue | head ready 3 cycles after stage I, 8 lane engines |
| readout | 64 takes of 4 cycles per slot |
| home store, far pool | 8 home cells, 2,048 entries |
| clock crossings | 3 cycles of the receiving clock |
| SDRAM, all assumed | CL 3, tRCD 2, tRP 2, tRAS 5, tRC 7, tRRD 2, tWR 2, tRFC 7, refresh every 7.8125 us |
| SDRAM controller | burst of 8, open rows, lookahead of one access |
| frames | 121 records, 12-byte header, write queue of 4 frames, 2 frames of transmit buffer |
| host | sends the header and all position frames back to back at line rate |

## Results

| System | Grid | Atoms | Pairs issued | Use | Head ms | Compute ms | Tail ms | Step ms | SDRAM busy |
|---|---|---|---|---|---|---|---|---|---|
| dense full | 8x8x8 | 24,000 | 2,382,305 | 90.7% | 0.623 | 9.733 | 0.188 | 10.544 | 53.8% |
| full64 full | 8x8x8 | 32,768 | 4,272,518 | 84.4% | 0.856 | 18.742 | 0.204 | 19.801 | 42.1% |
| exclusions full | 8x8x8 | 24,000 | 2,384,375 | 90.6% | 0.623 | 9.753 | 0.203 | 10.579 | 53.4% |
| dense reduced | 3x3x3 | 1,260 | 124,295 | 89.7% | 0.125 | 0.513 | 0.119 | 0.756 | 43.9% |
| dense cut | 4x4x4 | 2,975 | 293,007 | 90.6% | 0.174 | 1.197 | 0.130 | 1.501 | 51.9% |

SDRAM busy is over the step in question, so on the dense system it is 5.7 ms,
40% of a 14.29 ms step, against the bound of 7.7 ms in Rates (SDRAM). The
counts of the dense system equal those of the bit-exact model, and so do those
of the exclusions system:

```
ok candidates=15179395
ok filter_passed=2382305
ok in_range=2323165
```

From the dense report, before the filter bound change:

```
fifo_full_stall_cycles=117689
credit_stall_cycles=0
window_wait_cycles=0
home_wait_cycles=0
drain_wait_cycles=0
idle_stream_advancing=180130
idle_claim=18928
idle_fifo_full=13094
idle_no_home_atom=39461
engine_conflicts=362462
sdram_activates=27191

plane  start_ms    cycles   advance   claim fifofull    wait    pairs    issued    use
    0     0.623    108262     90566    3181    14451       0   291467    291365  0.897
    1     1.826    111123     92421    3246    15392       0   300640    300561  0.902
    7     9.047    107182     89351    3165    14603       0   290351    290359  0.903
```

The sequencer never waited for the window, the home store or a drain, and no
arbiter ran out of credits, so the streamer, the SDRAM and the force cache are
off the critical path. The 9.7% of pipeline slots without a pair fall mostly
while the stream advances (6.9%). The stream needed 721,605 rows for 781,472
cycles of pipeline work, so it offers only 8% more pairs per cycle than the
pipelines take, against 12% in Rates, because cells of 49 atoms or more make
the mean revolution 88 rows instead of 84. Where a home atom sees few
partners for a stretch of its revolution, its group's FIFOs run dry. The ends of
home cells, where a group has no atom left, cost 1.5%, claim cycles 0.7%, and a
stream stopped by another group's full FIFO 0.5%.

full64 is not covered by the rate requirement. Its 4.22 M pairs take 15.6 ms
at full use, so it cannot reach 70 steps per second at any use, and it runs at
51.

## Sensitivity

Each row changes one parameter of the dense run.

| Change | Use | Step ms |
|---|---|---|
| as specified | 90.3% | 10.43 |
| FIFO of 24 entries | 92.6% | 10.19 |
| FIFO of 32 entries | 93.9% | 10.07 |
| nearly full at 15 | 91.1% | 10.35 |
| no nearly-full priority | 85.4% | 10.98 |
| 56 credits | 89.9%, 12,487 credit stalls | 10.47 |
| latency 40 or 60 | 90.3% | 10.43 |
| CL 2 | 90.3% | 10.43 |

The FIFO depth stays at 16 and the threshold at 12, since the targets are met
with margin and deeper FIFOs cost filter LUTs. Deeper FIFOs are the first lever
if a later change eats the margin.

## Filter bound change

The filter bound now leaves out the partial products of its squares below 2^8
and takes the one's complement magnitude (`doc/numerics.rst`, Filter bound), in
`Engine::passes` as in the bit-exact model, whose counts it still equals. The
dense system passes 2,382,305 pairs instead of 2,344,416 (2.55% over the pairs
in range, 0.91% before), so full use takes 8.82 ms instead of 8.68 ms. Use rose
from 90.3% to 90.7%, as the FIFOs run dry less often, and the step grew from
10.43 ms to 10.54 ms. From the dense report after the change:

```
fifo_full_stall_cycles=128296
credit_stall_cycles=0
idle_stream_advancing=173776
idle_claim=18398
idle_fifo_full=14504
idle_no_home_atom=38869
engine_conflicts=348703
sdram_activates=27114
```

## Reload rule

`check.sh` runs the model with the plane 0 reload rule broken in two ways. A
streamer that only looks for free slots fails on both small grids with
`cell 0 loaded into a second slot`. A slot given back when its readout ends,
before its sums are in SDRAM, fails with `cell 8 reloaded before its partial
forces were written` on 3 x 3 x 3 and `cell 15` on 4 x 4 x 4. The correct
streamer passes on both, and the free-slot streamer passes on 8 x 8 x 8, where
the slots run out first.

## What failed on the way

The first model gave each of the 16 banks its own queue with 16 credits. The
force cache specification counts 96 credits per pipeline, with one update queue
per pipeline and eight lane engines, and the model was rebuilt to follow it.
Its lane engines turn away 362,462 queue heads on the dense run, but the queues
absorb them and no arbiter stalls.

A streamer that could skip ahead to any residence whose records had arrived
loaded plane 0 for the last plane during the head of an 8 x 8 x 8 step when the
reload rule was switched off, so the 8 x 8 x 8 grid was not safe by itself. The
skip is now limited to 128 places in need order, in the sweep specification and
in the model.

## Not modelled

- The filter stages between the window read and the FIFO push. A push lands in
  the cycle of its row, and the stall rule counts no entries in flight.
- Window port conflicts other than the claim cycle, and readout backpressure.
- Within the SDRAM, the order dependency of the ID reads and the gathers of one
  home cell, the limit on postponed refreshes, the mode register and power-up.
- Frame loss, duplicates, aborts and resets, the management clock, register
  and flash traffic, and the host's time between steps.
- A heavy far-list load. The exclusions system has far lists on 12 atoms, 24
  entries in all, so the far copy cycles were exercised only lightly and the
  far pool never filled.

## Readout at six cycles a take

The model read out a retired residence at one take every 4 cycles, while the
force cache offers an entry at most every 6 cycles, because a take is picked
only when no take is in its stages and the readout register is empty. Rates
also counted one residence in the tail, where the last home row retires 40
(rows 7 and 0 of the last plane, and residence B of rows 6, 7 and 0 of plane
0), 14 of them at the final drain. The model now takes 6 cycles a take, and
reports the retirements. It always took them from the last uses, so the count
was right before and only the readout time changed.

`make perf-full` on commit c2975d2 passed. From the dense report:

```
tail_ms=0.199
step_ms=10.555
readout_backlog_max=17
take_cycles=6
last_row_retirements=40
final_drain_retirements=14
final_readout_ms=0.073
```

| System | Tail ms, 4 cycles | Tail ms, 6 cycles | Step ms, 4 cycles | Step ms, 6 cycles |
|---|---|---|---|---|
| dense full | 0.188 | 0.199 | 10.544 | 10.555 |
| full64 full | 0.204 | 0.207 | 19.801 | 19.805 |
| exclusions full | 0.203 | 0.216 | 10.579 | 10.592 |
| dense reduced | 0.119 | 0.123 | 0.756 | 0.761 |
| dense cut | 0.130 | 0.139 | 1.501 | 1.510 |

The readout of the 14 residences of the final drain ends 73 us after it, and
the force frames of the last cells take the rest of the tail. With the head
of 0.623 ms, head and tail take 0.82 ms of the 1.49 ms that Rates allows at
70% use, and the bound derived there is 1.04 ms. Use and the compute phase
are unchanged, since the readout uses only idle lane-engine cycles. The
sensitivity table above was not run again.

## Filter stages, claim pipeline and tag freeing

The core testbench reached 84.5% pipeline use on the reduced dense system
(`dense-steady`, no return stalls) where the model gave 89.7%. Three things of
the RTL were missing from the model. A candidate holds an entry of its filter
lane from the issue register until it is dropped four or five cycles later, or
until its pass is popped, and the lane blocks its group at 15 such entries, so
about five of the sixteen entries are taken by rows in flight. A home tag
ends in W only in its group's turn and in a cycle without a beat of that
group, and is claimable six cycles after that, where the model freed it two
cycles after its end token, or at once when no pair of the tag was written. A
claimed group takes rows from the third cycle after its claim. The model now
has all three, and `--no-filter-stages` and `--claim-delay 1` take the first
and the last out again. `check.sh` fails unless the reduced dense use lies
within 0.012 of the core testbench figure, and fails the run without the
filter stages.

The core testbench was run with `make -C tests/rtl/core test` on commit
b886271, whose RTL and testbench are those of d661285. `make perf-full` and
`make -C model/perf check` passed on commit d661285.

```
dense-steady: 1260 atoms equal to the model, flags 0, 124295 pairs issued, model 124295, use 0.845 over 49041 cycles
dense-steady: sequencer cycles row=72.3% row_blocked=14.8% claim=2.5% claim_blocked=0.2% far_copy=0.0% tag_wait=0.1% drain=0.0% drain_blocked=0.0% drain_wait=0.0% next_cell=0.0% tail=10.1% other=0.0% credit_stall_cycles=202 idle_group_cycles=3565
ok rtl-use: use 0.8515, core testbench 0.845
ok rtl-use-no-stages: use 0.8683, core testbench 0.845
```

| System | Core testbench (b886271) | Model c2975d2 | Model d661285 |
|---|---|---|---|
| dense reduced | 84.5% (`dense-steady`) | 89.7% | 85.2% |
| dense cut 4 x 4 x 4 | 85.3% (`dense4`, with return stalls) | 90.6% | 85.4% |
| full64 reduced | 80.0% (`full64`, with return stalls) | 84.6% | 80.2% |

| Model on the dense system | Reduced use | Full use | Full step ms |
|---|---|---|---|
| c2975d2 | 89.7% | 90.7% | 10.555 |
| tag freeing only (`--no-filter-stages --claim-delay 1`) | 87.1% | 88.2% | 10.825 |
| and filter stages (`--claim-delay 1`) | 84.8% | 85.9% | 11.093 |
| and claim pipeline (d661285) | 85.2% | 85.6% | 11.126 |

The full dense step now takes 11.126 ms, 89.9 steps per second, with a head of
0.623 ms, a compute phase of 10.309 ms and a tail of 0.194 ms, so both targets
are still met. Exclusions gives 85.6% and 11.150 ms, full64 80.2% and
20.801 ms. The filter lanes hold at most 16 entries, so the block level of 15
leaves no FIFO overflow. The model spends 149,103 cycles of the full dense
sweep with a row held by a blocked lane, against 163,872 with the filter stages
and no claim pipeline, and 55,355 group cycles without a home atom.

The band of 0.012 is wide enough for what the model still leaves out. With the
filter stages taken out of a copy of the model (its default set to off),
`check.sh` failed with

```
FAIL rtl-use: use 0.8683 against 0.845 +- 0.012, wanted near=yes
```

Still not modelled: the far-list copy cycles beyond the claim, which the
dense systems never need, the axis limit of the filter, taken here as the
square of one axis bound against `FILTER_RC2`, the arbiter's two-cycle pick
and credit check, and the group order of the lane engines' queue heads. The
full-length Verilator step is still not run, so the full-size figures rest on
the model alone, and the sensitivity table above was not run again.

## Coarser filter bound

The filter bound now takes a = m >> 16 and leaves out the partial products
below 2^9 (`doc/numerics.rst`, Filter bound), in `Engine::passes` as in the
bit-exact model. `make perf-full` passed on commit e1036d3, with the pair
counts of the dense and exclusions systems equal to those of `sdm-model`. The
dense system passes 2,759,450 pairs instead of 2,382,305, so full use takes
10.22 ms instead of 8.82 ms. Use rises from 85.6% to 89.3%, because the FIFOs
run dry less often, and the step grows from 11.126 ms to 12.247 ms, 81.7
steps per second.

```
filter_passed=2759450
head_ms=0.623
compute_ms=11.440
tail_ms=0.184
step_ms=12.247
pipeline_use=0.8934
full_use_ms=10.220
fifo_full_stall_cycles=267578
idle_stream_advancing=245167
idle_fifo_full=46321
idle_no_home_atom=31945
```

| System | Use d661285 | Use e1036d3 | Step ms d661285 | Step ms e1036d3 |
|---|---|---|---|---|
| dense full | 85.6% | 89.3% | 11.126 | 12.247 |
| full64 full | 80.2% | 82.0% | 20.801 | 24.532 |
| exclusions full | 85.6% | 89.3% | 11.150 | 12.281 |
| dense reduced | 85.2% | 88.2% | 0.788 | 0.856 |
| dense cut 4 x 4 x 4 | 85.4% | 89.4% | 1.582 | 1.715 |

With 2.80 M pairs a step, a use of 70% no longer meets 14.29 ms, so
`run-full` now requires 80%, the target that `doc/rates.rst` derives, as well
as the step time.

The core testbench gives 0.882 over 54,725 cycles on `dense-steady` with the
new bound (commit e1036d3), against 0.845 over 49,041 cycles on commit
0775cb2, and the model 0.8819, so the band of `check.sh` is now centred on
0.882. The run without the filter stages gives
0.9134 and stays outside it, and `make -C model/perf check` passes.

```
dense-steady: 1260 atoms equal to the model, flags 0, 144764 pairs issued, model 144764, use 0.882 over 54725 cycles
ok rtl-use: use 0.8819, core testbench 0.882
ok rtl-use-no-stages: use 0.9134, core testbench 0.882
```

The bound was chosen among ten, each run through `make -C model/perf
run-full` on a copy of the tree with the two constants changed. The full dense
step, against the 12.5 ms that keeps a 12% margin below 14.29 ms:

| a | Partial products left out | Use | Full use ms | Step ms |
|---|---|---|---|---|
| m >> 15 | below 2^8 (before) | 85.6% | 8.823 | 11.126 |
| m >> 15 | below 2^9 | 87.1% | 9.033 | 11.189 |
| m >> 15 | below 2^10 | 87.9% | 9.320 | 11.420 |
| m >> 15 | below 2^11 | 89.3% | 10.200 | 12.229 |
| m >> 15 | below 2^12 | 90.0% | 10.978 | 12.994 |
| m >> 16 | below 2^6 | 86.0% | 8.864 | 11.120 |
| m >> 16 | below 2^7 | 87.1% | 9.037 | 11.191 |
| m >> 16 | below 2^8 | 87.9% | 9.327 | 11.428 |
| m >> 16 | below 2^9 (taken) | 89.3% | 10.220 | 12.247 |
| m >> 16 | below 2^10 | 90.1% | 11.022 | 13.034 |

The choice against the LUTs is in the core record (`2026-12-21-core-ooc.md`,
Coarser filter bound). The step at m >> 16 with partial products below 2^6
left out is 6 us shorter than before although more pairs pass, which shows the
size of the model's own scatter. The sensitivity table above was not run
again, and the worst case of the bound was not modelled.
