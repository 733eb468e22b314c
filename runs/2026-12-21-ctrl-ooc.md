# Control units out of context

The message engine (`step_control`, with `force_sender` and `region_commit`) and the management unit (`mgmt`, with `flash_engine` and `mdio_master`) were each synthesized with `synth_ecp5 -nowidelut` and placed and routed alone through `flow/ooc.sh` (`--placer static`), at a third above their clocks: 133 MHz for `step_control` on sdram_clk and 67 MHz for `mgmt` on mgmt_clk. The figures come from `make -C tests/rtl/ctrl ooc SEEDS="1 2 3" UNITS=step_control` and `make -C tests/rtl/ctrl ooc UNITS=mgmt`, one job at a time, each seed of `step_control` taking about four minutes. Every run meets its target.

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| step_control | 1 | 135.9 MHz | frame scan pointer through the distributed RAM of the final-record counts to `scan_hit`, 7.36 ns (1.65 logic, 5.70 routing) |
| step_control | 2 | 137.7 MHz | registered label match through the message decode to the answer handshake, 7.26 ns (2.21 logic, 5.05 routing) |
| step_control | 3 | 134.3 MHz | register address through the local register read mux to `local_read`, 7.45 ns (1.65 logic, 5.79 routing) |
| mgmt | 1 | 130.8 MHz | FLASH_DATA offset compared with NEXT in `flash_engine`, to the enables of NEXT, 7.64 ns (2.55 logic, 5.09 routing) |

```
ok clk: achieved 135.9 MHz, target 133.0 MHz
ok clk: achieved 137.7 MHz, target 133.0 MHz
ok clk: achieved 134.3 MHz, target 133.0 MHz
ok clk: achieved 130.8 MHz, target 67.0 MHz
```

## Utilization

| Resource | step_control | mgmt | Both | Plan |
|---|---|---|---|---|
| LUT4 | 4,238 | 1,620 | 5,858 | |
| CCU2C | 655 | 218 | 873 | |
| TRELLIS_COMB (nextpnr) | 6,898 | 2,162 | 9,060 | 1,800 LUTs |
| TRELLIS_FF | 2,945 | 938 | 3,883 | |
| TRELLIS_RAMW (distributed RAM) | 167 | 0 | 167 | |
| DP16KD | 1 | 0 | 1 | 2 |

The flash data FIFO of `control.sv` adds one DP16KD (256 x 32), so the EBR count is the plan's 2. The table FIFO and the other crossings of `control.sv`, and `count_relay`, were not part of these runs.

The LUT count is five times the plan's 1,800, a figure from the customer's table with no breakdown behind it. Synthesized alone, `force_sender` takes 832 LUT4 and 117 distributed RAM blocks (the cell table, the final-record count and sent bit of every frame, and the 16-record reorder buffer), `region_commit` 575 LUT4 (byte-serial CRC-32, setup checks, topology walk and table copy) and `flash_engine` 526 LUT4. The rest of `step_control`, about 2,800 LUT4, is the message decode and its state machine, the header pass, the reply builder with its destination and payload registers, the local register read mux and seven 32-bit counters. The rest of `mgmt`, about 1,000 LUT4, is the register file with four counters, the PHY policy and the link report. The largest saving left is one shared incrementer for the counters of each unit, as `eth_rx` has, worth about 300 LUTs.

## Failed runs and fixes

The first run of `step_control` reached 55.7 MHz. Its worst path, 17.95 ns, started at the unregistered output of the cell-table EBR, split the cell into its two frames, read and rewrote the final-record count of the frame in the same cycle, compared the count with the frame size, decided to send the frame and drove the clock enables of the transmit state. Every stage of that chain now has a register. The EBR output and the split are registered, the count is read in one cycle and written in the next, and the scan looks a frame up in one cycle and takes it in the next.

Each later run moved the worst path to the next long chain, which was cut the same way. The message checks (the length that the type calls for, the version and the label) are registered before the message is decoded. The cell-count pass takes each byte from the ring a cycle before it checks it, and compares the byte with the records still to come instead of adding and comparing. FIRST divided by 121 uses a shifting divisor, and the checks of the position frame are registered during the division. The arrival map has a read port for the frame being checked and one for FIRST_MISSING, and its writes, like those of the header pass into the frame tables, land a cycle late so that the range of the index is registered. The step header, load range and region checks, the conditions for DONE, ABORTED and RESET, the local register read and the chunk size of the force reads are all registered a cycle before they are used. Quick runs with the heap placer were used between the recorded runs and are not listed.

| Run | Change | COMB | Fmax, seeds 1, 2, 3 |
|---|---|---|---|
| 1 | first RTL | 6,465 | 55.7, failed |
| 2 | registered cell table and frame-count updates, two-phase scan, registered message checks and pass, shifting divisor, two arrival read ports, registered header checks and emission conditions | 6,874 | 128.7, failed |
| 3 | local register read registered, sent bit written a cycle late | not kept | 128.1, failed |
| 4 | writes of the header pass and the load range checks registered | 6,860 | 133.7, 135.0, 132.4 (seed 3 failed) |
| 5 | chunk size of the force reads registered | not kept | 125.9, 133.4, 125.5 (seeds 1 and 3 failed) |
| 6 | region and flash part checks registered | 6,898 | 135.9, 137.7, 134.3 |

