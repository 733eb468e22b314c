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
design for the LFE5U-85F, nextpnr packing with the committed LPF, the pin check
and the planted-fault check. Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the step protocol and the force-cache loop |
| `make accuracy-full` | bit-exact model against the double reference, five system kinds at full size |
| `make perf-full` | cycle-level performance model on the full-size systems |
| `make pnr` | place and route of the whole design on four seeds, then the bitstream |
| `make full` | all of the above |

## Status

The figures below are those of the run records in `runs/` and of the test
runs on commit 24630d8, the last commit that changed RTL or tests before this
status was written.

### Met

| Requirement | Figure | Record |
|---|---|---|
| RMS relative force error at most 2e-5, every system kind at full size | 4.1e-7 to 3.5e-6 | accuracy |
| no pair inside the cutoff rejected | 0 of 2.3 M in range on the dense system | accuracy |
| pipeline use at least 70% on the full-size dense system (model) | 90.3% | perf-model |
| step time at most 14.29 ms (model) | 10.43 ms | perf-model |
| multipliers at most 138 | 129 MULT18X18D | pipeline-ooc |
| each core_clk unit at least 120 MHz out of context | pipeline 135.0 to 149.6, force cache 123.9 to 131.4, filters with arbiter 126.5 to 127.5, sequencer 132.4 to 141.5 MHz | pipeline-ooc, force-cache-ooc, core-ooc |
| Ethernet modules at least 166 MHz out of context | 181.5 to 210.5 MHz per module; the assembled MAC on 7 of 8 seeds | net-ooc |
| SDRAM units at least 133 MHz out of context | 145.5 to 156.8 MHz | mem-ooc |
| control units out of context | step_control 134.0 to 136.0 MHz (133), mgmt 130.8 MHz (67) | ctrl-ooc |
| pin and bank plan, every port with ball and I/O standard | 84 port bits, pin check in CI | (CI) |
| bit-exact RTL against the model, core level | every sum and flag of five reduced systems | core testbench |
| bit-exact RTL against the model through the RGMII pins | 13 of 16 short top-level tests, with stalls, the crowded partner, link loss and resend, 100 ppm drift | `doc/verification.rst` |
| step protocol and force-cache loop model-checked | no error, every planted fault caught | model-step-protocol, model-force-cache |

### Open

- **Device fill.** The whole design packs to 87,021 logic cells, 104% of the
  device, and placement fails (`runs/2026-12-21-full-pnr.md`). The core alone
  fills 78% and did not route (`runs/2026-12-21-core-pnr.md`). No clock of
  the full device is met yet, and the bitstream is not built. The reductions
  that follow are listed in the full-device record. CI checks the packed
  utilization and carries this as a listed miss (`flow/known_fit_misses.txt`).
- **Top-level tests.** Three of the short set fail and are listed with their
  reasons in `tests/top/known_misses.txt`: `f4` (a good step keeps the
  `CELL_MISMATCH` flag of the step before), and `reset-sdram` and `reset-core`
  (a reset of one of those domains alone leaves the other side holding the
  step, design review V2).
- **Force-cache timing details.** Six checks of the independent force-cache
  testbench fail: the RTL raises three protocol errors a cycle later than its
  document says and stays busy one cycle longer after a clear. They run in CI
  as listed misses (`tests/rtl/force_cache_spec/known_misses.txt`).
- **Design-review rows** marked open in `doc/design_review.rst`, among them
  the energy and virial release not fitting in a tenth more multipliers (V5)
  and a lost `DONE` costing a new attempt (V12).
- **Pipeline use in RTL simulation** is 82.5% on the reduced dense system
  against 89.4% in the performance model (design review S12). No full-length
  Verilator step has been run.
- Coverage, the netlist smoke test, the four-state run of the top level, the
  routed-delay check of the crossings and the hold check are not built.
- The assembled Ethernet MAC misses 166 MHz on one of eight seeds (150.4 MHz
  on `rx_clk`), on a path inside a crossing.
- The SDRAM part's timing figures and the PHY's delay straps are assumed and
  marked so in `doc/rates.rst`, `doc/clocks.rst` and `doc/memory.rst`.
