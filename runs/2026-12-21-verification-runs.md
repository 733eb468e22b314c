# Release runs of the testbench

The three release runs of the testbench were built and run on the RTL of commit
ae02e0b, which this branch leaves unchanged: line coverage of the short set,
the four-state run in Icarus and the smoke test on the synthesized netlist.
The machine was shared, with a load average of 20 to 50 on 15 cores, so the
times below are long.

```
make coverage        # tests/coverage, Verilator 5.046 with --coverage-line
make four-state      # tests/fourstate, Icarus Verilog 13.0
make netlist-smoke   # tests/netlist, Yosys 0.69 and Verilator 5.046
```

| Run | Before | After |
|---|---|---|
| line coverage, short set of the top-level testbench | not built | 90.7% of 5,264 lines, passes the 90% minimum |
| four-state run after reset | not built | passes, no unknown control output, about one minute |
| netlist smoke test, `clean` | not built | built, fails at bring-up (no reply to the `ID` read) |

## Line coverage after the area cuts

`make coverage` was run again on commit 10ad898, after the area cuts and the
reset fixes, with every test of the short set passing. The line count grew with
the new RTL and the figure fell by 0.2 points.

```
all                                          4960   5479    90.5%       99
PASS line coverage 90.5% meets the minimum of 90%
```

## Line coverage

The bench was built again with `--coverage-line` in 2 minutes, and the 15 tests
of the short set ran two at a time in 9 minutes 44 seconds. They failed as
`tests/top/known_misses.txt` lists (`f4`, `reset-sdram` and `reset-core`), and
their data counts too. The report reads the annotation of `verilator_coverage`
and checks it line for line against the sources and the merged data.

```
12 passed, 3 failed
listed miss: f4: the good step after the refusals reports CELL_MISMATCH ...
all                                          4772   5264    90.7%       96
PASS line coverage 90.7% meets the minimum of 90%
```

Only the top-level testbench contributed, so the figure is that of the
requirement on its own. `verilator_coverage` itself reports 4,749 of 5,345
points (88%), which counts points rather than lines and includes the bench and
the cell models. The same run of the `clean` test alone reaches 86.9%.