Run 5 lost on seeds 1 and 3 on paths from the header words through the region compare into the message decode, which run 6 registered. The swing between seeds of runs 4 and 5 is as large as the change between them, so the margin of 1.3 MHz on seed 3 of the last run is small. `mgmt` met 67 MHz on its first run, at 130.8 MHz, and its later changes did not touch its worst path.

## Not checked

Out of context there are no I/O cells, so only register-to-register paths were timed, and hold was not reported by this flow. The full device takes back part of the third that the target adds. The SPI and MDIO pin timing of `mgmt` (SCK at 25 MHz with MISO taken at the rising edge) depends on board and flash figures that the flash document assumes and that were not checked here.

## Review fixes and shared counters

The fixes for the table commits after a core reset, the signed `TABLE_EXP` and `FORCE_SHIFT` fields and the bound of the far lists added 142 TRELLIS_COMB and 38 flip-flops to `step_control`, and both seeds then missed 133 MHz (run 7). The worst path of seed 1 ran from `request_address` through the local register read mux to `local_read`, and that of seed 2 from the message words through the position frame checks to `arrival_slot`.

The seven 32-bit counters of the message engine each had an incrementer and a write mux of their own. They now live in distributed RAM, entry k at bits 2:0 of the address plus 5, and one incrementer serves the pending counters one at a time, lowest first. A pending bump waits at most eight cycles and no counter is bumped twice in that time, because each counts at most one event a message. A host write in the cycle of a service puts that service back in the queue. This removed 96 CCU2C, 316 LUT4 and 212 flip-flops for 16 more RAMW (run 8). The local register read then decodes address bits 6:0 and clears the hit when a higher bit is set, which brought both seeds back over the target (run 9).

The force-frame reader already held its requests within its 16-record buffer, asking for eight records only when eight were free, so the SDRAM read side was not changed. The testbench now checks every force read against the room left in that buffer.

| Run | Change | COMB | FF | RAMW | Fmax, seeds 1, 2 |
|---|---|---|---|---|---|
| 6 | as recorded above | 6,898 | 2,945 | 167 | 135.9, 137.7 |
| 7 | table commits cleared by a core reset, signed setup fields, far list bound | 7,040 | 2,983 | 167 | 126.0, 125.3 (both failed) |
| 8 | counters in distributed RAM behind one incrementer | 6,604 | 2,771 | 183 | 131.1, 131.9 (both failed) |
| 9 | local register read on address bits 6:0 | 6,601 | 2,771 | 183 | 134.0, 136.0 |

```
ok clk: achieved 134.0 MHz, target 133.0 MHz
ok clk: achieved 136.0 MHz, target 133.0 MHz
ok clk: achieved 135.4 MHz, target 133.0 MHz
```

The third line is seed 3 of run 9.

In run 9 the worst path of seed 1 starts at `far_pointer` in `region_commit`, 7.46 ns (1.84 logic, 5.63 routing), and that of seed 2 runs from the frame scan pointer through the sent-bit RAM of `force_sender` to `scan_hit`, 7.36 ns (1.84 logic, 5.52 routing). The margin is under a megahertz on seed 1, about the size of the swing between seeds seen in runs 4 and 5.

The LUT count stays well above the plan's 1,800. The header and destination registers, the reply builder and the frame tables of `force_sender` are the largest parts left. `mgmt` was not run again, because none of its files changed.

The fault table of the control testbench gained one row for each new check, and the rows whose lines changed were moved with them. Only those rows were planted for this record, and each was caught. No check forces a host counter write into the cycle in which its counter is being served, so that case was not exercised.

## Area cut

In the synthesis of run 9, `step_control` had 4,001 LUT4, 583 CCU2C and 183 TRELLIS_DPR16X4 blocks, and nextpnr packed them into 6,601 cells. Each part was then synthesized alone with `synth_ecp5 -nowidelut -noflatten` to see where they went. The 183 blocks were the largest single cost. `force_sender` alone took 117 of them: the final-record counts of the 272 frames in two copies, because the cell events and the frame scan each had a read port, the sent bits in 17 more, and the 16-record buffer in 32. The arrival map of `step_control` took 34, again two copies for its two read ports, the three 128-bit sender registers needed a three-way select for replies and a copy at every accept and abort, and the seven counters had two read ports as well.

The frame counts, the arrival map and the record buffer now sit in three DP16KD blocks, each port read through a register. A sent frame is marked by a count of 0x7F, which no frame reaches, so the sent bits are gone. The frame scan takes four cycles a frame instead of two and the FIRST_MISSING walk three instead of two. A write on one port to the entry that the other port reads in the same cycle is passed on to the reader, because the block RAM returns either value there (the memories carry `no_rw_check`). The record buffer is read every cycle at the word to be sent next, and a record is offered a cycle after its last word lands. The sender words of the message being read, the attempt and the aborter share one 16 x 32 distributed RAM of four slots. A new message takes a slot that neither the attempt nor the aborter holds, and the transmit owner picks the read address. The counters have one read port, which the host takes in P_LOCAL.

