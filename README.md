# sundowner-md

A non-bonded molecular-dynamics force engine for the LFE5U-85F (speed grade 8,
CABGA554), written in SystemVerilog. Each step the host sends fixed-point
positions of a periodic system in cell order over UDP on gigabit Ethernet, and
the engine returns Lennard-Jones plus tabulated real-space Ewald forces within
the cutoff, bit for bit the same whatever order pairs arrive in. The target is
70 steps per second of a 24,000-atom system in an 8 x 8 x 8 cell grid.

The reference manual is in `doc/` (start at `doc/index.rst`). Run records are in
`runs/`, each with the command that made it.

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and calls `make -j6 ci`: Verilator lint of the top
level, the model tests, the unit testbenches, Yosys synthesis of the whole
design for the LFE5U-85F, nextpnr packing with the committed LPF and a count of
the SDRAM I/O logic blocks, the pin check, the place-and-route verdict on a
small routed design and the planted-fault check. Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the step protocol and the force-cache loop |
| `make accuracy-full` | bit-exact model against the double reference, five system kinds at full size |
| `make perf-full` | cycle-level performance model on the full-size systems |
| `make pnr` | place and route of the whole design on four seeds, each judged by nextpnr's exit status and every clock of its report, then the bitstream from the committed seed |
| `make coverage` | line coverage of the RTL from the top-level testbench's short set |
| `make netlist-units` | unit testbenches of the Ethernet path, the message engine and mgmt on their netlists |
| `make netlist-smoke` | the `clean` top-level test on the synthesized netlist |
| `make full` | all of the above |

`make four-state`, an Icarus run of the top level that fails on any unknown
control output after reset, is part of CI.

## Status

The figures below are those of the run records in `runs/`, each of which names
the commit or tree it was made on. The whole-design packing figures are those
of commit 5a3a331, the last change to the RTL. The tests are those of the CI
dry run on commit 55863e0, which passed on a clean clone with an empty home
directory in 5.8 minutes.

### Met

| Requirement | Figure | Record |
|---|---|---|
| RMS relative force error at most 2e-5, every system kind at full size | 4.1e-7 to 3.5e-6 | accuracy |
| no pair inside the cutoff rejected (commit e1036d3) | 0 on all five kinds at full size, with 18.8% more pairs passed than are in range on the dense system | accuracy |
| pipeline use at least 80% on the full-size dense system (model, commit e1036d3) | 89.3% | perf-model |
| step time at most 14.29 ms (model, commit e1036d3) | 12.25 ms | perf-model |
| multipliers at most 138 | 129 MULT18X18D | pipeline-ooc |
| the whole design fits the device after packing (commit 5a3a331) | 61,835 logic cells (74%) and 1,551 LUT RAM write ports, 64,937 LUT sites in all (78%); 51,248 flip-flops (61%), 194 of 208 EBRs | (CI) |
| every SDRAM pad register in the I/O logic of its pin (commit 5a3a331) | 57 of the pin plan's 57 SDRAM I/O logic blocks, 68 of 224 in all | (CI), signoff-flow-and-sdram-io |
| core_clk units at least 120 MHz out of context | filter group with arbiter 129.8 and 134.6 MHz, sequencing side 124.2 and 135.9 MHz on seeds 1 and 2, the force cache 127.7, 135.9 and 132.3 MHz on seeds 1 to 3 (commit 41e24a6); the pipeline 158.3, 161.1 and 158.9 MHz on seeds 1 to 3 (commit 9bc362c) | core-setup-and-abort, pipeline-ooc |
| Ethernet modules at least 166 MHz out of context | 181.5 to 210.5 MHz per module; the assembled MAC with the address crossing on 3 of 4 seeds (see Open) | net-ooc, ctrl-four-faults |
| SDRAM units at least 133 MHz out of context | controller 140.3 to 145.2, streamer 149.7 to 157.3 MHz on seeds 1 to 3 (commit 02c6501) | mem-ooc |
| control units out of context | step_control 135.9 and 134.7 MHz (133), mgmt 112.5 and 121.9 MHz (67) | ctrl-ooc, ctrl-four-faults |
| pin and bank plan, every port with ball and I/O standard | 84 port bits, pin check in CI | (CI) |
| bit-exact RTL against the model, core level | every sum and flag of the reduced systems and of an 8 x 8 x 8 grid | core testbench |
| bit-exact RTL against the model through the RGMII pins | all 23 short top-level tests, with stalls, the crowded partner, link loss and resend, 100 ppm drift, a reset of each domain alone, an 8-plane grid and aborts across residence loads; `systems`, `flash` and `drift-slow` of the full set | `doc/verification.rst`, tests-six-faults |
| line coverage of the RTL by the top-level testbench at least 90% | 93.4% of 5,550 lines, short set (commit 5a3a331) | release-checks |
| no unknown control output after reset (Icarus) | pass | verification-runs |
| step protocol and force-cache loop model-checked | no error, every planted fault caught | model-step-protocol, model-force-cache |

