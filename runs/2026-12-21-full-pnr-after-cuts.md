# Full-device place and route after the area cuts

The whole design of commit 8a8c6f2, after the area cuts of every unit, was
synthesized for the LFE5U-85F and placed with the committed LPF on seeds 1 to 4
side by side, with the static placer, router2 and no allow-fail or
allow-unconstrained option. One more run on seed 5 used the HeAP placer to see
whether the static placer alone was the obstacle.

```
make synth pack        # synth_ecp5 -nowidelut -cmp2softlogic
flow/pnr.sh 1 2 3 4    # --placer static --router router2 --threads 2
nextpnr-ecp5 ... --placer heap --router router2 --threads 4 --seed 5
```

The design now fits the device after packing, where the run before the cuts
stood at 104% (`2026-12-21-full-pnr.md`):

```
Info: 	              DP16KD:     191/    208    91%
Info: 	          MULT18X18D:     129/    156    82%
Info: 	          TRELLIS_FF:   65821/  83640    78%
Info: 	        TRELLIS_COMB:   66819/  83640    79%
Info: 	        TRELLIS_RAMW:    1453/  10455    13%
Info:     Total LUT4s:     63215/83640    75%
Info:         logic LUTs:  38461/83640    45%
Info:         carry LUTs:  16036/83640    19%
Info:           RAM LUTs:   5812/10455    55%
```

The run failed in placement. Synthesis took about 12 minutes. The static
placer spread the cells in 11 minutes, down to an overlap of 9.9% of the logic
cells and 5.4% of the flip-flops, and then began its strict legalisation of
81,294 cells at 15:12. None of the four seeds had finished it when they were
stopped at 16:59, after 1 hour 47 minutes, and none had logged an error. The
HeAP run of seed 5 sat in its first analytical iteration for about 50 minutes and was
stopped at the same time.

```
Info: iter=597 steplen=1.473850 a=300.923096 penalty=[42.92, 42.92, 42.92, 42.92]
Info:    system potential: 6642.250488 hpwl: 780791.187500
Info: overlap: COMB=9.9%, FF=5.4%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 81294 cells...
```

## Utilization against the plan

LUT figures of each unit come from its out-of-context run record. The plan
column is the architecture's, which the design review raised to about 53,000
LUTs in all.

| Unit | Plan, LUTs | Before the cuts | After the cuts | EBRs, plan and built | MULT18X18D |
|---|---|---|---|---|---|
| RGMII MAC, ARP, IPv4/UDP, frame buffers | 3,000 | 2,686 | 2,686 | 8 / 6 | 0 |
| SDRAM controller and streamer | 2,600 | 5,038 | 3,942 | 10 / 9 | 0 |
| window banks | 2,000 | 8 | 8 | 64 / 56 | 0 |
| sequencer, slot map, home store, preparer | (in control) | 3,246 | 2,353 | 0 / 7 | 0 |
| 24 filters | 13,680 | 20,808 | 11,928 | 0 / 0 | 0 |
| 3 arbiters | 2,100 | 2,784 | 1,779 | 0 / 0 | 0 |
| 3 force pipelines with tables | 21,000 | 25,326 | 20,697 | 18 + type tables / 51 | 129 |
| force cache | 6,000 | 8,759 | 5,881 | 48 / 57 | 0 |
| message engine and management | 1,800 | 8,763 | 6,887 | 2 / 5 | 0 |
| whole device, packed | 53,000 | 87,021 cells | 66,819 cells | 208 available / 191 | 156 available / 129 |

Management was cut by a further 210 cells after this run (commit df7effd), so
the current tree is about 66,600 cells.

Synthesis with `-cmp2softlogic`, which keeps compares against a constant out of
carry chains, took 897 cells off the packed design (72,250 to 71,353 on commit
b6742a4). A carry chain costs about four more cells after packing than its
CCU2C count, because nextpnr adds a cell to feed the carry in and one to take
it out, so 64 six-bit compares against a constant packed to 642 cells as chains
and 129 as logic.

## Cause

Every logic tile of the ECP5 holds eight flip-flops that must share one clock
and one LSR signal, the two flip-flops of a slice must also share their clock
enable, and a tile with LUT RAM keeps its third slice for the write port and
cannot place flip-flops there. Counted from the synthesized netlist, the 65,821
flip-flops fall into 381 groups of clock, LSR and reset mode, which need at
least 8,469 of the 10,455 tiles (81%), and into 1,016 groups once the clock
enable is added, which need at least 33,167 of the 41,820 slices (79%). The
same tiles must take 16,036 LUTs in carry chains, which are placed as
contiguous columns, and 1,453 LUT RAMs. core_clk alone has 57,266 of the
flip-flops. Of those, about 31,000 are in the three pipelines, mostly delay
lines that carry fields beside the arithmetic, and about 6,000 were added by
the area cuts of the arbiters and the force cache, which trade wide selects for
one register per source cleared by the flip-flop reset.

The legaliser of the static placer places clusters one at a time and rips up
its neighbours when it finds no free site, and at this fill each pass moves
the problem to the next tile. The core alone, at 78% of the LUTs but 63% of
the flip-flops, legalized in 13 minutes (`2026-12-21-core-pnr.md`). The
flip-flop fill, not the LUT count, is now what the placer cannot absorb.

## Fix that follows

- Delay lines of the pipelines in distributed RAM or EBR, with one pointer
  per length. This was done after the run (commit 7e64893, pipeline record)
  and takes 3,788 flip-flops off each pipeline for 202 more logic cells and
  one more EBR, about 11,400 flip-flops in all.
- The per-source registers of the arbiters and the force cache kept only where
  the LUTs they save outweigh the slices their flip-flops fill.
- A flip-flop budget per unit beside the LUT budget, checked from the packed
  counts of each out-of-context run, with the whole device held to about 70%
  of both.

The router was not reached. On the core alone router2 brought the overused
wires from 94,121 to 26,073 in eight iterations (about 40 minutes, two seeds
with four threads each), where router1 had stalled at 86,566 after two hours,
so `flow/pnr.sh` now uses router2.

## Not checked

No clock of the full device was timed after placement, so no achieved
frequency, worst path or hold figure exists for this run, and the bitstream was
not packed. No placement picture exists, because no seed finished placement. The routed-delay bounds of the crossings and the I/O timing were
not reached.

## Second run, pipeline delay lines in RAM

The same flow was started again on commit 7e64893, after the pipeline delay
lines moved to RAM. The flip-flops fell by 10,681 and the logic cells rose by
494:

```
Info: 	              DP16KD:     194/    208    93%
Info: 	          MULT18X18D:     129/    156    82%
Info: 	          TRELLIS_FF:   55140/  83640    65%
Info: 	        TRELLIS_COMB:   67313/  83640    80%
Info: 	        TRELLIS_RAMW:    1560/  10455    14%
```

The flip-flops now need at least 7,133 tiles (68%) by clock and LSR and 27,826
slices (67%) once the clock enable is added, against 8,469 and 33,167 before.
The static placer reached the same overlap as in the first run (10.0% of the
logic cells, 4.3% of the flip-flops) and began strict legalisation of 70,273
cells at 17:23 on all four seeds. At 18:18 none had finished it, so the lower
flip-flop fill alone has not made the placement legal in 55 minutes. The logic cells at 80% of the device are therefore the
next limit, and the plan's 63% remains the target. The largest parts left above
their plan are the message engine and management (about 6,700 cells against
1,800), the filters with their groups (about 15,000 against 13,680) and the
memory units (3,942 LUTs against 2,600).

The runs were left going, and this record does not say how they ended.