Smaller cuts were made where a carry chain did the work of a few LUTs. The geometry multiply shifts its multiplier out of the low half of the product with a 28-bit adder instead of a 54-bit one, and the box edge bound is tested on the product bits. The load range checks compare 21 bits, FILTER_RC2 is bits 48:30 of RC2 plus one when bits 29:0 are nonzero, and the region offsets of `region_commit` are merged with the base by an or. In `mgmt` the registers are decoded on address bits 6:0 with one test of the higher bits, the flash CRC takes one bit a cycle in the eight cycles after each byte, and the FLASH_BEGIN and sector bounds are tests of address bits. Nothing that the protocol, register, flash or interface chapters describe changed, and no port of `step_control` or `mgmt` changed. The internal ports of `force_sender` lost `destination` and gained `sender_index` and `sender_word`.

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| step_control, run 9 | 6,601 | 2,771 | 183 | 1 | 0 |
| step_control, now | 4,817 | 2,362 | 32 | 4 | 0 |
| mgmt, run 1 | 2,162 | 938 | 0 | 0 | 0 |
| mgmt, now | 2,070 | 950 | 0 | 0 | 0 |
| both, before | 8,763 | 3,709 | 183 | 1 | 0 |
| both, now | 6,887 | 3,312 | 32 | 4 | 0 |
| target | 4,000 (2,900 and 1,100) | | | | |

In the table of parts, the rest of each unit is its flattened total less its parts synthesized alone, so logic merged across a boundary is not attributed exactly.

| Part | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| force_sender, before and now | 837, 444 | 106, 106 | 117, 0 | 311, 334 | 1, 3 |
| region_commit, before and now | 637, 625 | 139, 119 | 8, 8 | 580, 582 | 0, 0 |
| rest of step_control, before and now | 2,527, 2,170 | 338, 300 | 58, 24 | 1,880, 1,446 | 0, 1 |
| flash_engine, before and now | 543, 500 | 93, 72 | 0, 0 | 295, 307 | 0, 0 |
| mdio_master, unchanged | 63 | 10 | 0 | 67 | 0 |
| rest of mgmt, before and now | 1,014, 1,023 | 115, 115 | 0, 0 | 576, 576 | 0, 0 |

Of the 1,784 cells that `step_control` lost, 762 are LUT4 and 116 carry cells, and the other 906 went with the 151 distributed RAM blocks, about six cells a block. The three new DP16KD blocks bring the EBRs of the control units to five with the flash FIFO of `control.sv`, against the plan's two. The full device had 26 EBRs spare.

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| step_control | 1 | 136.3 MHz | message processor to a clock enable of the reply registers, 7.34 ns (1.84 logic, 5.50 routing) |
| step_control | 2 | 144.4 MHz | counter service index through the counter RAM and its incrementer to the RAM write data, 6.93 ns (2.26 logic, 4.67 routing) |
| mgmt | 1 | 148.6 MHz | `update_next` in `flash_engine` through the FLASH_DATA order checks to the enable of the answer code, 6.73 ns (2.49 logic, 4.23 routing) |
| mgmt | 2 | 146.8 MHz | registered link report to the enables of the policy state, 6.81 ns (1.84 logic, 4.97 routing) |

```
ok clk: achieved 136.3 MHz, target 133.0 MHz
ok clk: achieved 144.4 MHz, target 133.0 MHz
ok clk: achieved 148.6 MHz, target 67.0 MHz
ok clk: achieved 146.8 MHz, target 67.0 MHz
```

### Failed runs and fixes

Yosys refused the first dual-port frame count memory with `no valid mapping found for memory force_sender.final_count`, because each port's read of an entry that the other port writes in the same cycle must return the old value by default, and the DP16KD cannot promise that. The memories were marked `no_rw_check` and the collision is resolved by the bypass. The arrival map first took two DP16KD, because its port A write and read used different address signals. They now share one.

With the senders in distributed RAM and the arrival map in block RAM, both seeds missed (132.2 and 132.7 MHz, 5,271 cells). The worst path of seed 1 ran from `new_table_exp` in `region_commit` through the table-top compare of the SETUP check to the enables of the setup registers. The check is now registered in SETUP_CHECK and taken in SETUP_TAKE, and the next run reached 140.7 and 137.9 MHz. A running SDRAM address for the force reads, kept with the scan instead of formed from the frame and the records requested, grew `force_sender` from 444 to 464 LUT4 and was not kept.

Three plants of the control testbench then went uncaught. FIRST_MISSING walked on only after a look-up without a write in its read cycle, so an arrival bit set early, during P_STORE, stayed hidden until the store ended. The bypass replaced that repeat and the plant is caught again. The testbench sent every message from one host, so a force frame addressed to the aborter went unnoticed once the aborter no longer had a register cleared by reset. The held-abort case now sends its ABORT from a second host and checks that the answer goes there, which catches the plant. In the full fault run of the control testbench, 123 of the 124 plants were caught. The one missed was the unknown-address plant of `mgmt`, because its only address (0x099) is now refused by the test of bits 15:7, not by the case. The check now reads 0x005, 0x099 and 0x0C1, whose bits 6:0 name MAC_LOW, and a new plant removes the test of the high bits. Both plants are caught.