### Open

- **Place and route of the whole device.** With each domain reset on a global
  line (commit 0356342) the static placer legalizes all four seeds and the
  router starts about 8 minutes in, where before only two of four seeds
  legalized, after 15 and 80 minutes. The placer estimates `core_clk` at 46 to
  62 MHz against 90, and router2 does not converge: its overused wires fall
  for three or four iterations and then rise again, from 67,174 at best to
  82,548 after eight on seed 1. At 77.5% of the LUT sites the wiring demand is
  the likely cause. The router's heatmap on the netlist of 5a3a331 puts 27% of
  the congested wire uses on the force cache, which holds about 8% of the
  logic, so its lanes come first, then area
  (`runs/2026-12-23-full-pnr-reset-globals.md`). On that netlist two of four
  seeds were still legalising 25 and 80 minutes after their start. No clock of
  the full device is timed after routing, and the bitstream is not built.
- **Netlist smoke test.** `clean` passes on the synthesized netlist of commit
  5a3a331, with its SDRAM pad registers as I/O primitives and its reset
  buffers, in 600 s, using the project's models of the block RAM and of the
  multiplier's output register (design review S27). `tile-check` compares the
  multiplier model with the RTL of `fp_mul18`, but neither model is checked
  against the device. The reset tests, `f1` and `crowded` are not run on the
  netlist.
- **Unit area targets missed.** The message engine takes 4,257 logic cells
  and management 1,486, 5,743 against the 4,000 of both, after a fourth round
  of cuts, and the SDRAM controller and streamer 3,593 LUTs against 3,000
  (design review S22, S23). The force
  cache comes to 5,016 logic cells against 3,500 LUTs after a second round of
  cuts (commit a033a33, design review S33) and keeps 57 EBRs against 48.
- **Design-review rows** marked open in `doc/design_review.rst`, among them
  the energy and virial release not fitting in a tenth more multipliers (V5)
  and a lost `DONE` costing a new attempt (V12).
- **No full-length Verilator step** has been run, so the full-size rates rest
  on the performance model. With the filter stages it gives 88.2% use on the
  reduced dense system, as does the core testbench (commit e1036d3, design
  review S12).
- **Worst case of the filter bound.** The coarser bound of design review S34
  passes 18.8% more pairs than are in range on the full dense system, but a
  system whose pairs near the cutoff all sit where the bound is weakest would
  pass up to about 50% more and miss the 14.29 ms step (`doc/rates.rst`).
- The short set runs only the start of a flash update and few error and
  refusal paths, so `flash_engine` (69.4%), `mgmt` (83.7%) and
  `step_control` (85.9%) are among the least covered files.
- Several counters and CRC registers of the message engine and management
  have no reset, because every use loads them first (`doc/clocks.rst`). This
  rests on the state that loads each one. Verilator starts every flip-flop at
  zero, and the four-state run makes no step, commit or flash access, so no
  simulation shows an unknown value reaching an output through them.
- The routed-delay check of the crossings is not built. Hold is judged only
  by its violations: nextpnr-ecp5 0.11.1 logs each hold violation it finds as
  an error, which sets its exit status, and `flow/pnr.sh` also fails a seed on
  any such line, but the report gives no hold slack, so no hold margin is
  known. No real hold violation has been produced to see nextpnr raise one;
  the flow test adds the line to a log by hand.
- The assembled Ethernet MAC with the address crossing misses 166 MHz on seed
  3 of four (162.4 MHz on `tx_clk`), on the read pointer of the transmit
  request FIFO, which has no new cells. Before the crossing it missed on one
  of eight seeds (150.4 MHz on `rx_clk`), also inside a crossing.
- The SDRAM part's timing figures, the FPGA I/O register figures of the SDRAM
  budget and the PHY's delay straps are assumed and marked so in
  `doc/rates.rst`, `doc/clocks.rst` and `doc/memory.rst`. The SDRAM read
  capture keeps 0.5 ns of hold slack on these figures (`doc/clocks.rst`, SDRAM
  clock).
