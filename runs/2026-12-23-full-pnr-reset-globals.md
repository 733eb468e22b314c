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

## Not checked

No seed routed, so there is no routed frequency, critical path, hold figure or
bitstream. The frequencies are estimates from the placement.