### Target missed

Both units meet their clocks, but the area target is missed. The two units take 6,887 cells against 4,000, `step_control` 4,817 against 2,900 and `mgmt` 2,070 against 1,100. What is left in `step_control` is mostly logic rather than storage. Removing the register read mux alone in a trial synthesis took away 369 LUT4 and 16 RAM blocks (the counters, which nothing else reads), and removing the reply payload as well took away 777 LUT4 in all. `force_sender` and `region_commit` take about 660 and 910 cells. In `mgmt` the register read mux and the state that only the host reads cost about 600 LUT4 and 64 carry cells in the same kind of trial. Moving the counters and the host-written registers of `mgmt` into a distributed RAM was worked out at about 60 cells less after the pending increments and the port sharing that it needs, and was not built. Reaching the target needs a different structure for the reply builder and both register files, for example one register RAM in each unit behind one read port with the live status fields read apart, and it was not attempted here.

### Not checked

Hold is not reported by this flow, and there are no I/O cells, so the paths from `tx_ready` through the sender RAM read address and from the record buffer to `tx_data` were not timed. No check forces a port A write into the cycle of a port B read of the same entry. In a count made with a copy of the RTL that prints each bypass, the control testbench made the frame scan bypass 75 times and the FIRST_MISSING bypass 30 times in a read cycle, and it passed, but Verilator returns the old entry where the device may return anything, so the value the bypass replaces was never wrong in simulation. The longer frame scan and FIRST_MISSING walk were not measured for their effect on the step rate, which the first force frame of a step and the position frame flow can feel by a few cycles a frame.

## Register RAM of mgmt

The register file of `mgmt` was rebuilt around one 16 x 32 distributed RAM with one read port. It holds the seven host-written words (`MAC_ADDRESS_HIGH`, `MAC_ADDRESS_LOW`, `IP_ADDRESS`, `PHY_CONTROL`, `PHY_DOWNSHIFT`, `MDIO_COMMAND`, `MDIO_DATA`) and the four receive counters, at an entry formed from bits 5, 4, 2, 1 and 0 of the address. The flops that the PHY policy, the host MDIO access and the delayed address copy to the MAC use are kept beside the RAM and written with it, so the RAM replaces the read mux and the four counter registers, not the flops. The RAM is read asynchronously, so the answer still leaves in the cycle after the request is taken, as before.

After every reset of the mgmt domain the RAM is filled with the reset values, one word a cycle, and register requests wait in the crossing for those 16 cycles. Flash commands are not held. Counter increments go into a 13-bit pending sum per counter, and one 32-bit adder folds one sum a cycle into its word whenever no request holds the port. A bus access takes the port in at most every other cycle, so each counter is served at least once in eight cycles after the fill, and 13 bits hold the largest increments of the 24 cycles of a fill and a wait. A read of a counter adds its pending sum through the same adder, and a host write clears the sum together with the increment of its own cycle, so every read and write answers with the value and code that the flops gave.

The testbench now reads `MAC_ADDRESS_LOW` and `PHY_CONTROL` from the first cycle after reset, writes `RX_FULL` in the cycle of an increment, and drives the largest increments in every cycle for 60 cycles from a reset while it reads `RX_FULL`, so that a pending sum that wrapped would show. The fault table has a row for each, the last one cutting the sums to 8 bits. The rows of the masked `MAC_ADDRESS_HIGH` write and of the `RX_FULL` byte follow their rewritten lines into `write_mask` and the increment assignment. A new Icarus check in the control tests reads every address of the mgmt map from the first cycle after reset and again after increments and a write, and it fails on any unknown answer or output. A copy of `mgmt` that skips the fill must fail it, and does.

`step_control` was not changed. Trial syntheses of its current RTL with `-cmp2softlogic` show where its cells are:

| Trial | TRELLIS_COMB | Saved |
|---|---|---|
| as committed | 4,642 | |
| counters never read by the host | 4,436 | 206 |
| no local register read at all | 4,123 | 313 more |
| no reply payload in the transmit words | 3,743 | 380 more |

Its local registers are not host-written words. They are the grid, cell edges and setup values that the engine drives to the core on parallel ports and checks messages against, so a RAM copy needs a write path about as wide as the read mux it replaces. A count for the setup and geometry values, in two banks so that a refused header or commit keeps the old ones, gave about 60 cells saved, and it was not built. The payload words are captured when a reply is built because `frames_sent` and the register answer change before the reply leaves, so building the reply from a template at transmit time would move the mux rather than remove it. Reaching 2,900 needs a different split between the message engine and the core, not a new register file.

