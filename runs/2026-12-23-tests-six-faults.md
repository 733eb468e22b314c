# Tests for six faults of the engine

Six faults were found in the engine: a step with NZ = 8 that never ends, a
`CORE_FAULT` that an abort during a residence load leaves in every later step,
a good header refused `BAD_GEOMETRY` after a core reset met the header before
it, a READ ID sent to an erasing flash after a board reset, a `HOLD_RESET`
written over the link that leaves the engine unreachable, and address registers
copied into the MAC while frames pass. Each now has a top-level test of the
short set, and the first also a run of the core testbench. Every test was
written from the reference manual and judges only what the pins, the messages
and the registers show. Each fails on the RTL of this tree and is listed in
`tests/top/known_misses.txt` or `tests/rtl/core/known_misses.txt`.

```
make -C tests/rtl/core bench
make -C tests/top ci JOBS=3
make -C tests/top flash
```

## Systems

`tests/top/sparse.py` writes two systems of 150 atoms with the cell edge as
cutoff, at least 2 Angstrom apart, and an 8 x 8 x 8 grid with three atoms a
cell for the core testbench. None has a close contact or a saturated sum.

| System | Grid | Cell edge, u | Atoms | `FILTER_RC2` |
|---|---|---|---|---|
| `sparse` | 3 x 3 x 3 | 5,242,880 | 150 | 25,600 |
| `tall` | 3 x 3 x 8 | 4,194,304 | 150 | 16,384 |
| `grid8` (core) | 8 x 8 x 8 | 4,194,304 | 1,536 | 16,384 |

## Results on this tree

A trace of one `sparse` step with `--streams` put the residence items of the
load stream 32 to 55 us after the header, so the abort offsets start at 32 us.
An ABORT sweep of 30 to 33.2 us and a sweep of tx resets 1 us apart were tried
first. The ABORT sweep never met a load, and the tx resets met one at about
40 us. The final test uses groups of offsets three core cycles apart, spread
over the load window.

| Test | Result | First failing line | Wall time |
|---|---|---|---|
| core `grid8` | fail | `no progress for 400000 cycles (core cycle 604003)` | 4 s |
| `nz8` | fail | `attempt 0 still running after 10 ms with 0 of 2 force frames and no DONE` | 18 s |
| `abort-load` | fail | `ABORT 40233 ns after the header, then the new attempt: FLAGS 0x20, model 0x00` | 111 s |
| `header-reset` | fail | `core reset 6118 ns after the header: the same header with a new label answered 0x12` | 74 s |
| `flash-button` | fail | `READ ID while the sector erase still runs`, `FLASH_ID ... value 0xffffff` | 2 s |
| `hold-reset` | fail | `no answer to QUERY within 1500 us of the write, PHY still in reset` | 3 s |
| `address-write` | fail | `ARP sender 06:ac:bb:ff:ff:fe beside source 02:53:bb:ff:ff:fe` | 61 s |

In `abort-load` every step after the first hit reads `FLAGS` and `STEP_FLAGS`
0x20. In a standalone run the first hit was at 38,333 ns instead of 40,233 ns.
The cause of that difference was not found. `header-reset` fails at seven of
its 16 offsets, from 6.1 to 6.9 us, and 14 of the 16 headers were refused
`NOT_READY`. `address-write` found three mixed frames in 24 rounds. With fixed
gaps of 12 bytes it passed, because the copy met each round at the same point
of a frame, so the gaps are now random from 12 to 30 bytes.

The same 8 x 8 x 8 system cut to 8 x 8 x 7 passes the core testbench, so the
bench itself handles the larger grid. The short set passes as a whole with the
six listed misses in 2 minutes 34 seconds at three jobs. The `flash` test of the full set passes with the
changed flash model.

## Checks seen to fail

The ABORT trials of `abort-load` once sent their ABORT while the host was still
writing `ABORT_REASON`, before the header, and 95 of 96 trials then failed on
`ABORT_REASON 0x00 does not show the abort`. The core bench summary, run with
an empty list of misses, fails with `unlisted failure: grid8`.

## Not checked

The bound of `hold-reset` assumes that the requested PHY reset is timed by the
policy timer, which the bench moves on. A hold of the full 10 ms would exceed
it. None of the tests has been run on mended RTL in this record.
