# Table loads during a step

The pipeline tables have no bypass for a read that meets a write (design review S24), so they must never be written while a pair is in flight. The interface chapter (Requests that meet) gives the outcome of a `LOAD_DATA` or `LOAD_COMMIT` that arrives while a step is held or an abort runs: it is refused with `BUSY` and nothing is written. The RTL already did this. `step_control` answers every load with `LOAD_ACK` `BUSY` unless the engine is idle, and `sweep_control` takes words from the table crossing only while the core is idle and no start is waiting. No test had sent a load during a step.

The new top-level test `load-busy` loads the `dense` system, starts a step, and sends `LOAD_DATA` (360 words at offset 0) and `LOAD_COMMIT` of `TABLE` and `TYPE_PAIR` with every word inverted, once after three position frames and once after the first force frame. All eight must be answered `BUSY` before the step ends, the bench must see no pipeline table write between the header and the end of the step, the step must equal the model, `REGIONS` must read 0x1F, and a second step must equal the model. `tb_top` also counts table writes made while the pipeline holds a pair, and every top-level test now fails if that count is not zero.

Run on commit 6d63354 in its worktree with `make top-test`:

```
  LOAD_DATA and LOAD_COMMIT of TABLE and TYPE_PAIR sent while the positions arrive at 3071336 ns
  LOAD_DATA and LOAD_COMMIT of TABLE and TYPE_PAIR sent after the first force frame at 3566990 ns
  dense with table loads during the step: 1260 records equal to the model, flags 0x00, 1 attempt(s)
  8 of 8 loads answered BUSY during the step
  dense, the step after the refused loads: 1260 records equal to the model, flags 0x00, 1 attempt(s)
PASS load-busy: 4.642 ms simulated in 23 s
17 passed, 0 failed
```

## Planted faults

Each fault was built into a copy of the bench with `make -C tests/top bench` and the `SIM` and `RTL` variables pointed at the copy, and `load-busy` was run on it. Neither fault is kept in the tree. The first copy was built before the summary note of the test counted the loads answered `BUSY`, and its checks are those of commit 6d63354.

| Fault | Result |
|---|---|
| `step_control` takes loads in RUN (`engine != ENGINE_IDLE` became `engine == ENGINE_ABORT \|\| engine == ENGINE_UPDATE`), and `sweep_control` takes table words in any state | fails with 11 checks: the first `LOAD_DATA` answered 0x00, the commit never answered, the step and the next one without a result |
| `sweep_control` writes the tables in every RUNNING cycle (`table_write` or'ed with `state == RUNNING`) | fails with 2 checks: 60,409 pipeline table writes during the step, and 97,865 writes while the pipeline held a pair |

The second fault left the forces equal to the model, because the stray writes repeated the last entry of the load at its own address. Only the write counters caught it.

## Not checked

A start that reaches the core while the last words of a commit are still in the 16-entry table crossing is taken before them, because `sweep_control` gives a waiting start priority over table words. The `LOAD_ACK` of the commit must reach the host and a step header come back before a start is sent, which takes far longer than the crossing needs to drain, so the case is not reached and no test drives it. A load during an abort and a load during a flash update were not sent. The netlist was not run with this test.