| Unit | Synthesis | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| mgmt, before | `-cmp2softlogic` | 1,578 | 182 | 2,020 | 950 | 0 |
| mgmt, now | `-cmp2softlogic` | 1,404 | 162 | 1,858 | 881 | 8 |
| mgmt, before | out of context | 1,586 | 197 | 2,070 | 950 | 0 |
| mgmt, now | out of context | 1,364 | 177 | 1,860 | 881 | 8 |
| step_control, unchanged | `-cmp2softlogic` | 3,264 | 457 | 4,642 | 2,362 | 32 |
| step_control, unchanged | out of context | 3,256 | 527 | 4,842 | 2,362 | 32 |
| both, now | out of context | 4,620 | 704 | 6,702 | 3,243 | 40 |
| target | | | | 4,000 (2,900 and 1,100) | | |

The out-of-context flow synthesizes without `-cmp2softlogic`, unlike the `synth` target, which is why the two rows of each unit differ. The 4,842 cells of `step_control` are 25 more than the area cut recorded, because the fix that lets the core drop its step when an sdram reset holds its crossings was merged into its RTL after that run. Of the 210 cells that `mgmt` lost out of context, the four counter adders (64 carry cells) and their load muxes gave way to one 32-bit adder and four 13-bit pending sums (44 carry cells), and the read mux lost eleven 32-bit words. The eight TRELLIS_DPR16X4 of the RAM, the write data select and the fill took part of the saving back.

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| mgmt | 1 | 131.3 MHz | `filling` through the bus access and the pending-sum select into the counter adder, then the read mux to `answer_data`, 7.61 ns (2.22 logic, 5.00 routing) |
| mgmt | 2 | 135.6 MHz | `update_next` in `flash_engine` to the answer code, 7.37 ns (1.62 logic, 5.36 routing) |
| step_control | 1 | 136.8 MHz | message processor through the `DONE` emission conditions to a clock enable of the transmit words, 7.31 ns (1.48 logic, 5.84 routing) |
| step_control | 2 | 141.2 MHz | counter service index through the counter RAM and its incrementer to the RAM write data, 7.08 ns (2.37 logic, 4.71 routing) |

```
ok clk: achieved 131.3 MHz, target 67.0 MHz
ok clk: achieved 135.6 MHz, target 67.0 MHz
ok clk: achieved 136.8 MHz, target 133.0 MHz
ok clk: achieved 141.2 MHz, target 133.0 MHz
```

### Failed runs and fixes

The first RAM version failed `receive counters count` in the mgmt testbench. It read `RX_FRAMES` a few cycles after two increments and got 3 instead of 4, because the second increment still waited in its pending sum. The read now adds the pending sum of the counter it names, through the adder that the service uses, and the check passes without a change to the testbench.

In the full fault run of the control testbench, 126 of the first 127 rows were caught and every check was seen failing. The other row, the abort end that waits for the streamer, no longer found its line, because the core-reset fix had added `core_held` to it. The row now follows the line and is caught, and so is the row added afterwards for the increments in every cycle, so all 128 rows are caught.

### Target missed

Both units meet their clocks, and the area target is missed again. The two units take 6,702 cells against 4,000 out of context, `mgmt` 1,860 against 1,100 and `step_control` 4,842 against 2,900. The rest of `mgmt` is the flash engine (500 LUT4 and 72 carry cells alone), the PHY policy and link report, four timers and the read mux of `MDIO_STATUS` and the flash registers, which are flops of the flash engine that it uses itself. Taking the flash and MDIO status words out of the read mux in a trial saved 73 cells, less than a second RAM would cost.

### Not checked

The path from `request_data` through the RAM and the adder to `answer_data` starts at a port, so it was not timed out of context. In the device it starts at the held word of the register crossing, which is stable before the request is seen. The four-state run of the top level makes no register access, so the fill is shown only by the Icarus check of `mgmt` alone and the Verilator testbench. The interface chapter gives no outcome for a counter write in the cycle of an event that it counts. `mgmt` keeps the written value and drops that cycle's increment, as the flops did, while the counters of `step_control` apply a bump after a write in its service cycle.

## Counter handshake, narrower flash offsets and a serial table bound

The two units were first synthesized alone again with the flow of `flow/ooc.sh`, which now maps constant compares to logic, and packed with nextpnr. At the tree of b886271 they take 4,642 and 1,858 cells, 6,500 in all. Trial syntheses, each removing one part, showed where the cells were. In `mgmt` the four 13-bit pending sums of the receive counters and their adders took 202 cells, and the 24-bit offset compares and adders of `flash_engine` about 190 in separate trials. In `step_control` the geometry checks took 292, the SETUP bound against the top of the table 236, the local register read 505 with the counters behind it, the byte CRC of the commit read-back 169 and the status progress words 166.

These were cut:

- The receive increments now stay in their crossing until `mgmt` has added each nonzero lane to its counter, one lane in every cycle that the bus leaves the RAM free. `count_relay` on the rx side already keeps counting while a word waits, so the pending sums of `mgmt` were a second copy of the same counters. `mgmt` gained the `counts_ready` port, which `control.sv` gives to the crossing.
- `flash_engine` keeps LENGTH and NEXT in 1 KiB blocks within the 2 MiB slot (12 bits) and its program address in pages (13 bits). Every compare and adder of the update uses those bits. FLASH_LENGTH, FLASH_NEXT and the flash answer read as before.
- `region_commit` tests RC2 against 2^(k0 + 8) one bit a cycle, 49 cycles at a SETUP commit, instead of forming the power of two and a 50-bit compare.
- The status words of `DONE` and `PROGRESS` after the code are read from the live counts and flags as the message leaves, so the reply holds two payload words instead of four. The protocol chapter says so. No message is taken and no attempt starts or ends while a reply waits, so only `FRAMES_SENT` of a `PROGRESS` answer can differ, by the force frame it waited behind.
- The counters of the message engine moved into `event_counters` without a change of cost, for the counter rule below. Their host read now leaves through a register, and the register read takes one more cycle (`P_LOCAL_READ`), because seed 1 missed 133 MHz by 0.1 MHz on the path from the register address through the counter RAM to `local_read` without it.

The figures below come from `make -C tests/rtl/ctrl -j4 ooc SEEDS="1 2"` on commit c7027e3.

| Unit | Synthesis | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|
| step_control, b886271 | out of context | 3,264 | 457 | 4,642 | 2,362 | 32 | 4 |
| step_control, now | out of context | 3,148 | 435 | 4,482 | 2,307 | 32 | 4 |
| mgmt, b886271 | out of context | 1,404 | 162 | 1,858 | 881 | 8 | 0 |
| mgmt, now | out of context | 1,195 | 116 | 1,541 | 808 | 8 | 0 |
| both, b886271 | | 4,668 | 619 | 6,500 | 3,243 | 40 | 4 |
| both, now | | 4,343 | 551 | 6,023 | 3,115 | 40 | 4 |
| target | | | | 4,000 | | | |

The pack-only steps on the way, with the same synthesis, were 1,858 to 1,746 cells for the flash offsets and 1,746 to 1,541 for the counter handshake in `mgmt`, and 4,642 to 4,536 for the serial bound with `event_counters`, 4,484 with the live progress words and 4,482 with the registered counter read in `step_control`.

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| step_control | 1 | 135.0 MHz | register address through the local register read mux to `local_read`, 7.41 ns (1.65 logic, 5.75 routing) |
| step_control | 2 | 137.9 MHz | registered `axis_bad` through the message processor to a clock enable of the reply registers, 7.25 ns (1.84 logic, 5.42 routing) |
| mgmt | 1 | 111.8 MHz | a lane of the counts word through the RAM address to the RAM write data, 8.94 ns (2.71 logic, 6.24 routing) |
| mgmt | 2 | 112.5 MHz | registered link report through the policy to a flop enable, 8.89 ns (2.38 logic, 6.51 routing) |

```
ok clk: achieved 135.0 MHz, target 133.0 MHz
ok clk: achieved 137.9 MHz, target 133.0 MHz
ok clk: achieved 111.8 MHz, target 67.0 MHz
ok clk: achieved 112.5 MHz, target 67.0 MHz
```

`mgmt` lost about 20 MHz against its last run, because the lane select of the counts word now feeds the RAM address in the cycle it is served. It keeps 45 MHz over its target.

### Review rows closed

The policy timer of `mgmt` was sized from `PHY_START_CYCLES`, so the shortened times of the testbench, with `POLL_CYCLES` at 2,000, polled every 464 cycles of wait instead of 2,000. It now takes the width of the longest of the reset hold, the start wait and the poll period. The testbench measures the gap between reads of register 1, and a plant of the old sizing fails it (design review S26).

A host write to a counter in the cycle of an event that it counts now keeps the written value in both units, and the event is not counted (design review S31). The interface chapter states it. The message engine handles step messages one at a time, and no register write is taken while an attempt is held, so no sequence of messages makes a write meet a bump at its ports. The collision can only happen between the counters and their single incrementer, so it is checked by a testbench of `event_counters` alone, which writes a counter in the cycle of its bump and in the cycle after. A plant that queues the bump again after the write fails it, as does one that keeps the bump of the write's own cycle.

### Failed runs and fixes

The first run of this round missed 133 MHz on seed 1 of `step_control` at 132.9 MHz, on the path from `request_data` through the read address of the counter RAM and the local read mux to `local_read`, 7.53 ns. The counter read now has its own register, and the next run reached 135.0 and 137.9 MHz. Icarus refused a bit select of a concatenation in the serial bound, which was then written through a named 64-bit vector.

### Target missed

Both units meet their clocks, and the area target is missed a third time: 6,023 cells against 4,000, `step_control` 4,482 and `mgmt` 1,541. The cuts of this round saved 477 cells (7%). The largest parts left in `step_control` are the geometry checks (about 290 cells in a trial), the local register read (about 190 for the setup and geometry words alone), the commit CRC (about 170), the force frame header words (about 125), the cell count pass (about 110) and the division of FIRST by 121 (about 100). Nothing in these can go without moving work out of the message engine, for example the geometry checks to the host or the core, or building the engine around a narrow serial datapath. In `mgmt` the flash engine keeps about 570 cells and the read mux of the live registers about 100.

### Not checked