| File | Lines | Reached | Percent | Partial |
|---|---|---|---|---|
| `rtl/core/arbiter_group.sv` | 75 | 75 | 100.0% | 0 |
| `rtl/core/core.sv` | 7 | 7 | 100.0% | 0 |
| `rtl/core/filter_fifo.sv` | 33 | 33 | 100.0% | 0 |
| `rtl/core/filter_group.sv` | 30 | 30 | 100.0% | 0 |
| `rtl/core/filter_lane.sv` | 39 | 38 | 97.4% | 1 |
| `rtl/core/filter_square.sv` | 3 | 3 | 100.0% | 0 |
| `rtl/core/force_cache.sv` | 178 | 177 | 99.4% | 1 |
| `rtl/core/force_cache_home.sv` | 59 | 56 | 94.9% | 3 |
| `rtl/core/force_cache_lane.sv` | 49 | 49 | 100.0% | 0 |
| `rtl/core/force_cache_queue.sv` | 37 | 37 | 100.0% | 0 |
| `rtl/core/force_pipeline.sv` | 124 | 123 | 99.2% | 1 |
| `rtl/core/force_pipeline_contrib.sv` | 40 | 40 | 100.0% | 0 |
| `rtl/core/force_pipeline_delay.sv` | 4 | 4 | 100.0% | 0 |
| `rtl/core/force_pipeline_horner.sv` | 33 | 33 | 100.0% | 0 |
| `rtl/core/force_pipeline_segment.sv` | 12 | 12 | 100.0% | 0 |
| `rtl/core/force_pipeline_square.sv` | 6 | 6 | 100.0% | 0 |
| `rtl/core/fp_add.sv` | 46 | 45 | 97.8% | 3 |
| `rtl/core/fp_lzc.sv` | 2 | 2 | 100.0% | 0 |
| `rtl/core/fp_mul.sv` | 27 | 26 | 96.3% | 3 |
| `rtl/core/fp_mul24.sv` | 7 | 7 | 100.0% | 0 |
| `rtl/core/fp_mul6x6.sv` | 3 | 3 | 100.0% | 0 |
| `rtl/core/fp_tofp.sv` | 24 | 23 | 95.8% | 4 |
| `rtl/core/home_store.sv` | 18 | 18 | 100.0% | 0 |
| `rtl/core/slot_map.sv` | 114 | 111 | 97.4% | 3 |
| `rtl/core/sweep_control.sv` | 162 | 151 | 93.2% | 6 |
| `rtl/core/sweep_prepare.sv` | 111 | 107 | 96.4% | 2 |
| `rtl/core/sweep_sequencer.sv` | 238 | 237 | 99.6% | 2 |
| `rtl/core/window_banks.sv` | 9 | 9 | 100.0% | 0 |
| `rtl/ctrl/count_relay.sv` | 14 | 13 | 92.9% | 0 |
| `rtl/ctrl/flash_engine.sv` | 227 | 100 | 44.1% | 4 |
| `rtl/ctrl/force_sender.sv` | 156 | 156 | 100.0% | 0 |
| `rtl/ctrl/mdio_master.sv` | 46 | 46 | 100.0% | 0 |
| `rtl/ctrl/mgmt.sv` | 296 | 201 | 67.9% | 13 |
| `rtl/ctrl/region_commit.sv` | 221 | 202 | 91.4% | 6 |
| `rtl/ctrl/step_control.sv` | 864 | 700 | 81.0% | 22 |
| `rtl/lib/cdc_fifo.sv` | 26 | 25 | 96.2% | 4 |
| `rtl/lib/cdc_handshake.sv` | 13 | 13 | 100.0% | 0 |
| `rtl/lib/cdc_reset_side.sv` | 30 | 27 | 90.0% | 0 |
| `rtl/lib/cdc_sync.sv` | 4 | 4 | 100.0% | 2 |
| `rtl/lib/reset_sync.sv` | 12 | 12 | 100.0% | 0 |
| `rtl/mem/sdram_ctrl.sv` | 295 | 295 | 100.0% | 1 |
| `rtl/mem/streamer.sv` | 74 | 73 | 98.6% | 1 |
| `rtl/mem/streamer_home.sv` | 231 | 223 | 96.5% | 1 |
| `rtl/mem/streamer_load.sv` | 266 | 261 | 98.1% | 0 |
| `rtl/mem/streamer_order.sv` | 236 | 236 | 100.0% | 1 |
| `rtl/mem/streamer_writer.sv` | 164 | 159 | 97.0% | 2 |
| `rtl/net/eth_rx.sv` | 268 | 234 | 87.3% | 8 |
| `rtl/net/eth_tx.sv` | 170 | 169 | 99.4% | 2 |
| `rtl/net/rgmii_rx.sv` | 9 | 9 | 100.0% | 0 |
| `rtl/net/rgmii_tx.sv` | 9 | 9 | 100.0% | 0 |
| `rtl/net/rx_frame_buffer.sv` | 104 | 104 | 100.0% | 0 |
| `rtl/top/clock_reset.sv` | 29 | 29 | 100.0% | 0 |
| `rtl/top/ring_sender.sv` | 4 | 4 | 100.0% | 0 |
| `rtl/top/sundowner_top.sv` | 6 | 6 | 100.0% | 0 |

Files with only packages, instances and continuous assignments have no line
points and are left out. Partial lines hold a branch taken one way only and
count as reached. The unreached lines are mostly the flash update, which only
the `flash` test of the full set runs, the register reads and host MDIO access
that the host model never makes, the refusals and error replies of the message
engine, and the receive error and bad-header paths of `eth_rx`.

The report was seen to fail on a copy of the annotation with the count of one
line of `sdram_ctrl.sv` cut off, with exit status 2:

```
FAIL .../bad/sdram_ctrl.sv:97: no count where the data has a point
FAIL coverage: the annotated output could not be read in full
```

## Four-state run

Icarus read the whole RTL unchanged. It gave 100 warnings that an `always_comb`
with a constant part select is sensitive to the whole vector, and no other
message. The run and its planted copy took 53 to 71 seconds together.

```
four-state: released at 12660000 ps, checked for 40000 ns, samples sdram 40199 tx 40215 mgmt 39999 osc 52000, sdram command samples 20
four-state: SDRAM commands: mode 1, refresh 10, precharge 1, active 0, write 0, read 0
four-state: 0 errors
four-state: 1 passed, 0 failed
```

The first version of the bench checked `sdram_ba` and `sdram_a` on every cycle
and failed, because `sdram_ba` is unknown from the release of the sdram reset
until the first access. It is taken from the current-access register of
`sdram_ctrl`, which has no reset, and reaches the pins on NOP and refresh
commands and on the precharge of all banks, where the part ignores it. The bench
now checks the address pins only with the commands that use them. The RTL was
not changed, and the finding stays open for the design.

With the reset of the PHY policy state removed from a copy of `mgmt`, the run
fails from the first sample after the mgmt reset is released:

```
four-state: unknown mgmt output at 12661500 ps: 000000000000000x0101011101101000
four-state: 0 passed, 1 failed
```

## Netlist smoke test

The design was synthesized with `tests/netlist/netlist_top.sv` as the top, with
the testbench's board reset and SDRAM power-up wait and the PHY times of `mgmt`
cut to 500, 500 and 1,000 cycles. The netlist has 128,932 cells, against
129,242 for the device settings of `make synth` in the same session, because
the shorter counters and waits are narrower.

```
   128932 cells
    10729   CCU2C
      182   DP16KD
    51003   LUT4
      129   MULT18X18D
     1529   TRELLIS_DPR16X4
    65301   TRELLIS_FF
       37   TRELLIS_IO
```

| Step | Time | Result |
|---|---|---|
| synthesis and `write_verilog` | 815 s | 82 MB netlist |
| defaults taken off the PLL and DDR cells | 61 s | same 128,930 cell instances |
| multiplier model check | about 1 minute | 20,000 products equal, planted copy fails |
| Verilator, netlist to C++ | 14 min 41 s | 309 MB of C++, 34.5 MB root header |
| C++ build at -O0, four jobs | 544 s | model built |
| `clean` on the netlist | 1,550 s for 2.272 ms simulated | fails |

Three builds were stopped before this one, and the target was changed after
each. Verilator stopped on the parameters that the tool's black boxes
give the PLL and DDR cells at their defaults (`CLKOP_TRIM_DELAY`, `GSR` and
eight others), which the project's models leave out. `-Wno-PINNOTFOUND` only
moved the stop to an internal error in `V3Param`, so the target now removes
those parameters with `setparam -unset`, after checking that no RTL file names
them. Verilator then refused the library's `TRELLIS_IO`, because it compares
its `T` input with z (`Unsupported: tristate in top-level IO: 'T'`), so a
project model of the pad is read first and the library's one is dropped as a
duplicate. The third, at -O1, was stopped eight minutes into its C++ build with
no model file compiled, and the target now compiles at -O0. The -O0 build was
run from the makefile that Verilator had already written, with the optimization
variables set on the make command line as the target's `-MAKEFLAGS` now sets
them, so the 14 minutes of Verilator were not spent again.
Verilator warns of circular combinational logic through
`controller.management.flash.update_next`, which is a whole vector that it
cannot split into bits, and it schedules such logic by iteration.

The `clean` test failed at bring-up, after 2.272 ms of simulated time and 1,550
seconds, about 1.5 us of simulated time per second or 85 times slower than the
RTL bench:

```
FAIL register: ID: no REG_REPLY after eight tries
FAIL clean: 1 failed checks, 2.272 ms simulated in 1550 s
```

The netlist got as far as the RTL does in its first 0.7 ms. The gigabit link
came up, the sdram and rx domains left reset, the engine answered ARP, and the
PHY policy made the MDIO writes that the bench requires. The read of the `ID`
register over UDP was never answered, in eight tries. ARP is answered inside
the MAC, while a register read passes the receive frame buffer, the message
engine on `sdram_clk` and the reply path of the transmitter, so the fault lies
on that path or in a cell model that only it uses. The cause was not found
before the deadline, because each run of the netlist takes about 40 minutes
from the built model and a rebuild about 40 more.

One fault of the netlist top itself was found while reading the result.
`mgmt` sizes its policy timer from `PHY_START_CYCLES`, so with 500 the timer has
9 bits, and the poll period of 1,000 cycles is cut to 488 (1,000 mod 512). The
poll then comes every 10 us instead of 20 us, which keeps MDIO busy. It changes
no register path, so it is not taken as the cause, but the next run should set
`PHY_START_CYCLES` to at least `POLL_CYCLES`. The device values (2,500,000 and
500,000) are not affected.

Next steps, in order: a netlist bench built with tracing and a VCD of the first
1 ms, checks of the `DP16KD` and
`TRELLIS_DPR16X4` models of the tool against the RTL memories in the frame
buffer, and the poll setting above.

## Not checked

The netlist smoke test does not pass, so the requirement that the smoke test
pass on the synthesized netlist is not met. Only `clean` was run on it.

The four-state run covers reset release and 40 us of idle operation. No MDIO
frame, flash access, SDRAM access or Ethernet frame happens in it, because the
PHY reset hold alone lasts 10 ms. Coverage counts lines and branches only, not
toggles or expressions, and a line of a module with several instances counts
as reached when any one instance reaches it. The unit testbenches were not
added to the coverage figure.

## Netlist fault found by unit

