# Full-device placement with each placer

The second run after the area cuts (`2026-12-21-full-pnr-after-cuts.md`) left
the static placer in strict legalisation. This record tries the other two
placers of nextpnr on the same netlist, measures what the flip-flop control
sets and the LUT RAMs cost, and then places each smaller netlist of this round
as its cuts were merged, up to the first legal placement on commit 99752c6.

The first trials use the netlist of commit 7e64893. The commits after it up to
b886271 change no logic, so it stands for b886271 as well. Every run used
router2 with two threads and the committed LPF.

```
PNR_PLACER=sa     PNR_JSON=... flow/pnr.sh 1 2 3
PNR_PLACER=heap   PNR_JSON=... flow/pnr.sh 3 4
PNR_PLACER=static PNR_JSON=... flow/pnr.sh 1 2
flow/pnr.sh 1 2 3 4                      # commit 99752c6, static placer
nextpnr-ecp5 ... --seed 3 --no-route --write placed.json
```

## Simulated annealing

The annealing placer keeps every cell on a legal site from its start, so it
has no legalisation step to stall in. Its initial placement took 22 seconds on
each seed, but after 10 minutes and five iterations the wirelength was still
that of the random start, while the analytic placers begin their spreading at
about 0.8 M:

```
Info: Initial placement time 22.32s
Info:   at iteration #1: temp = 1.000000, timing cost = 9015, wirelen = 13216585
Info:   at iteration #5: temp = 0.062500, timing cost = 8109, wirelen = 13248164
```

The temperature fell to 1/16 within those five iterations, which means almost
no move was accepted. The runs were stopped. At this size the annealer cannot
start from a random placement within a session.

## HeAP

With its default limit of 10,000 attempts per cell, HeAP stopped in its first
iteration on both seeds, each time on a flip-flop of a force-cache lane whose
register is cleared through its own LSR:

```
ERROR: Unable to find legal placement for cell 'engine.cache.lanes[2].engine.head_part_TRELLIS_FF_Q_157'
  of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
ERROR: Unable to find legal placement for cell 'engine.cache.lanes[1].engine.word_parts_TRELLIS_FF_Q_48'
```

The HeAP run of the record before used a far larger limit and sat in the same
first iteration for 50 minutes.

## Control sets

Every flip-flop of a tile shares one clock and one LSR signal with the other
seven. Yosys maps a synchronous clear onto LSR, so each register cleared by its
own condition forms a group of its own:

| Flip-flops of 7e64893 | Groups | Flip-flops |
|---|---|---|
| no LSR | 5 clocks | 37,297 |
| asynchronous domain reset | 11 | 6,165 |
| synchronous clear | 365 | 11,678 |

The 381 groups need at least 7,133 tiles (68%), and rounding each group up to
whole tiles wastes only 1,924 flip-flop sites, so the grouping alone does not
fill the device. As a test, every synchronous clear was mapped into logic
instead (a `dfflegalize` without the `$_SDFF` cells between the flip-flop and
LUT mapping steps of `synth_ecp5`). The groups fell to 16, but the LUT4 count
rose from 38,349 to 48,366, 12% of the device, so the change was not taken.

## LUT sites

A `TRELLIS_DPR16X4` takes four LUTs of slices A and B, and its write port
takes the two LUTs of slice C, which the packer lists apart from the logic
(`RAMW LUTs: 3120/20910`). The `TRELLIS_COMB` figure leaves those out, so the
LUT sites in use are `TRELLIS_COMB` plus twice `TRELLIS_RAMW`:

| Netlist | TRELLIS_COMB | TRELLIS_RAMW | LUT sites | of 83,640 |
|---|---|---|---|---|
| 7e64893 | 67,313 | 1,560 | 70,433 | 84.2% |

The filters hold 960 of the 1,560 LUT RAMs (a 125-bit FIFO and eight class-code
RAMs in each of the 24 lanes), the pipelines 336 and the force cache 93.

## Static placer on the smaller netlists

The static placer was run again on 7e64893 (seeds 1 and 2) and then on each
netlist as the area cuts of this round were merged. None finished strict
legalisation in the time it was given:

| Netlist | TRELLIS_COMB | TRELLIS_RAMW | LUT sites | TRELLIS_FF | Legalising | Outcome |
|---|---|---|---|---|---|---|
| 7e64893 | 67,313 | 1,560 | 84.2% | 55,140 | 2 h 17 min, seed 1 | stopped |
| c7a5155 | 65,776 | 1,559 | 82.4% | 54,525 | 55 min, seed 1 | stopped for the next netlist |
| 6e745c3 | 64,742 | 1,551 | 81.1% | 51,452 | 14 min, seeds 1 and 2 | stopped for the next netlist |
| 99752c6 | 61,756 | 1,551 | 77.5% | 51,135 | about 15 min, seed 3 | legal, see below |

## First legal placement

On the netlist of commit 99752c6, after the filter, force-cache, control,
memory and crossing-reset cuts and with the pipeline products in the
multiplier registers, seed 3 finished strict legalisation in about 15 minutes.
The placer's annealing refinement then took 18 minutes and the router began.
Seed 2 finished legalising after about 80 minutes and its refinement after 16
more, and seeds 1 and 4 were still legalising after 95 minutes when this
record was written.

```
Info: Strict legalising 62822 cells...
Info: HPWL after legalise: 1174536.000000 (delta: 351473.312500)
Info: SA placement time 1080.27s
Info: Max frequency for clock                  '$glbnet$tx_clk': 52.57 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$sdram_clk': 44.95 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 51.23 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 51.56 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                '$glbnet$mgmt_clk': 52.18 MHz (PASS at 50.00 MHz)
Info:     iter=1 wires=1382812 overused=122590 overuse=152078 archfail=NA
Info:     iter=2 wires=1472756 overused=101997 overuse=114496 archfail=NA
Info:     iter=3 wires=1512979 overused=97847 overuse=107016 archfail=NA
```

![Placement of seed 3](2026-12-21-full-pnr-placers.png)

The picture shows every tile in use at an even density, with the EBR rows as
white lines.

Seed 2 estimated lower still, from 39.0 MHz on `core_clk` to 44.7 MHz on
`sdram_clk`, and `mgmt_clk` failed its 50 MHz at 41.0 MHz.

The frequencies are the placer's estimates before routing. For a pipeline
alone the routed figure was 7% above the estimate, so the routed device would
stay far below its clocks. The router takes about 10 minutes an iteration and
had brought the overused wires from 122,590 to 97,847 in three, so it was not
expected to finish within the session.

## Where the 52 MHz of every domain may come from

The critical paths are printed only after routing, so the placement was made
again on seed 3 with `--no-route --write`, which reproduced it exactly (the same
wirelength at every refinement step), and the spread of the sinks of every net
with at least 60 of them was measured from the written placement, as the
largest Manhattan distance in tiles from the driver:

| Net | Sinks | Pins | Span, tiles |
|---|---|---|---|
| `core_reset` | 2,376 | LSR | 161 |
| `sdram_reset` | 2,179 | LSR | 137 |
| a force-cache lane's sync clear (`s1_wide`) | 108 | LSR | 175 |
| other force-cache lane clears | 75 to 108 | LSR | 106 to 124 |
| a filter FIFO's read pointer | 125 to 128 | LUT RAM read address | 103 to 108 |

nextpnr times LSR and CE as register inputs, so the domain resets, each driven
by one flip-flop, are timed paths across the whole die. The clears and the
FIFO pointers show a second cause: the cells of one force-cache lane or one
filter lane are not kept together but spread over most of the die. A filter
lane holds 41 LUT RAMs, and a tile holds at most one, so its RAMs need 41
tiles, and at this fill the legaliser found them wherever RAM-capable tiles
were free.

## What follows

- Drive each domain reset through a clock buffer (`DCCA`) onto a free global
  network, 5 of the 9 left, or through a register tree, so that no reset is a
  single fabric net across the die.
- Keep each filter group and each force-cache lane together, either with
  placement regions set from a pre-placement script or by fewer LUT RAMs per
  lane (the FIFO payload in block RAM behind a per-group merge).
- Cut the LUT sites further toward 70%, where the legaliser should succeed on
  every seed.

## Not checked

No seed was routed, so no routed frequency, critical path, hold figure or
bitstream exists. The estimates above are the placer's. The spans are
distances in tiles, not delays. The seeds that did not finish legalising were
stopped at the end of the session.