In the full fault run of the control testbench, rows 0 to 39 were caught except rows 23 and 40, whose anchors had not followed the rewritten lines of the `DONE` and `PROGRESS` payloads. Both now follow those lines and are caught when planted alone. The rows of the changed lines and the new rows (the `mgmt` counter and flash rows, the serial bound, the poll period and the `event_counters` rows) were planted alone and caught. Rows 41 to 134 of the full run had not finished when this record was written. After the last RTL change, the unit testbenches, `make lint`, `make four-state` and the 16 short top-level tests passed. `make plant`, the top-level netlist runs and the full-device pack were not run. Sharing the header generator of force frames and replies, a serial counter incrementer and a search for the frame index were worked out but not built, at an estimated 70, 65 and 50 cells.

## Shared header words and counts without a reset

This round started from commit 0775cb2, whose `step_control` and `mgmt` are those of c7027e3, at 4,482 and 1,541 cells. Each change below was packed alone with the synthesis of `flow/ooc.sh` (`synth_ecp5 -nowidelut -cmp2softlogic`, then `nextpnr-ecp5 --out-of-context --pack-only`), run through the unit testbenches, and the fault rows of its lines were planted.

Three cuts had been worked out in the last round. One was built as planned. Words 0 to 6 of a force frame (length, destination, type and label) now come from the reply builder of `step_control`, and `force_sender` keeps only FIRST and COUNT and its records, which saved 21 cells against the estimated 70. The search for the frame index was built twice and not kept. Stepping a sum by 121 up to FIRST packed into 4,501 cells and taking 121 from FIRST until nothing is left into 4,499, against 4,482 with the shifting divisor, because the divisor is already a 16-bit subtractor and a shift register and the search adds a frame counter. It would also have taken up to 271 cycles a frame instead of ten. The serial counter incrementer was not built. The 32-bit adder of `event_counters` is 39 cells and its write select 34, so the estimated 65 is close to all that can be saved, before the sequencer that a serial increment needs.

The geometry checks and the cell-count pass already took one multiplier bit and one count byte a cycle, so there was no parallel work left to serialize in them. Their cost was in the load selects and a second running count:

- The multiplicand of the geometry product comes through the axis select, and NX is placed in `cell_total` when the header is decoded, so NX NY and its product with NZ take the same path as the edges.
- The product, the step counts of the header checks, the word index of a message (now four bits) and the running counts of the pass have no reset. Each is set by the state before its use, and the clear or set then maps to the flop's own reset input instead of a LUT on each bit. The same was done for the read-back CRC and the item and word counts of `region_commit`, the record counts of a force frame in `force_sender`, and the read-back CRC and erase, drain and page counts of `flash_engine`. The clocks chapter lists them.
- The pass tests the running sum against RECORDS instead of keeping the records left, and stops taking bytes after the byte of cell 511 instead of counting the bytes taken.
- The far-list bound of `region_commit` compares the words left above the pointer with the length, which is below 32, instead of adding and comparing 20 bits.
- `flash_engine` takes the FLASH_DATA offset against NEXT, and NEXT against LENGTH, each from one subtraction, where separate equal and less-than compares stood before.

The changes add no cycle to any reply, refusal or commit, so the protocol, register, interface and flash chapters are unchanged. A sum beyond RECORDS is now found a step late, and it is taken ahead of the next cell's own tests, so the first bad cell and its code are those the protocol gives.

| Step | Commit | step_control | mgmt |
|---|---|---|---|
| start | 0775cb2 | 4,482 | 1,541 |
| one header generator for replies and force frames | 840ab8c | 4,461 | |
| geometry operands, pass without its room and byte counts | b802ced | 4,409 | |
| counts without a reset, far-list bound, flash subtractions | b343b05 | 4,275 | 1,490 |
| message, header and flash counts without a reset | 82e7b6d | 4,242 | 1,486 |
| sum beyond RECORDS registered (timing fix below) | e2280bf | 4,247 | 1,486 |

Alone, `region_commit` went from 843 to 775 cells, `force_sender` from 730 to 619 and `flash_engine` from 628 to 549.
| words left of the read-back counted down (timing fix below) | 8a94f5c | 4,257 | 1,486 |

The figures below come from `make -C tests/rtl/ctrl ooc SEEDS="1 2"`, with `mgmt` on commit 82e7b6d (no file of `mgmt` changed after it) and `step_control` on 8a94f5c through `flow/ooc.sh` with the same arguments.

| Unit | Commit | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|
| step_control, before | 0775cb2 | 3,148 | 435 | 4,482 | 2,307 | 32 | 4 |
| step_control, now | 8a94f5c | 2,969 | 417 | 4,257 | 2,320 | 32 | 4 |
| mgmt, before | 0775cb2 | 1,195 | 116 | 1,541 | 808 | 8 | 0 |
| mgmt, now | 82e7b6d | 1,136 | 118 | 1,486 | 808 | 8 | 0 |
| both, before | | 4,343 | 551 | 6,023 | 3,115 | 40 | 4 |
| both, now | | 4,105 | 535 | 5,743 | 3,128 | 40 | 4 |
| target | | | | 4,000 | | | |

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| step_control | 1 | 134.5 MHz | a flop of the message processor through the stage decode to a flop enable, 7.43 ns (1.84 logic, 5.60 routing) |
| step_control | 2 | 134.5 MHz | the same kind of path, 7.44 ns (1.84 logic, 5.60 routing) |
| mgmt | 1 | 123.9 MHz | the counts handshake through the counter add to the write data of the register RAM, 8.07 ns (2.86 logic, 5.20 routing) |
| mgmt | 2 | 120.1 MHz | the bus handshake to the write data of the register RAM, 8.32 ns (2.71 logic, 5.62 routing) |