The whole-design netlist takes about 50 minutes a try, so the fault was looked
for one unit at a time. `eth_mac`, `step_control` (with `force_sender` and
`region_commit`) and `mgmt` were each synthesized on their own with the script
of `make synth`, written with `write_verilog -noattr`, and run on the unit's
own testbench with the cell library of the smoke test. Each unit took 13 to 34
seconds to synthesize.

| Unit | Cells | DP16KD | TRELLIS_DPR16X4 |
|---|---|---|---|
| `eth_mac` | 4,057 | 6 | 19 |
| `step_control` | 6,112 | 4 | 32 |
| `mgmt` | 2,622 | 0 | 0 |

The `eth_mac` netlist failed 12 of the 41 checks of its bench at once, while
ARP and every drop check passed:

```
FAIL rx good frames intact: 850839 of 850842 failed, first: payload  expected 65
FAIL rx sender kept: 1 of 1 failed, first: sender of a 0-byte payload
FAIL tx ethernet header: 80 of 80 failed, first: 0000000000000253440000010800...
```

The receive frame buffer returned a zero header, so the payload had no length
and the sender no address. The cause is the cell library, not the RTL. The
`DP16KD` of the tool's `cells_sim.v` is declared `(* blackbox *)` and has no
body, and Verilator builds it as a module with undriven outputs, which read
zero. Every block ram of the netlist therefore reads zero. ARP is answered from
registers inside the MAC, but a register read passes the receive frame buffer
(four `DP16KD`), so the `ID` read of the smoke test was dropped as malformed.
The warning that would have shown the undriven outputs is among those that
`-Wno-lint` turns off.

The fix is in the bench. `tests/netlist/DP16KD.v` models the cell for the
settings that `synth_ecp5` gives it (a survey of the 191 block rams of
`make synth` found widths of 1, 9, 18 and 36 bits, both ports of one width,
`READBEFOREWRITE` or the default write mode, no output register, zero initial
values and an asynchronous reset) and stops on any other setting. It is read
ahead of the library, and the build checks that Verilator drops the library's
one as the duplicate. A read that meets a write of the other port at the same
instant returns the old word with the written bytes inverted, and the first
one of each port is reported.

The model was changed twice on the way. The first version returned the old
word on a collision and only reported it. The second inverted the whole word,
and it counted a write with every byte enable low as a write. The 36-bit
mapping issues such a write on every idle cycle, because it holds the write
enable high and carries the write on the byte enables, so `step_control`
failed 18 checks on reads that met no write at all. With that fixed, the check
module of `bram-check` still failed 224 of 40,000 cycles with the whole word
inverted. For a memory without `no_rw_check`, Yosys delays the write by a cycle
and bypasses only the written bytes, so it takes the other bytes of a colliding
read as correct. The module passes with only the written bytes inverted, which
is the model kept. Whether the device keeps the other bytes in a collision is
not known from any document read here.

| Run | Library only | With `DP16KD.v` |
|---|---|---|
| `eth_mac` netlist, `tb_mac` | 12 of 41 checks fail | all pass, 8 s |
| `step_control` netlist, `tb_step_control` | 23 checks fail, among them FIRST_MISSING and step done | all pass, 25 s |
| `mgmt` netlist, `tb_mgmt` | all pass, no block ram | all pass |
| `bram-check`, 40,000 cycles | not built | 0 errors, planted copy fails |

Four memories of `step_control` and the two payload halves of `eth_tx` meet a
write of the other port during their benches, and both benches pass with the
written bytes spoiled. The arrival map and `final_count` pass on a collision
through their own bypasses, `cell_info` and the `eth_tx` slots through the
bypass that Yosys adds, and `record_buffer` discards the read, because a record
is offered a cycle after its last word is written.

```
DP16KD collision: TOP.step_control.arrival.0.0 word 0 at 228978 ps
DP16KD collision: TOP.step_control.sender.cell_info.0.0 word 0 at 228980 ps
DP16KD collision: TOP.step_control.sender.final_count.0.0 word 194 at 230946 ps
DP16KD collision: TOP.step_control.sender.record_buffer.0.0 word 2 at 239618 ps
```

The unit benches advance the simulation time between edges now, because the
model tells collisions apart by time. The RTL runs of both benches pass with
that change. No RTL file was changed. The netlist synthesis of the smoke test
now passes `-cmp2softlogic`, as `make synth` does since the constant compares
were moved to logic, so the netlist is the one the device gets.

`make netlist-units` runs the three units and `bram-check`, and each unit with
a block ram must also fail with the library alone. The other suspects of the
first smoke run were read and not needed: the power-up values of
`cdc_reset_side` reach `TRELLIS_FF` as its `REGSET`, which the library applies
with an `initial`, and the project's PLL, DDR and pad models are unchanged
since the link, ARP and MDIO worked on the first run.

