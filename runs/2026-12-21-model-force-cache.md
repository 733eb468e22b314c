# Force-cache loop model

Command: `make model` at the top level, which runs `make -C formal model`. The force-cache part alone is `make -C formal force-cache`, and `make -C formal replays` writes the replay files from the fault traces. Rumur v2025.02.02, verifier built with `gcc -std=gnu11 -O2 -mcx16`, two threads for the configurations and one for the faults.

| Check | Result | States | Rules fired | Time |
|---|---|---|---|---|
| crowd | no error | 261,177 | 829,725 | 71 s |
| queue | no error | 197,356 | 640,193 | 58 s |
| tags | no error | 116,805 | 362,833 | 38 s |
| drain | no error | 171,042 | 638,943 | 46 s |
| readout | no error | 169,444 | 451,868 | 47 s |
| fault 1, no k2 forwarding | caught, read-during-write | 157 | 153 | 0 s |
| fault 2, `ahead` misses the beat of the token's cycle | caught, drain | 3,545 | 5,822 | 1 s |
| fault 3, credit returned when an update enters a head slot | caught, credits | 20,341 | 38,720 | 7 s |
| fault 4, take picked behind an operation to its word | caught, data | 292 | 298 | 0 s |
| fault 5, no credit for a pop in the cycle of a push | caught, deadlock | 4,970 | 7,525 | 0 s |

The configurations were recorded in the full `make model` run, and the fault lines come from the one-thread rerun that wrote the committed replays. The whole `make model`, both models, took about eleven minutes.

```
ok   force_cache_crowd: no error, 261177 states, 829725 rules fired in 71s, 71 s
ok   force_cache_fault2: caught "drain_done before work that arrived ahead of its token", 3545 states, 5822 rules fired in 1s, 1 s
ok   force_cache_fault5: caught "the cache does not drain once its inputs stop", 4970 states, 7525 rules fired in 0s, 0 s
```

## Cutting the model down

The first model let the sequencer claim, beat, end, drain, preload and read out freely with four pairs and two tags per group, and it was cut at 300 s with 41 million states. Three changes brought it inside five minutes: the sequencer presents at most one control event per cycle in a single clock rule, each beat carries a distinct power of three instead of one run per marked update, and the features are split over five configurations. The Force cache chapter was revised while the model was built (a pick stage before S0, two head slots after the queue memory, turns by cycle number for W and the heads, a take register), and the model follows the revision. Excluding pairs whose partner is their own home atom then cut the crowd configuration with fixed home words from 491,071 to 65,742 states, which left room to free the home words again.

| Model | Crowd configuration | States | Time |
|---|---|---|---|
| all features, four pairs | n/a | > 41,000,000 | cut at 300 s |
| revised chapter, home words free | three beats, one per pipeline | > 1,230,000 | cut at 300 s |
| revised chapter, home words fixed | three beats, one per pipeline | 491,071 | 138 s |
| partner never its own home atom, home words free | three beats, one per pipeline | 261,177 | 71 s |

## What came up

The model finds no error in the loop as the chapter states it. The replays were run on the RTL with the unit testbench of the force cache, built under `build/formal/tb`, and all five pass. On a copy of the RTL without k2 forwarding, `force_cache_k2_forwarding` and `force_cache_take_behind_add` fail, and on a copy whose `ahead` misses the token's beat, `force_cache_drain_same_cycle` fails.

The first k2 replay passed on the RTL copy without k2 whenever the home-end tokens fell in a cycle of one phase of three. The partner of each pair was its own home atom, so the lost update and the lost home add of one pair cancelled. The model now excludes such pairs.

The RTL's turns run one cycle ahead of the chapter: in the first cycle after `busy` falls it loads W from group 1 and puts pipeline 1's head first, where the chapter gives group 0. The replays follow the chapter, so on the present RTL their collisions fall in other pick orders than in the model. The head-credit replay sends its second beat in the first cycle in which the chapter returns the credit, and one cycle earlier the RTL testbench reports no credit, so the credit timing of the RTL matches the chapter.

## Not checked

Beats with `pipe_write` 0, the clear sweep, reset and busy, more than one lane, tag reuse after an add, and claims after the first beat are not modelled. No configuration has every feature at once. The replays were run on the RTL as it stood and are not part of this target; the force-cache testbench runs them with every file `tests/cases/force_cache_*.txt`.

## Order of the turns after busy falls

The paragraph above had the RTL loading W from group 1 in the first cycle after
`busy` falls. The cache driven directly in Icarus gives group 0 in the first
cycle in which `busy` is 0, then groups 1 and 2, on commit b886271 and on the
RTL of commit 6aad582 that this record was made with. Three tags closed in
stage I in cycle 4 are loaded in cycles 5, 6 and 7 by groups 2, 0 and 1, as the
chapter gives. The force-cache testbench now has a unit test `turns` that
checks the cycle in which each of the three tags is free again (10 for group
2, 11 for group 0, 12 for group 1). `make -C tests/rtl/force_cache test` passed
with it, 18 cases and five planted faults, and the new fault `turn_phase`,
which sets the turn to group 1 at the end of the sweep, fails `turns` with

```
turns: cycle 20: tag 0 of group 0 free in cycle 10, expected 11
```

The model was not changed. Its turn starts at 0 in the start state, and every
input may follow any number of idle cycles, so each phase of the turns is
reached against each input and no check depends on the turn of the first
cycle. `make -C formal force-cache` was run again on commit b886271, whose
`formal/` is that of this record, and gave the same state counts:

```
ok   force_cache_crowd: no error, 261177 states, 829725 rules fired in 74s, 74 s
ok   force_cache_queue: no error, 197356 states, 640193 rules fired in 51s, 51 s
ok   force_cache_tags: no error, 116805 states, 362833 rules fired in 39s, 39 s
ok   force_cache_drain: no error, 171042 states, 638943 rules fired in 48s, 48 s
ok   force_cache_readout: no error, 169444 states, 451868 rules fired in 47s, 47 s
ok   force_cache_fault5: caught "the cache does not drain once its inputs stop", 4970 states, 7525 rules fired in 1s, 1 s
```

All five planted faults were caught. The replays were not written again.
