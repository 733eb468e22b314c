# Place-and-route verdict and SDRAM pad registers

Two parts of the sign-off were weaker than the documents said. `flow/pnr.sh`
could not fail a seed on timing, and the SDRAM pad registers sat in the
fabric. Both were fixed on this branch (commits 2db770c to c8b64ac). The
full-device place and route was not run for this record.

## Place-and-route verdict

`pnr.sh` started each seed in the background and waited with a bare `wait`,
so nextpnr's exit status was lost. A seed passed when its log held "Program
finished normally" and its configuration was not empty. Without
`--timing-allow-fail` nextpnr reports a missed clock as an error, writes the
configuration and the report, prints that line and only then exits 1.

The verdict now takes each seed's exit status with `wait` on its PID and runs
`flow/fmax_check.py` on its report with the constraint file's `FREQUENCY`
targets. Every clock in the report must have a target and meet it. A missing
report, an unread `FREQUENCY` line or a clock without a target fails. nextpnr
0.11.1 writes no hold slack to `report.json` (its sections are
`critical_paths`, `fmax` and `utilization`) or to the log, so the script
prints that the hold check was not run.

A later reading of nextpnr's timing code showed that it does analyse hold and
logs each violation it finds as `Hold/min time violation for clock ...`, an
error that sets its exit status, while printing nothing when there is none.
The verdict therefore also fails a seed on any such line of its log, and the
flow test `hold` runs the met case through a wrapper that adds the line to the
log with nextpnr's own exit status, 0. It fails with the log check taken out
of `pnr.sh` and passes with it. No design here has produced a real hold
violation, so nextpnr's own raising of one has not been seen.

The small design is a registered 18 x 18 multiply with three pins
(`tests/cases/flow_mult18`), routed with the options of `pnr.sh` on the
LFE5U-85F. At 400 MHz, seed 1:

```
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 202.06 MHz (FAIL at 400.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 174.79 MHz (FAIL at 400.00 MHz)
Info: Program finished normally.
seed 1: nextpnr exited with status 1
seed 1: FAIL $glbnet$clk$TRELLIS_IO_IN: achieved 174.8 MHz, target 400.0 MHz
seed 1: FAILED, see build/flow/missed/seed1/pnr.log
```

The configuration (48,210 bytes) and the report were written all the same.
The old verdict lines, given the same constraint file, passed this run:

```
seed 1: routed, every clock met
seed 2: routed, every clock met
bitstream packed from seed 1
```

| Case of `make flow-test` | Old verdict | New verdict |
|---|---|---|
| 100 MHz, seeds 1 and 2 (174.8 and 162.7 MHz) | met, bitstream | met, bitstream |
| 400 MHz, nextpnr exit 1 | met, bitstream | failed on exit status and report |
| 400 MHz with `--timing-allow-fail`, exit 0 | met | failed on the report |
| unknown ball, exit 125, passing report of the 100 MHz run left in place | failed (no "finished" line) | failed on exit status |

Planted faults 5 (bare `wait`) and 6 (`fmax_check.py` replaced by `echo`)
were drawn into the table and committed before they were run, and both are
caught. Run with `make -k` on copies of the tree, fault 5 fails the missed and
stale cases and fault 6 the missed and `--timing-allow-fail` cases. On the
plain miss each fault only drops a line of the verdict, because the other
check still fails the seed, and in the other two cases it turns the verdict
to met. `make flow-test` takes 20 s wall and 72 s CPU with `-j3`
(57 s sequential). `plant.py run --only 5 6 --jobs 2` took 62 s wall and
3 min 6 s CPU. The whole CI was not run, so its new total is not measured.

## SDRAM pad registers

`IO_REGISTERS` was 0 in the top level, because synthesis merged the four DQM
flops into one, which nextpnr cannot place in the I/O logic of four pins. The
DQ output enable was one fabric flop for all 32 pins, inverted in front of the
buffers. So every command, address, mask and write bit left from a fabric flop,
and every read word was captured by one, at an unbounded route from its pad.

yosys maps `OFS1P3BX`, `OFS1P3DX` and `IFS1P3DX` to `TRELLIS_FF` with
`syn_useioff` and `ioff_dir`, and nextpnr 0.11.1 packs such a flop into the
I/O logic as the output, tristate or input register when it alone drives the
pin's `I` or `T`, or alone reads its `O`. A small trial with four bidirectional
and four output pins packed 8 IOLOGIC. `sdram_ctrl` now instantiates one
primitive per pad register with `keep` when `IO_REGISTERS` is 1, and one
tristate register per DQ pin drives its `BB` directly. CKE became a set-type
register, because the SDRAM model fails on CKE low at any edge.

```
make synth; make pack
Info: 	             IOLOGIC:      68/    224    30%
python3 scripts/iologic_check.py build/synth/pack.log --pins doc/pins.rst
rgmii: 11 I/O logic blocks
sdram: 57 I/O logic blocks
PASS sdram: 57 I/O logic blocks, the pin plan places 57
```

| Packed whole design | IO_REGISTERS 0 (fefe768) | IO_REGISTERS 1 (6aa86e1) |
|---|---|---|
| IOLOGIC | 12 | 68 |
| of them at SDRAM pins | 1 | 57 |
| TRELLIS_FF | 51,135 | 51,050 |
| TRELLIS_COMB | 61,756 | 61,807 |
| LUT4 before packing | 58,402 | 58,453 |

The new check fails on the pack log of fefe768 with `FAIL sdram: 1 I/O logic
blocks, the pin plan places 57`. The 85 flops that left the fabric are the
20 command, bank, address and merged DQM flops, 32 write-data, 32 capture
and the one enable (CKE was a constant before). Before packing the log
counts 51,170 flops, the 51,050 of the fabric and the 120 pad registers (24
command bits and three in each DQ pin), so every pad register went into the
I/O logic, as nextpnr stops with an error on a `syn_useioff` flop it cannot
place there. The 51 more LUT4 were not traced.

The SDRAM budget now stands once in the clocks chapter. With the registers at
the pads the command and write data have 3.0 ns setup and 3.7 ns hold at the
SDRAM, and the read capture keeps 1.6 ns setup and 0.5 ns hold, all on
assumed figures. The memory chapter's table (clock to pad 3.0 to 4.5 ns,
trace 0.5 ns) was dropped. Its 3.0 ns minimum would leave the read hold slack
at 0.0 ns. The FPGA's I/O register figures could not be found in the ECP5
family data sheet through the search tool.

Out of context, where `IO_REGISTERS` stays 0, the controller was placed on
seed 1 before and after the change (`flow/ooc.sh sdram_ctrl 133`, and `make
-C tests/rtl/mem ooc SEED=1` after). It meets 133 MHz on both, and the
streamer, whose RTL is unchanged, reached 152.2 MHz in the same run.

| `sdram_ctrl` out of context, seed 1 | fefe768 | this branch |
|---|---|---|
| TRELLIS_COMB | 1,158 | 1,151 |
| TRELLIS_FF | 489 | 489 |
| Fmax | 140.3 MHz | 142.7 MHz |

Lint, `make -C tests/rtl/mem test` (with its 28 planted faults), `make -C
tests/rtl/mem lint`, `make top-test JOBS=3` (17 of 17), `make four-state` and
`make pincheck` pass. `make coverage` gives 90.7% of 5,503 lines, with
`sdram_ctrl` at 282 of 284, the two missed lines being timing counters this
change did not touch. Seeds 2 and 3 out of context, the netlist smoke test,
the whole CI and the full-device place and route were not run.
