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

## Second area round

The target is unchanged, at most 3,000 LUT4 for the two units with no loss of
function or rate. At commit b886271, where this round started, the units took
3,934 LUT4, eight fewer than above, from the streamer's step-end change and the
compare mapping that `flow/ooc.sh` now applies. After the round, at commit
02c6501, they take 3,593. The target is still missed, by 593.

Both commits were placed with `flow/ooc.sh` at 133 MHz on seeds 1, 2 and 3,
the six runs of a commit side by side, and checked with `flow/fmax_check.py`.
The unit files and their order are those of `make -C tests/rtl/mem ooc`.

```
flow/ooc.sh sdram_ctrl 133 OUT SEED rtl/mem/sdram_ctrl.sv
flow/ooc.sh streamer 133 OUT SEED rtl/mem/streamer_pkg.sv rtl/mem/streamer.sv \
  rtl/mem/streamer_order.sv rtl/mem/streamer_load.sv rtl/mem/streamer_home.sv rtl/mem/streamer_writer.sv
python3 flow/fmax_check.py OUT/report.json clk 133
```

| Unit | LUT4 (logic, carry, RAM) | TRELLIS_COMB | FF | RAMW | EBR |
|---|---|---|---|---|---|
| sdram_ctrl, b886271 | 1,273 (1,091, 104, 78) | 1,303 | 539 | 13 | 0 |
| sdram_ctrl, 02c6501 | 1,132 (984, 76, 72) | 1,158 | 489 | 12 | 0 |
| streamer, b886271 | 2,661 (1,513, 1,046, 102) | 3,035 | 1,890 | 17 | 9 |
| streamer, 02c6501 | 2,461 (1,483, 876, 102) | 2,751 | 1,638 | 17 | 9 |
| both, b886271 | 3,934 | 4,338 | 2,429 | 30 | 9 |
| both, 02c6501, against the target | 3,593 against 3,000 | 3,909 | 2,127 | 29 | 9 |

| Unit | Seed | b886271 | 02c6501 | Target |
|---|---|---|---|---|
| sdram_ctrl | 1 | 134.3 MHz | 140.3 MHz | 133 MHz |
| sdram_ctrl | 2 | 140.0 MHz | 140.9 MHz | 133 MHz |
| sdram_ctrl | 3 | 135.4 MHz | 145.2 MHz | 133 MHz |
| streamer | 1 | 148.5 MHz | 152.2 MHz | 133 MHz |
| streamer | 2 | 138.9 MHz | 149.7 MHz | 133 MHz |
| streamer | 3 | 149.9 MHz | 157.3 MHz | 133 MHz |

```
sdram_ctrl 02c6501 seed 1: ok clk: achieved 140.3 MHz, target 133.0 MHz
sdram_ctrl 02c6501 seed 2: ok clk: achieved 140.9 MHz, target 133.0 MHz
sdram_ctrl 02c6501 seed 3: ok clk: achieved 145.2 MHz, target 133.0 MHz
streamer 02c6501 seed 1: ok clk: achieved 152.2 MHz, target 133.0 MHz
streamer 02c6501 seed 2: ok clk: achieved 149.7 MHz, target 133.0 MHz
streamer 02c6501 seed 3: ok clk: achieved 157.3 MHz, target 133.0 MHz
Info:     Total LUT4s:      2461/83640     2%
Info:         logic LUTs:   1483/83640     1%
Info:         carry LUTs:    876/83640     1%
Info:     Total LUT4s:      1132/83640     1%
Info:         logic LUTs:    984/83640     1%
Info:         carry LUTs:     76/83640     0%
```

On b886271 the controller met 133 MHz by 1.3 MHz on seed 1, less than the
earlier figures above on the same RTL, because the flow now maps compares with
a constant to logic and the placement moved. On
02c6501 its worst path, on seed 1, runs from a bank's timing register through
the command choice to another bank's timing register (7.13 ns, 5.29 ns of it
routing). The streamer's, on seed 2, runs from the cell table's output register
to an enable in the need-order scan (6.68 ns). The placements of seed 1 are in
`2026-12-21-mem-ooc.png`, drawn by `flow/placement.py`.

The parts of the streamer, synthesized as in the first round with
`-cmp2softlogic` added:

| Part | LUT4 b886271 | LUT4 02c6501 | FF b886271 | FF 02c6501 |
|---|---|---|---|---|
| streamer_order | 688 | 651 | 274 | 274 |
| streamer_home | 622 | 569 | 564 | 419 |
| streamer_load | 913 | 791 | 638 | 531 |
| streamer_writer | 418 | 412 | 294 | 294 |
| streamer, own logic | 63 | 63 | 120 | 120 |

### Cause and fix

The cells were located by synthesizing each module alone and tallying its carry
cells by source line, and by synthesizing copies with one block removed. Every
cut keeps the cycle-by-cycle behaviour, so the benches could compare whole
runs. The controller bench prints the same request, word, activate and refresh
counts on both seeds as before the round, and every streamer bench run the same
load and step cycle counts.

