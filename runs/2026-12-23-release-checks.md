# Release checks on the mended tree

After the mends of this round (the setup sums, the abort during a residence
load, the four control faults, the seed verdict and the SDRAM pad registers)
the checks outside CI that depend on the RTL were run again on commit 5a3a331,
the last change to the RTL, and the CI dry run was repeated on a clean clone.

```
git clone /work/main /tmp/ci-a; env -i PATH=$PATH HOME=/tmp/home-a bash .ci/run
make netlist-smoke        # on the netlist of 5a3a331
make coverage
```

| Check | Before (commit) | After (5a3a331) |
|---|---|---|
| CI dry run on a clean clone, empty home | pass, 12.3 min (b845738) | pass, 6.0 min |
| short top-level set | 17 tests | 23 tests, every one passes, no listed miss |
| netlist smoke test `clean` | pass (e8cdb13) | pass, Verilator build 343 s, run 599 s |
| line coverage, short set | 90.7% of 5,516 lines (e8cdb13) | 93.4% of 5,550 lines |

The netlist of 5a3a331 has the SDRAM pad registers as `OFS1P3BX`,
`OFS1P3DX` and `IFS1P3DX` primitives and a `DCCA` on each domain reset, so the
smoke test now also runs the library's models of those cells. It reports 118
block RAM read-during-write collisions, as before, and passes on 1,260 force
records equal to the model.

```
  dense: 1260 records equal to the model, flags 0x00, 1 attempt(s)
PASS clean: 3.909 ms simulated in 600 s
PASS line coverage 93.4% meets the minimum of 90%
```

The least covered files are `flash_engine` (69.4%), `mgmt` (83.7%),
`filter_group` (83.9%) and `step_control` (85.9%).

The CI time fell from 12.3 to 6.0 minutes with six more top-level tests,
because whole-design synthesis took under 5 minutes on this machine, against
about 11 before. The machine's load during the earlier runs was not recorded,
so the cause is not known.

`make netlist-units` first stopped at the compile of the mgmt bench, which
reads the poll period `POLL_CYCLES` from a define that only the RTL bench's
Makefile gave. The define has been in the bench since the control units' area
round, so the unit runs had not built since then. With the define passed from
the same setting (commit 8373239) all three pass:

```
unit-net: eth_mac netlist passes its testbench, and fails it with the library's black box ram
unit-step: step_control netlist passes its testbench, and fails it with the library's black box ram
unit-mgmt: mgmt netlist passes its testbench, and has no block ram
```

Not run: the netlist smoke test of any test but `clean`, the full-size
accuracy and performance runs, whose inputs this round did not change, and the
Murphi models.
