# Full-device place and route with the domain resets on global lines

The placement of the record before showed each domain reset as one fabric net
from its `reset_sync` flip-flop to more than 2,000 LSR pins across the die, and
the placer's estimate of every domain, `mgmt_clk` included, near 52 MHz.
Commit 0356342 puts a `DCCA` on each of the five domain resets in
`clock_reset`, and nextpnr routes each onto a global line (12 of 56 DCCAs, five
resets and seven clocks). Nothing else changed in the netlist: 61,732
`TRELLIS_COMB`, 1,551 `TRELLIS_RAMW`, 51,135 flip-flops, 194 EBRs and 129
multipliers.

```
make synth                                   # commit 0356342
PNR_JSON=build/pnr-dcca/input.json PNR_OUT=build/pnr-dcca flow/pnr.sh 1 2 3 4
nextpnr-ecp5 ... --seed 3 --router2-heatmap heat    # commit 5a3a331, options of pnr.sh
nextpnr-ecp5 ... --seed 2 --router2-alt-weights     # commit 5a3a331
```

The static placer, router2 with two threads a seed and the committed LPF were
used, as before. A trial of 2,048 flip-flops with an asynchronous reset on one
net, placed and routed alone, went from 207.9 MHz with the reset in the fabric
to 489.0 MHz with it behind a `DCCA`.

## Placement

All four seeds finished strict legalisation of 62,803 cells, and each was
routing about 8 minutes after the start, where before only seed 3 legalised in
about 15 minutes and seeds 1 and 4 had not after 95. Why the legaliser now
finds sites so much sooner was not studied.

| Seed | Annealing refinement | tx_clk | rx_clk | sdram_clk | core_clk | mgmt_clk |
|---|---|---|---|---|---|---|
| 1 | 255 s | 84.5 | 70.4 | 60.5 | 61.7 | 72.4 |
| 2 | 282 s | 73.5 | 104.8 | 71.4 | 51.3 | 62.1 |
| 3 | 349 s | 65.9 | 92.8 | 50.0 | 46.7 | 45.1 |
| 4 | 334 s | 60.9 | 54.5 | 53.9 | 46.3 | 54.2 |
| target | | 125 | 125 | 100 | 90 | 50 |

The figures are the placer's estimates in MHz before routing. The domains no
longer share one figure, which fits the resets no longer setting it, but
`core_clk` stays at 46 to 62 MHz against its 90.

![Placement of seeds 1 and 2](2026-12-23-full-pnr-reset-globals.png)

## Routing

router2 does not converge. On every seed the overused wires fall for three or
four iterations and then rise again:

```
seed 1: iter=1 overused=109089  iter=4 overused=67174  iter=8 overused=82548
seed 2: iter=1 overused=115867  iter=3 overused=81898  iter=5 overused=85628
seed 3: iter=1 overused=117217  iter=3 overused=88086  iter=4 overused=89661
seed 4: iter=1 overused=119142  iter=3 overused=83968  iter=5 overused=90387
```

Seeds 2 to 4 were stopped after 40 minutes and seed 1 after 50, at the
iterations above, because their overuse was rising. The wiring demand of a
design at 77.5% of its LUT sites and 61% of its flip-flops, against the 46,000
LUTs the specification plans for, is the likely cause. The next step is area:
the filter lanes' LUT RAMs (960 of 1,560 in the record before) and the units above their
targets.

## The netlist of the mends

The same run on the netlist of commit 5a3a331, with the SDRAM pad registers
in the I/O logic and the address crossing, has 63,073 cells to legalise
against 62,803. Seeds 1 and 4 were still in strict legalisation 80 and 25
minutes after their start. Seed 3 legalised, its annealing refinement took 395 s, and
its estimates were 75.0 (tx), 73.0 (rx), 61.5 (sdram), 44.4 (core) and 60.5
(mgmt) MHz. Seed 2 was run with `--router2-alt-weights`, to see whether the
router's cost weights change the rise of overuse. It started lower but rose
from the first iteration, so it was stopped:

```
seed 2, alternate weights: iter=1 overused=86762  iter=2 overused=95800  iter=3 overused=99485
seed 3:                    iter=1 overused=112620 iter=2 overused=84142  iter=3 overused=75255
```

## Where the router is congested

Seed 3 ran with `--router2-heatmap`. After its third iteration the wires
bound to two or more nets are mostly on the span-2 and span-6 tracks, of
which 65% to 70% are in use, and on the wires inside the tiles
(`WIRE_TYPE_NONE`):

| Wire type | Used | Overused |
|---|---|---|
| V02 | 134,871 | 17,906 |
| H06 | 66,529 | 14,406 |
| tile-internal | 413,973 | 14,090 |
| H02 | 134,773 | 8,846 |
| V06 | 62,910 | 7,198 |
| H01 | 35,340 | 5,379 |
| V01 | 28,876 | 3,886 |

Summed by net, the force cache takes 27% of the congested wire uses, against
about 8% of the logic: 22.1% in its lanes, where the read-modify-write
datapath of each lane (`head_part`, `sum_next`, `forward`, `operand`, `entry`,
`read_word`, `sum`) leads, and 4.5% in the issued words that go to every lane
(`issued_c`, `issued_value`). The three pipelines follow with 26.8% and the
three filter groups with 15.3%. The force cache's lanes are therefore the
first place to floorplan or narrow, before a general cut of area. Where on the
die the congestion lies was not worked out, because the orientation of the
heatmap's coordinate file was not checked.

## Not checked

No seed routed, so there is no routed frequency, critical path, hold figure or
bitstream. The frequencies are estimates from the placement.