In the controller, each access carried a 16-bit length through the client
multiplexer, the two queue entries, the current access, the pull list and the
burst arithmetic. No client asks for more than 363 words, so an access now
keeps 10 bits, and Units and interfaces (SDRAM client port) gives the limit
(74 LUT4 and 24 flip-flops). The power-up wait, tMRD and the refresh interval are timed by one
down counter instead of a 16-bit and a 10-bit one, and the queue, pull list
and write buffer levels, which went up and down through an adder and a
subtractor each, now add +1, -1 or 0 through one adder (34 LUT4 and 11
flip-flops for the two). The bank timing counters were 3 and 4 bits wide, and
now saturate at the smallest width that reaches their largest limit, 3 bits
for tRC and tRFC and 1 bit for tRP and tRRD (33 LUT4 and 15 flip-flops).

In the streamer, many tests of the form "count of words arrived > index of the
word wanted" were magnitude compares on carry chains. Where the reader can
never pass the count, inequality gives the same answer in plain logic, and
that holds for the loader's IDs, gathers and partial words and the home
gatherer's IDs and cells. The loader now counts arrived IDs instead of
position words, and finds the last position word from the ID count and the word
in the record. Its static and partial staging addresses are the atom index and
the word offset with a constant top, and the restart of the position reads is
the incrementer's result saved at the third word, so three adders went. The
home gatherer counts the atoms whose six static words have arrived, instead of
words against a running multiple of six, and reads its staging through a
running pointer. The last ID and gather words are found from the incrementer
each counter already has. The geometry setup compares only the low four bits
of its step, and the slot stack and the force writer's fifo level move through
one adder each.

The home word and the position bits of the window entry were copied into output
registers in the cycle before their write strobe. They now come straight from
the registers they are assembled in, which the next atom's words reach no
earlier than the edge that takes the write (229 flip-flops). Units and
interfaces (Window and home store) now states that the address and data of
these writes are valid only with their strobe.

### Whole design

The whole design was synthesized and packed with `make synth pack` on 02c6501,
and with the same Yosys and nextpnr commands on b886271. No file outside
`rtl/mem` differs between the two, so the differences are this round's cuts in
context. They are close to the unit figures: 321 LUT4 (counting a CCU2C as two
and a DPR16X4 as six) against 341 out of context, 409 logic cells after packing
against 429, and 308 flip-flops against 302.

| Whole design | b886271 | 02c6501 |
|---|---|---|
| LUT4 | 38,312 | 38,201 |
| CCU2C | 7,998 | 7,896 |
| TRELLIS_DPR16X4 | 1,560 | 1,559 |
| TRELLIS_COMB after packing | 67,276 | 66,867 |
| TRELLIS_FF | 55,140 | 54,832 |

```
Info: 	              DP16KD:     194/    208    93%
Info: 	          TRELLIS_FF:   54832/  83640    65%
Info: 	        TRELLIS_COMB:   66867/  83640    79%
Info: 	        TRELLIS_RAMW:    1559/  10455    14%
```

### Where the rest goes

The remaining 593 LUT4 over the target are not in any one block. In the
streamer the cell-bound check is still about 250 LUT4 (nine 28-bit carry
chains, three of them the lower-bound accumulators), for the reason given in
What failed above. In the controller, a copy without the request multiplexer of
the five clients was 156 LUT4 smaller before the lengths were cut, and one
without the write data multiplexer 113 smaller. The row compares of the current
and the next access in every bank are the largest block left by gate count.
The window and home clients never write, so in the whole design synthesis
removes part of the write multiplexer, and the unit figure overstates the
controller's share of the device. The need order keeps ten-bit counters and
compares for its walk, scan and arrival count, and the far pool accounting of
the home gatherer keeps five 11- and 12-bit chains. No change was found for any
of these that was estimated to save more than about 30 LUT4, so they were left.

### Runs and checks

`make -C tests/rtl/mem test` passed on 02c6501: the model tests, both
controller seeds, the 16 streamer runs and all 28 planted faults. The two
planted timing faults and the home-records fault were moved onto the lines that
replaced theirs, with the same change. `make -C tests/rtl/mem lint`, `make
lint` and `make four-state` passed. The full-size dense box
(`make -C tests/rtl/mem streamer-full`) was run on both commits:

```
b886271: step: grid 8x8x8, 24000 atoms, 576 residences, 576 loads of 713 cycles on average, 639304 cycles, 30976 activates
02c6501: step: grid 8x8x8, 24000 atoms, 576 residences, 576 loads of 713 cycles on average, 639304 cycles, 30976 activates
```

The step and load times are the same, so the SDRAM budget of Rates and the
streamer's figures in Memory controller and streamer hold as before. `make top-test`
passed all 16 short top-level tests on 02c6501.

`make plant` passed on the synthesized netlist of 02c6501, its four planted
faults each caught. Those faults lie outside `rtl/mem`.

After the merge a simulation-only check was added to the controller: a
request longer than 1,023 words stops the simulation with an error. Every bench
that runs the controller carries it (memory benches and the top-level tests),
and the controller test runs one 1,024-word read that must be stopped. No
bench raised it in its normal runs.

Hold is not reported by this flow, and the full device was synthesized and
packed but not placed. The first controller commit, 435e316, does not
elaborate in Icarus (a part select of a loop-indexed port), which f5ce255
fixes. The area of each cut was measured with Yosys alone. Besides the two
commits above, the tree of 4fa838c was placed on seeds 1 to 3 before its
comments were written, at 1,165 and 2,542 LUT4: the controller reached 138.0,
154.8 and 144.3 MHz and the streamer 154.1, 151.5 and 156.9 MHz.
