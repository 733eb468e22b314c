# Out-of-context area and timing of the SDRAM controller and the streamer

`sdram_ctrl` and `streamer` were synthesized and placed alone with
`flow/ooc.sh` at 133 MHz, a third above the 100 MHz of `sdram_clk`, and checked
with `flow/fmax_check.py` on seeds 1 and 2. Both units meet 133 MHz on both
seeds with the RTL of this record. The streamer is timed without the
controller, and the controller with its default of five clients. The area
target of this round was at most 3,000 LUT4 for the two units, against 5,038
at the start. It is not met: the two units now take 3,942.

```
make -C tests/rtl/mem ooc SEED=1
make -C tests/rtl/mem ooc SEED=2
```

## Results

LUT4 is nextpnr's count before packing, split into logic, carry and RAM LUTs,
as in the first version of this record. TRELLIS_COMB is the count after
packing, which the full-device fit uses.

| Unit | LUT4 (logic, carry, RAM) | TRELLIS_COMB | FF | RAMW | EBR | MULT18 |
|---|---|---|---|---|---|---|
| sdram_ctrl, before | 1,279 (1,077, 124, 78) | 1,321 | 539 | 13 | 0 | 0 |
| sdram_ctrl, after | 1,279 (1,077, 124, 78) | 1,321 | 539 | 13 | 0 | 0 |
| streamer, before | 3,759 (2,331, 1,098, 330) | 4,165 | 1,960 | 55 | 6 | 0 |
| streamer, after | 2,663 (1,509, 1,052, 102) | 3,041 | 1,890 | 17 | 9 | 0 |
| both, after, against the plan | 3,942 against 2,600 | 4,362 | 2,429 | 30 | 9 against 10 | 0 against 0 |

| Unit | Seed | Fmax before | Fmax after | Target |
|---|---|---|---|---|
| sdram_ctrl | 1 | 146.5 MHz | 146.5 MHz | 133 MHz |
| sdram_ctrl | 2 | 146.0 MHz | 146.0 MHz | 133 MHz |
| streamer | 1 | 156.8 MHz | 151.4 MHz | 133 MHz |
| streamer | 2 | 145.5 MHz | 152.4 MHz | 133 MHz |

```
sdram_ctrl seed 1: ok clk: achieved 146.5 MHz, target 133.0 MHz
streamer seed 1: ok clk: achieved 151.4 MHz, target 133.0 MHz
sdram_ctrl seed 2: ok clk: achieved 146.0 MHz, target 133.0 MHz
streamer seed 2: ok clk: achieved 152.4 MHz, target 133.0 MHz
Info:     Total LUT4s:      2663/83640     3%
Info:         TRELLIS_COMB:    3041/  83640     3%
Info: 1.65 ns logic, 4.96 ns routing
```

The critical path of the streamer on seed 1 runs from a loader counter to the
read address of its staging memory. The controller was not changed.

The whole design with this RTL and the other units as they stood before this
round was synthesized and packed with `make synth pack`. It still overfills
the device, with 1,045 cells fewer than the full-device record:

```
Info: 	              DP16KD:     185/    208    88%
Info: 	          TRELLIS_FF:   65231/  83640    77%
Info: 	        TRELLIS_COMB:   85976/  83640   102%
```

Each part of the streamer was also synthesized on its own
(`synth_ecp5 -nowidelut -noflatten` after `read_slang --keep-hierarchy`). These
counts are LUT4 plus two per CCU2C plus six per DPR16X4, and their sum is a
little above the flat count because nothing is shared across the parts.

| Part | LUT4 before | LUT4 after | FF before | FF after | EBR before | EBR after |
|---|---|---|---|---|---|---|
| streamer_order | 1,135 | 679 | 268 | 274 | 1 | 4 |
| streamer_home | 1,032 | 624 | 641 | 564 | 1 | 1 |
| streamer_load | 1,023 | 914 | 638 | 638 | 1 | 1 |
| streamer_writer | 557 | 423 | 294 | 294 | 1 | 1 |
| streamer, own logic | 162 | 64 | 119 | 120 | 2 | 2 |

## Cause and fix, area

The need order kept its listed bits, loaded bits and returned slots in 45
DPR16X4, 270 LUT4, with a word multiplexer on each read and a
read-modify-write on each set. They are now three block memories: the listed
and loaded bits as 1,024 x 1 by residence, so a bit is set without reading
its word, and the returned slots as 128 x 7 read a cycle ahead. The listed
bits are read through a register with forwarding from the two checks ahead,
and a returned slot is handed out only once the stack has not moved for two
cycles. The clear at the start of a step now takes 1,024 cycles instead of
256, about 10 us at 100 MHz.