The whole-design netlist was then run once with the block ram model, with
`make netlist-smoke` on the RTL of commit 595d595, before the management
register file moved to distributed RAM. With `-cmp2softlogic` the netlist has
114,048 cells, against 128,932 in the first run, and 191 `DP16KD`.

```
  dense: 1260 records equal to the model, flags 0x00, 1 attempt(s)
PASS clean: 3.837 ms simulated in 2297 s
```

| Run | Before | After |
|---|---|---|
| netlist smoke test, `clean` | fails, no reply to the `ID` read | passes, 1,260 records equal to the model |
| simulated time | 2.272 ms, stopped at bring-up | 3.837 ms (3.835 ms in the RTL run) |
| synthesis | 815 s | 873 s |
| Verilator and C++ build | 1,425 s | 921 s |
| `make netlist-units` | not built | passes in 971 s |

The branch was then moved onto commit 1abb3c8, which has the new register
file of `mgmt`, and the short runs were repeated there. `make netlist-units`
passed again in 1,009 s, now with a `mgmt` netlist of 2,322 cells that holds
eight `TRELLIS_DPR16X4`, and `eth_mac` and `step_control` gave the same cell
counts and collision reports as before. On that tree `make -C tests/top ci`
passed all 16 tests, `make lint` passed, and `make -C tests/rtl/net test` and
`make -C tests/rtl/ctrl test` passed with the benches that now advance the
time. The whole-design netlist was not run again on it.

The smoke run was built from the model before a write with no byte enabled
stopped counting as a write. Such a write spoils no byte, so the data of the
run is that of the committed model, which was not run again on the whole
design. Most of the 120 collision reports of the run came at 600 ns, when the
rams are idle after reset, and are taken to be of that kind.

### Not checked

The smoke test passed on commit 595d595 and was not repeated on the tree with
the new register file of `mgmt`. It runs `clean` alone. The reset tests, `f1` and `crowded` need
probes or soft resets that the netlist bench does not have. Unit netlist runs
exist for `eth_mac`, `step_control` and `mgmt` only, so the streamer, the SDRAM
controller, the core and the crossings of `control` are checked on a netlist
only through `clean`. The block ram model treats edges of two clocks as a
collision only when they are equal in time, and it does not model two writes
to one word. Whether the device returns the bytes that are not written on a
collision is assumed, as Yosys assumes it, and not known. The poll period of
the netlist top is still cut to 488 cycles. The `TRELLIS_DPR16X4` model of the
library was read and used as it is, and the RTL was not changed.

## Netlist smoke test after the management register file

`make netlist-smoke` was run again on commit 9c1a2fb, which carries the
management register file in distributed RAM and the block RAM model, and
`clean` passes. The pipeline delay lines in RAM (commit 7e64893) came after
this run and are not in it.

```
synthesis 910 s
verilator build 917 s
  dense: 1260 records equal to the model, flags 0x00, 1 attempt(s)
PASS clean: 3.837 ms simulated in 2219 s
```

## Coverage and netlist smoke test on the RTL of commit 99752c6

Both were run on commit e8cdb13, whose RTL is that of 99752c6 (the coarser
filter bound, the second force-cache and control area rounds, the product
registers in the multipliers and the crossing reset tick).

```
make coverage
PASS line coverage 90.7% meets the minimum of 90%
all                                          5003   5516    90.7%      109

make netlist-smoke
synthesis 689 s
verilator build 734 s
  dense: 1260 records equal to the model, flags 0x00, 1 attempt(s)
PASS clean: 3.909 ms simulated in 2065 s
```

The netlist has 94,477 cells. Its first run stopped before synthesis, on the
guard that the RTL sets no parameter which the netlist step takes off the PLL
and DDR cells: the guard searched every RTL file for `GSR` and found the new
multiplier instance in `fp_mul18`, which sets it on a cell the step never
touches. The guard now searches only the files that instantiate `EHXPLLL`,
`IDDRX1F` or `ODDRX1F`, and the run passed. The block RAM model reported 118
collisions, in the frame buffers and transmit slots of the MAC, the
streamer's tables and the pipeline tables, and the forces still equal the
model's, so no read that met a write reached a checked result. Which of them
fall in a table load was not traced. The netlist bench still runs `clean` alone, and the
pipeline multipliers are simulated with the project's model of the
`MULT18X18D` output register, which `tile-check` compares with the RTL but
which is not checked against the device.
