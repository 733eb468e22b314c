# Crossing reset sides on a shared tick

Each of the 28 crossing reset sides (two in each of the 14 crossings) kept its
own 10-bit time-out counter. Out of context a side packed to 62 logic cells and
22 flip-flops, most of them the counter, its saturation and its clears. The
whole device packs to 80% of its logic cells and does not legalize, so the
counter was replaced.

Each domain now has one free-running `cdc_tick` in `clock_reset`, which pulses
every 256 edges and goes to every side of that domain. A side keeps a two-bit
count of ticks until its half is cleared, and of edges after that, and times
out on the fourth tick. The sequencing was also written as one set of step
conditions. That form was proven equal to the first tick version by Yosys
(`equiv_make`, `equiv_simple -seq 4`, `equiv_induct`, 32 of 32 `$equiv` cells
proven) before it was committed.

```
make synth pack                         # b886271, then the RTL of 788f4ae
yosys synth_ecp5 -nowidelut -cmp2softlogic; nextpnr-ecp5 --pack-only   # single modules
make -C tests/rtl/lib test
make lint top-test four-state plant coverage
```

## Out of context

Each module was synthesized alone and packed for the LFE5U-85F. The handshake
is 1 bit wide, and the FIFO 32 bits by 16 words in LUT RAM.

| Module | Logic cells before | after | Flip-flops before | after |
|---|---|---|---|---|
| `cdc_reset_side` | 62 | 21 | 22 | 14 |
| `cdc_handshake` | 122 | 45 | 53 | 37 |
| `cdc_fifo` | 184 | 127 | 124 | 108 |
| `cdc_tick`, one per domain | | 18 | | 9 |
| `control`, 8 crossings | 7,590 | 7,111 | 4,207 | 4,079 |

Inside `control` a side saves 30 logic cells, fewer than the 41 of the side
alone, because part of the old side's logic had been merged into the
crossing's own LUTs there.

## Whole design

Synthesis took 14 minutes 22 seconds before and 17 minutes 30 seconds after, on
a shared machine. Both packs pass the fit check.

```
before  Info:          TRELLIS_FF:   55140/  83640    65%
        Info:        TRELLIS_COMB:   67276/  83640    80%
after   Info:          TRELLIS_FF:   54961/  83640    65%
        Info:        TRELLIS_COMB:   66565/  83640    79%
```

| Figure | b886271 | 788f4ae | Change |
|---|---|---|---|
| TRELLIS_COMB, packed | 67,276 | 66,565 | -711 |
| TRELLIS_FF, packed | 55,140 | 54,961 | -179 |
| LUT4 | 38,312 | 37,933 | -379 |
| CCU2C | 7,998 | 7,878 | -120 |
| total LUT4s after packing | 63,668 | 63,049 | -619 |

The gain is about 0.9% of the device's logic cells, well short of the 1,700
cells that 28 sides at the out-of-context figure suggested. The device stays
at 79.6% of its logic cells.

## Time-out

The time-out now falls between 769 and 1,024 edges after a side's count turns
odd, where it was 1,023 edges. The new `cdc_reset` bench measured it on the
stopped-clock trials of each seed, with a tick period of 256:

| Seed | Time-outs | Shortest | Longest |
|---|---|---|---|
| 1 | 8 | 774 | 975 |
| 2 | 8 | 808 | 972 |
| 3 | 8 | 804 | 1,011 |
| 4 | 8 | 862 | 1,021 |

No side timed out while its far clock ran, on 40 resets per seed against a
2.5 MHz far side. With the tick period cut to 64 edges in a copy of the library
the bench still passed all four seeds, and at 32 edges it failed on every seed,
so in the bench the far side at 2.5 MHz answers within 193 edges at 125 MHz
(1.5 us). The shortest time-out of 769 edges is four times that.

## Tests

| Run | Result |
|---|---|
| `tests/rtl/lib`, four benches on four seeds | 16 passed |
| planted faults of the crossing library | 15 of 15 caught, the four new ones on seed 1 |
| `make top-test` | 16 of 16 passed, `reset-rx`, `reset-tx`, `reset-sdram` and `reset-core` among them |
| `make -C tests/rtl/net test` (MAC bench and Icarus check) | passed |
| `make lint`, and the lint of the net and ctrl units | passed |
| `make four-state` | passed, and its planted fault caught |
| `make plant` | 4 of 4 caught |
| `make coverage` | 90.6% of 5,521 lines, passes the 90% minimum |

Of `cdc_reset_side` the top-level tests reach every line but one, the step of a
cleared side whose far side starts a new reset, which the crossing-library
benches reach.

## Not run

Place and route was not run, because the whole device does not legalize at
this fill. The out-of-context timing of the MAC and the frame buffer, whose
crossings now take tick ports, was not run again, nor were the netlist runs of
the MAC (`make netlist-units`) or the smoke test. No tool checks that each
side takes the tick of its own domain. The connections are made in
`clock_reset`, `sundowner_top`, `eth_mac`, `rx_frame_buffer` and `control`, and
a wrong one would show only as a time-out at the wrong moment.