Several wide multiplexers went. The home gatherer wrote its class codes
through a computed part select, which Yosys built as a 128-bit shifter, and
kept eight far-list accumulators with their own clears; it now writes by case
and counts only the cell in hand, whose total is stored with its home item.
The load stream chose all 128 bits of every item through two multiplexers to
clear the bits an item does not list; only the kind and bits 23:0 are chosen
now, because the core reads the upper bits only from a preload. The partial
sums went to SDRAM as sum bits 31:0, 63:32, 95:64 and 107:96, so the force
writer shifted every component through a funnel; each word now holds bits
31:0 of one component and the fourth the three top nibbles. OUT_SAT came from
a 32-bit compare of the saturated word, and now comes from the top five bits
of the sum.

After packing, every carry chain costs a carry-in and a carry-out slice beside
its CCU2C, so TRELLIS_COMB exceeds the LUT4 count by about 4 per chain (94
chains and 378 in the streamer after this round). A few chains were removed
by sharing: the wrapped row offset of the need order is the plane count
before its last addition, the loader's z and y places share one subtraction,
and the far pool limit of 2,032 is compared bit by bit.

## Cause and fix, timing of the first placement

The first placement gave 95.5 MHz for the controller and 70.1 MHz for the
streamer. The controller's command choice fed a bank-indexed lookup through a
multiplexer that Yosys had shared between the current and the next access, so
the chosen bank went through a row compare and a timing counter compare in
series. The candidates of the two accesses are now formed side by side from
registered ready flags (tRCD, tRAS, tRC, tRP, tRRD, tRFC and the precharge
block per bank, compared on the next counter values), and the row hits are
registered and marked unknown for one cycle after a command to their bank,
which costs nothing because no read, write or activate could follow in that
cycle. The write buffer's fill levels, the pull of write words and the arbiter
were rebuilt the same way, so a late event only chooses between two values
formed ahead. After that the controller sat at 124 to 138 MHz depending on the
seed, with the lookahead waiting on the write buffer's level through the
current access's choice. The lookahead now gives way whenever the current
access may issue, judged without the buffer, the two commands are encoded
apart and chosen last, and the row of an ACTIVE is stored a cycle later behind
a bypass, which took both seeds to 146 MHz.

In the streamer, three kinds of path were too long. Block RAM outputs drove
logic directly, and a DP16KD without its output register takes 4.3 ns from
the clock, so the need list, the cell table and the force writer's staging
are now read through a second register. The listed bits were read, tested and
written in one cycle; they are now read in one cycle and written in the next,
with the bit set by the probe ahead forwarded (they are now in block memory,
as described above). Several handshakes (a request taken, a word read, a pool
allocation) fed an adder and a comparator in series; the comparisons are now made on both outcomes ahead and chosen by the
handshake, and the staging addresses are registers moved on at the end of
each kind of word. The `no_rw_check` attribute on every block memory removed
the read-during-write bypass that Yosys adds by default, which no access of
these units needs.

| Unit | Before | After, seed 1 | After, seed 2 |
|---|---|---|---|
| sdram_ctrl | 95.5 MHz | 146.5 MHz | 146.0 MHz |
| streamer | 70.1 MHz | 156.8 MHz | 145.5 MHz |

Between runs the same RTL moved by up to 8% with placement, so only results
with both seeds above 133 MHz were taken.

## What failed

The target of 3,000 LUT4 is missed by 942. Three passes over the streamer took
it from 3,759 to 2,663, and the controller was left at 1,279 because its size
comes from the timing fixes of the first version of this record (row hits
formed side by side for both accesses, per-bank ready flags, the two command
encodings). Of the streamer's remaining LUT4, about 250 are the cell-bound
check (three 28-bit accumulators for the lower bounds and six 28-bit compares,
which a serial check over one comparator does not reduce, because the operand
multiplexers cost as much as the compares), and most of the rest are the
request and read-word counters that the loader, the home gatherer and the
force writer each keep. Reaching the target needs one bookkeeping engine
shared by the three clients, or a controller without the lookahead.

## Not checked here

Out of context the ports have no I/O cells, so `IO_REGISTERS` is 0 and the
packing of the pin registers into the I/O cells is not tried. A small test
placement showed that nextpnr packs the output registers marked `syn_useioff`
into IOLOGIC and refuses a marked tristate register, which is why the output
enable stays a fabric register. The read capture window and the pin timing
budget of Memory (Pin timing) rest on assumed figures and are not checked by
any tool. The request handshake between the streamer's clients and the
controller is combinational in both directions (`request_valid` into the
arbiter and `request_ready` back), and the unit ports cut it here, so it is
timed only when the whole design is placed, at 100 MHz. Seeds 3 and 4 were not
run, and the full device was packed but not placed.