```
ok clk: achieved 134.5 MHz, target 133.0 MHz
ok clk: achieved 134.5 MHz, target 133.0 MHz
ok clk: achieved 123.9 MHz, target 67.0 MHz
ok clk: achieved 120.1 MHz, target 67.0 MHz
```

### Trials

Removal trials, each packing a unit with one part taken out, show where the cells left are. Those of `step_control` were made on 840ab8c (4,461 cells) and those of the parts alone on 0775cb2.

| Part taken out | Unit | Cells saved |
|---|---|---|
| geometry checks, with the product and the grid tests | step_control | 317 |
| the product compare of the geometry checks alone | step_control | 87 |
| local register read of the setup and geometry words | step_control | 185 |
| `event_counters` | step_control | 144 |
| far-list bound | region_commit, 843 | 68 |
| bit select of the SETUP bound | region_commit | 45 |
| byte CRC of the read-back | region_commit | 20 |
| read-back CRC | flash_engine, 628 | 78 |
| FLASH_DATA offset checks | flash_engine | 74 |
| load of the byte count of a transaction | flash_engine | 26 |

These set the limits of what was not built. A compare of the geometry product one bit a cycle needs RC2 one bit a cycle, and a 49-way select costs about what the 54-bit compare does. The byte CRC of a commit is only 20 cells, and one bit a cycle would take 32 cycles a word, more than the 0.2 us a word that the host allows a LOAD_COMMIT. A LUT RAM copy of the setup and geometry words must be written both from the SETUP read-back and from the header words, and its output is one more input of the select that stays, so it was left at the last round's estimate of 60 cells.

### Failed runs and fixes

The first run of this round, on 82e7b6d, reached 135.7 MHz on seed 1 and 127.5 MHz on seed 2 of `step_control`. The worst path of seed 2 ran from the count byte of the pass through the running sum and its compare with RECORDS to the enables of the refusal code, 7.84 ns (2.64 logic, 5.20 routing), a chain that the removal of the records-left count had made. The compare now lands in a flop and is taken at the next step, ahead of that cell's own tests, or at the end of the pass (e2280bf). That run reached 135.4 and 129.2 MHz. The worst path of seed 2 then ran from the words done of the read-back through their subtraction from the commit length into the decisions of CRC_CHECK, 7.74 ns (2.36 logic, 5.38 routing). The words left are now counted down in a flop (8a94f5c), and both seeds reached 134.5 MHz.

Two other cuts were built and measured and not kept. A registered read-back byte took `region_commit` from 843 to 880 cells, because the chunk it read from was already in LUT RAM. Clearing the third word of a table entry before a TYPE_PAIR commit, so that the table word needs no select, took it from 775 to 845.

The planted fault that lets FLASH_DATA program at NEXT = LENGTH in the body was missed at first, because no check sent data past the end of the body. The mgmt testbench now does and expects ORDER with NEXT unchanged. The step testbench gained a 4 x 3 x 5 grid, whose refusals pin the product of the three sizes, a sum that passes RECORDS at cell 511 of an 8 x 8 x 8 grid, and a far list that starts above the far words. The fault table grew from 135 to 143 rows, one or more for each new line, and the rows of rewritten lines follow them.

### Target missed

Both units meet their clocks, and the area target is missed a fourth time: 5,743 cells against 4,000, `step_control` 4,257 and `mgmt` 1,486. This round saved 280 cells (4.6%). The trials above show no part left that is both large and cheap to take out. The geometry checks, the local register read and the counters would give about 650 cells together if removed outright, which would move the geometry checks to the host or the core and the setup registers into SDRAM, and each changes what the host sees.

### Checks run and not run

The full fault run of the control testbench on e2280bf caught all 143 rows and saw every check fail. Only `region_commit` changed after it, and its 15 rows were planted again on 8a94f5c and caught. On 8a94f5c the unit testbenches with their Icarus check of `mgmt`, `make lint`, `make four-state` and the 16 short top-level tests passed. A first top-level run failed three tests because the simulator was rebuilt while the RTL changed under it, and the run on the settled tree passed all 16.

The counts without a reset are shown safe only by simulation. Verilator starts every flop at zero, and the four-state run of the top level makes no step, commit or flash access, so it shows that none of them reaches an output after reset while idle, not that each is set before every use. That rests on the state that sets each of them, which the clocks chapter names. `make plant`, the full-device pack, the netlist runs and a third seed were not run, so the whole-device cell count in the README is still that of the last full-device record.
