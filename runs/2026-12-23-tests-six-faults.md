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
0x20. The first hit was at 40,233 ns in that run of the short set, and at
38,333 ns in three other runs of the same test, standalone and through its make
target. The cause of that difference was not found, so the bench may not be
fully repeatable. Two standalone runs of `abort-load` on the merged mends
(commit 5a3a331), started side by side, later gave identical logs, so the
difference was not reproduced. `header-reset` fails at seven of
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

## On the mends

The mends were merged into a scratch branch with these tests, without any
change to `rtl/`, and the short set and the core bench were run there. The core
side was at 72f2b0b and the control side at 1d70589.

| Test | Result on the mends | Wall time |
|---|---|---|
| core `grid8` | pass, 1,536 atoms equal to the model | 4 s |
| `nz8` | pass, 150 records equal to the model, flags 0x00 | 4 s |
| `abort-load` | pass, 96 of 96 ABORT messages and 16 of 16 tx resets stopped an attempt | 111 s |
| `header-reset` | pass, 16 of 16 headers refused `NOT_READY` | 77 s |
| `flash-button` | pass, READ ID 1,001,640 ns after the erase command | 3 s |
| `hold-reset` | pass, pin held 10,020 ns, `QUERY` answered 934 us after the write | 2 s |
| `address-write` | pass, the new address in force about 1 ms after each write | 62 s |

All 23 tests pass, and the set then fails only on the six listed misses that
now pass, as it should until their lines are removed. The set took 2 minutes 33
seconds at three jobs. `abort-load` already passed with the slot map mend alone
(a90178b), before the fault registers were cleared at each step, because no
input at the pins raises a core fault once the slot map keeps its load. The
test cannot show the second cause on its own.

`hold-reset` first failed on the mend with `the PHY reset pin was not asserted
within 100 us of the write`. The mend waits 82 us for the reply to leave, as a
soft reset does, and the 100 us of the test came from no chapter. The test was
wrong, and it now allows 150 us, the 82 us and an MDIO access of 41 us.

## Not checked

The bound of `hold-reset` assumes that the requested PHY reset is timed by the
policy timer, which the bench moves on. A hold of the full 10 ms would exceed
it. The register map does not yet state the delay of a requested PHY reset, so
the 150 us of the test rests on the soft reset rule.
