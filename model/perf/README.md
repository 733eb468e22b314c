# Performance model

`sdm-perf` runs one step of a system file (see Data formats, Model files)
through a cycle-level model of the engine: the Ethernet frames in and out at
line rate, the SDRAM controller at 100 MHz with the receive writes, window
loads, home gathers, force writes and transmit reads, and at 90 MHz the
sequencer, the 24 filters with their stages and FIFOs, the three arbiters and
pipelines, and the force cache with its update queues, lane engines,
accumulators, drain and readout. The sweep follows the Sweep specification and
the force cache the Force cache specification. Which pairs pass a filter is
computed from the positions with the filter bound of Numerics.

The filter stages follow `filter_lane`. A candidate reserves an entry of its
lane from the issue register on, a drop gives it back four or five cycles
later, and a pass is pushed five cycles after the issue register. A pop gives
the entry back a cycle after the take. The lane blocks the rows of its group
when its held and reserved entries reach 15, and its nearly full flag is set
at 12, both through a register. A group takes rows from the third cycle after
its claim, and no claim follows a claim. A closed home tag is loaded into W
only in its group's turn and in a cycle without a beat of that group, and the
sequencer can claim it again six cycles after the load.

`make -C model/perf` builds `build/perf/sdm-perf`. `make -C model/perf
run-full` runs the full-size systems and the small grids, and `make -C
model/perf check` runs the cases that must fail.

| Option | Meaning |
|---|---|
| `--system FILE` | the system file |
| `--name NAME` | name printed in the report |
| `--latency CYCLES` | arbiter issue to force cache stage I, 50 by default |
| `--credits N` | credits per pipeline, 96 |
| `--fifo-depth N`, `--nearly-full N` | filter FIFO entries and the nearly full level, 16 and 12 |
| `--tags N` | home tags per group, 1 to 4 |
| `--claim-delay CYCLES` | claim to the group's first row, 3 |
| `--no-filter-stages` | push a pass in the cycle of its row and stall on full FIFOs, as the model did before it had the stages |
| `--cas-latency N` | SDRAM CAS latency, 3 |
| `--require-use F`, `--require-step-ms MS` | fail unless the use is at least F and the step at most MS |
| `--naive-reload` | load plane 0 again as soon as a slot is free |
| `--early-free` | give a slot back when its readout ends, before its sums are in SDRAM |
| `--no-planes` | leave out the table per plane |

These two options break the reload rule on purpose, so that its checks can
be seen to fire.

The report is a list of `key=value` lines and a table per home plane.

| Key | Value |
|---|---|
| `candidates`, `filter_passed`, `in_range` | as in `sdm-model --summary`, counted directly over the half shell |
| `head_ms` | from the first byte of the step header to the first stream cycle |
| `compute_ms` | from the first stream cycle to the last pair issued |
| `tail_ms` | from the last pair issued to the end of the status message |
| `step_ms`, `steps_per_s` | the whole step |
| `pipeline_use` | pairs issued over three times the compute cycles |
| `full_use_ms` | the compute phase at a use of 1 |
| `stream_advance_cycles`, `claim_cycles` | stream cycles that issued a row, and claim cycles |
| `fifo_full_stall_cycles` | cycles in which a full FIFO held the stream |
| `window_wait_cycles`, `home_wait_cycles`, `drain_wait_cycles` | cycles in which the next home cell waited for a slot, a home record or the previous drain |
| `head_wait_cycles` | core cycles before the first stream cycle |
| `credit_stall_cycles` | arbiter cycles with a pair waiting and no credit |
| `idle_*` | pipeline slots without a pair, by what the stream did in the cycle before |
| `engine_conflicts` | ready queue heads that a lane engine turned away |
| `idle_group_cycles` | group cycles without a home atom while the cell has atoms left, as in the core testbench |
| `filter_committed_max` | most entries held and reserved in one filter lane |
| `last_row_retirements`, `final_drain_retirements` | residences whose last use is in the last home row, and at its last cell |
| `final_readout_ms` | from the final drain to the end of the last take |
| `sdram_busy`, `sdram_data` | cycles with an access in hand, and cycles with data on the bus, over the step |
| `sdram_words_*` | words moved for each source |
| `write_queue_max_frames`, `slots_max` | largest write queue and slot use |

The exit status is 0 when the report passes, 1 when a required figure is missed
or the step would be refused, 2 for a usage error or a file that cannot be read
or parsed, and 3 when an internal check fails: a cell in two slots, a plane 0
reload before its partial forces are written, a pair count that differs from
the direct count, a cell that never retires, an overflowing write queue, or a
sweep that stops making progress, or a filter lane that holds more entries than
its FIFO.
