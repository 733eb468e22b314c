Design review
=============

The plan was reviewed before any design work, with only the requirements and
the plan to hand (rows F), and a second set of cases was found later by
reading the plan against the requirements (rows R). Rows S come from the
specification work, the models and the unit runs, and rows V from a review of
the specification made apart from its writing, with only the requirements and
the specification to hand. Each row names its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A test or run
marked open does not exist yet or does not pass at the commit named in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A group that changes home atom still has pairs of the old atom in
       flight for about 70 cycles, because the arbiter drains eight FIFOs in
       turn. Flushing the home sum on every tag change writes many partial
       sums, and the last home atoms of the sweep never see a change, so their
       sums are lost or land on another atom in the next attempt.
     - high
     - One accumulator per live home tag, closed by an end-of-home marker that
       passes all eight FIFOs of the group, added through the
       read-modify-write path. A drain marker precedes every retirement and
       the end of the sweep and every abort.
     - Force-cache unit tests (home adds, drain); top-level test ``f1``, a
       full last home cell claimed while a FIFO is nearly full.
   * - F2
     - A reset of one domain alone moves a Gray pointer or a toggle on one side
       of a crossing, so the other side sees words or events that were never
       sent.
     - high
     - Each crossing is reset as one unit and both halves leave reset together.
       A reset of one domain in mid-step aborts the step with a status.
     - Crossing-library testbenches; top-level tests ``reset-rx`` and
       ``reset-tx``. ``reset-sdram`` and ``reset-core`` fail (row V2).
   * - F3
     - Four far-exclusion entries cannot describe a disulfide or a covalent
       ligand, so ordinary drug-discovery topologies are refused.
     - high
     - A far list of up to 16 entries per atom in SDRAM, compared at the
       pipeline entry. Only more than 16 is refused, naming the atom.
     - Model system kind with exclusions across borders and the wrap; model
       and control tests with 17 far partners; pipeline pair vectors with
       far-list classes; core and top-level ``stalls`` on that system.
   * - F4
     - A header announcing 65 atoms for one cell writes atom 64 over atom 0 of
       another cell without a flag.
     - high
     - The header is checked before any record is written. Each count must be
       at most 64 and the counts must sum to the record count, or the step is
       refused naming the first bad cell. An atom outside its cell is flagged.
     - Model header tests; top-level test ``f4``, refusals and the good step
       after them, which passes in the CI dry run of commit e8cdb13.
   * - F5
     - An atom at a cell centre takes up to 1,727 pair terms. A 36-bit sum
       sized for 896 terms wraps silently when most terms share a sign.
     - medium
     - Each contribution saturates at 2^24 - 1 LSB, so 1,727 terms fit in 36
       bits, and saturation is flagged.
     - Model worst-case accumulator test; pipeline saturation vectors; core
       testbench worst case; top-level test ``f5``.
   * - F6
     - No single force LSB serves both a dense box with close contacts and a
       system whose only forces are pairs at the cutoff.
     - high
     - The host sets the force LSB as a power of two per system through
       ``FORCE_SHIFT``. Saturation is flagged so the host can repeat the step
       with a coarser LSB.
     - Full-size accuracy run of all five system kinds, each with its LSB;
       top-level test ``f6``, a saturated step repeated with a coarser LSB.
   * - F7
     - Tiling every product into 18 x 18 blocks takes 46 MULT18X18 per
       pipeline, against 90 in the customer's budget.
     - high
     - The tiling is fixed in the pipeline document. The total stays at or
       below 138 so that the energy and virial release still fits in 156.
     - Out-of-context synthesis report of the pipeline; full-device
       utilization.
   * - F8
     - The force cache and filter LUT estimates are too small, and the design
       needs about 53,000 LUTs (63%), not 46,080.
     - medium
     - The plan carries 53,000 LUTs. The two parity banks of a lane may share
       one adder set.
     - Out-of-context utilization of each unit and full-device utilization.
   * - F9
     - With the PHY's default advertisement a 100 Mb/s link comes up, the RGMII
       parser never sees a frame and nothing says why.
     - medium
     - The PHY is set over MDIO to advertise only 1000BASE-T full duplex with
       downshift off. The status reports link speed and the reason when there is
       no gigabit link, and the MAC stays idle.
     - Top-level test ``f9`` with a PHY model reporting 100 Mb/s.
   * - R1
     - On a 4 x 4 x 4 grid every cell fits in the 128 slots, so a streamer
       that fills free slots reloads plane 0 while home plane 0 is still swept.
       It reads partial forces that are not yet written and holds one cell in
       two slots.
     - high
     - A plane 0 cell is loaded again only after its first use has retired and
       its partial forces are in SDRAM, on every grid size, and a cell never
       holds two slots.
     - Performance model assertions on 3 x 3 x 3 and 4 x 4 x 4 grids; streamer
       and core testbenches on small grids.
   * - R2
     - A reset of the SDRAM domain alone can cut an activate or a write, or
       outlast the refresh period, and damage the topology in SDRAM. A resent
       step then runs on a corrupt topology with a good status.
     - high
     - A topology-valid bit outside the SDRAM domain is cleared by any SDRAM
       reset, and steps are refused with a status until the static records and
       far lists are loaded again.
     - Control testbench (commit bits cleared by an sdram reset); top-level
       test ``reset-sdram``, which passes in the CI dry run of commit e8cdb13.
   * - R3
     - Resetting one side of a toggle crossing drops its toggle at once. If the
       toggle reaches the other side a cycle before the reset does, the running
       side performs a false transfer with stale data.
     - high
     - Before the source state of a crossing is cleared, the far side blocks
       transfers through its own clock and acknowledges, a stopped clock
       counting as blocked. Only then are both halves reset.
     - Crossing-library testbenches with drifting clocks and skewed reset
       arrival.
   * - R4
     - Three pipelines can deliver 39 updates for one bank in 13 cycles while
       the bank retires 13, and nothing stops the pipelines, so a 16-entry queue
       loses updates without a flag.
     - high
     - An arbiter issues a pair only when the partner's bank queue holds a
       credit for its result, and home adds wait for space in the same way.
     - Both force-cache testbenches on the 39-update case; force-cache loop
       model.
   * - S1
     - Table values in coordinate units leave the binary32 range (s^-7 at
       1 Angstrom is 2^-280 in u^2), so a single-precision pipeline would
       flush the LJ terms to zero.
     - high
     - The pipeline keeps a 24-bit significand with a 10-bit exponent, and
       every operation rounds once to nearest even.
     - Model numerics tests; pipeline pair vectors (100,140 cases).
   * - S2
     - The largest cutoff of 2^24 u gives ``RC2`` = 2^48, which a 48-bit
       register cannot hold.
     - low
     - ``RC2`` has 49 bits.
     - Model header tests.
   * - S3
     - The table index drops the bits of r2 below its 24 leading ones, and
       tables fitted at the start of each interval gave T12 a one-sided error
       of 9.7 x 10^-7.
     - medium
     - Tables are fitted at the centre of each interval, and the error budget
       carries the truncation.
     - Full-size accuracy run; table sampled error.
   * - S4
     - A cutoff just above a power of two in r2 (6 or 12 Angstrom) puts the
       steep end of the Ewald function in the widest segments, where the fit
       reaches 2.6 x 10^-7, and the table generator refused such systems.
     - medium
     - The fit row of the error budget is 10^-6, keeping the per-pair total
       near 2 x 10^-6 against 2 x 10^-5.
     - Model test of 6, 9 and 12 Angstrom cutoffs.
   * - S5
     - A system file could not describe an atom sent in the wrong cell, so
       ``CELL_MISMATCH`` could not be tested.
     - low
     - Atom lines take an optional cell number.
     - Model topology tests.
   * - S6
     - With the field widths of the pipeline no result leaves the exponent
       range, so ``FP_OVERFLOW`` can never be set by a pair.
     - low
     - None. The flag and its saturation are kept as specified.
     - Arithmetic unit test with forced operands (800,017 cases).
   * - S7
     - One update queue per pipeline blocks at its head when the lane it wants
       is busy, which limits the cache to about 2.64 updates per cycle.
     - medium
     - 96 credits per pipeline absorb the conflicts. The performance model
       measures no credit stall at 90% use.
     - Performance model of the dense system.
   * - S8
     - A streamer that may load ahead of a missing frame loaded residence B of
       plane 0 during the head of an 8 x 8 x 8 step when the reload rule was
       off, so the large grid is not safe by itself.
     - high
     - The reload rule holds on every grid, and loading ahead is limited to
       128 places in need order.
     - Performance model checks with the rule broken in two ways.
   * - S9
     - Keeping the class codes of every window atom would take 60 EBRs, and
       type and charge of every atom ID 38 EBRs.
     - medium
     - Type and charge are gathered at each window load and the home-side
       words once per step into a ring of eight home records (8 EBRs).
       SDRAM is busy 40% of a 14.29 ms step.
     - Performance model SDRAM figures.
   * - S10
     - The pipelines take 8,442 LUTs each and the force cache 8,760 LUTs and
       57 EBRs, against 7,000, 6,000 and 48 in the plan, and the core alone
       fills 78% of the device.
     - high
     - Measured cuts. In the pipeline the carry-chain overhead and a read bypass
       on each table were found, rounding is done on one word, three-term sums
       use two chains, normalization decides its own steps and part of the
       displacement delay is in an EBR, so a pipeline takes 6,899 cells. The
       force cache uses one zeroed register per source instead of wide selects,
       puts the forwarding select into the adders' carry cells and clears home
       sums by a kept bit, so it takes 5,881 cells. The cache keeps 57 EBRs.
     - Pipeline and force-cache out-of-context records; the cache's ``carry``
       check proves the carry cells equal to the adders they replace.
   * - S11
     - The 32,768-atom system of full cells has 4.22 M pairs, 15.6 ms at full
       pipeline use, so it cannot run at 70 steps per second.
     - low
     - None. The rate requirement is for 24,000 atoms, and such a system runs
       at about 51 steps per second.
     - Performance model of the full64 system.
   * - V1
     - The filter FIFO stall rule does not count rows still in the window read
       path, so four passing rows can put 18 entries into a 16-entry FIFO on
       an ordinary dense step.
     - high
     - The stall rule counts every candidate still in the filter stages
       against its FIFO, so the stream stops at about 10 entries held.
     - Core testbench, in which an overflow raises the core fault and fails
       the case.
   * - V2
     - A reset of the core or the sdram domain alone leaves the other side
       holding a step that nothing ends, so the engine stays in ABORT or
       accepts steps that never finish.
     - high
     - Each side treats a reset of its partner's crossing as an abort, and the
       attempt label and sender are kept outside the reset domain. The core
       drops its step while an sdram reset holds its crossings, the streamer
       takes a held load or return crossing as an abort and stops waiting for
       the done item, the abort ends only once the core crossings are
       released, and the pending ``RESET`` report is cleared by the reset
       itself so that its first edge cannot take it.
     - Top-level tests ``reset-sdram`` and ``reset-core``; core testbench run
       ``crossing-reset``; streamer testbench core-reset case.
   * - V3
     - A core reset during the copy of a committed table leaves a mix of old
       and new entries marked committed, and later steps are silently wrong.
     - medium
     - A core reset clears the table regions' commit bits, and a commit whose
       copy is cut by the reset is answered ``BUSY``.
     - Control testbench, two directed checks.
   * - V4
     - The transmit reader can request a whole frame of 363 words into a
       16-word FIFO, and the read words cannot be stalled.
     - medium
     - The reader requests eight records only when eight of its sixteen
       buffer slots are free. The RTL already did so.
     - Control testbench, a check of every force read against the free space.
   * - V5
     - Energy needs three more Horner chains and four products per pipeline,
       81 MULT18X18D in all, and their tables 36 EBRs, so the energy and
       virial release cannot fit in a tenth more multipliers.
     - medium
     - Open. A scalar virial fits; the energy method must be chosen and
       budgeted before that release.
     - Arithmetic of the multiplier budget.
   * - V6
     - ``TABLE_EXP`` and ``FORCE_SHIFT`` have different widths and signs in the
       protocol, the registers and the pipeline, so a cutoff of 7.77 Angstrom
       (k0 = 38) becomes -26 when sign-extended.
     - medium
     - SETUP carries both as signed words, the engine keeps the pipeline's 8
       and 12 bits, and values outside the model's limits are refused.
     - Control testbench, two directed checks.
   * - V7
     - The core reports a fault in a status bit that the status message does
       not define, so the host can use bad forces.
     - medium
     - One flag layout from the core port to the status message.
     - Top-level test (open).
   * - V8
     - The soft-reset rules differ between the clocks and register chapters;
       under one of them a soft reset of the rx domain locks the host out.
     - medium
     - A soft reset is a pulse of fixed length, in every chapter.
     - Management testbench check ``soft reset pulses once``: one pulse of
       100 cycles for each bit written, none for a bit written again.
   * - V9
     - The readout of retired slots takes 6 cycles an entry, not 4, and the
       last home row retires 40 residences, so the tail is longer than
       derived.
     - low
     - Rates derives the tail again with 384 cycles a residence and all 40
       residences, at most 0.41 ms. The performance model takes 6 cycles a
       take and measures a tail of 0.199 ms and a step of 10.555 ms on the
       dense system (commit c2975d2), so head and tail take 0.82 ms of the
       1.49 ms allowed.
     - Performance model, ``make perf-full``, which reports the 40
       retirements of the last row and the 14 of the final drain.
   * - V10
     - The SDRAM I/O timing figures differ between chapters, and one set
       leaves no hold margin.
     - low
     - One table of assumed figures, and the output enable packed into the
       I/O cells.
     - Routed timing of the SDRAM I/O (open).
   * - V11
     - A far list may point beyond the committed far words, and a stale word
       can silently exclude a pair.
     - low
     - The STATIC commit refuses a far list beyond the committed words with
       its own ``TOPO_ERROR`` cause.
     - Control testbench, a directed check.
   * - V12
     - A lost ``DONE`` or force frame costs a whole new attempt, about 30 ms.
     - low
     - Open, not built. The engine keeps no label after ``DONE``, a QUERY for
       it is answered ``NOT_RUNNING``, and no message resends a force frame. A
       lost force frame costs one new attempt (11.1 ms on the full dense
       system), a lost ``DONE`` the 20 ms query timer and a new attempt, about
       31 ms. The Protocol chapter states both costs and that a query for the
       last finished label does not exist.
     - The step protocol model checks that the ``NOT_RUNNING`` path reaches a
       new attempt and a result. No test measures the cost, and no test of a
       last-label query exists, because the query does not.
   * - S12
     - The core in simulation reaches 82.5% pipeline use on the reduced dense
       system against 89.4% in the performance model, because candidates in
       the filter stages count against their FIFO and home tags are freed
       later than modelled.
     - medium
     - None needed for the rate. The performance model now reserves a lane
       entry for every candidate until it is dropped or popped, blocks a
       group at 15 entries, frees a tag only through its turn at W, and starts
       a claimed group in the third cycle. On the reduced dense system it
       gives 85.2% (commit d661285) against 84.5% in the core testbench
       (commit b886271, same RTL), and on the full dense system 85.6% and a
       step of 11.126 ms against 14.29 ms.
     - ``make -C model/perf check`` fails unless the model's use lies within
       0.012 of the core testbench figure, and fails the model without the
       filter stages. Full-length Verilator run (open).
   * - S13
     - The force-cache RTL raises three protocol errors a cycle after the point
       its document gives, and stays busy one cycle longer after a clear.
     - low
     - The document was right in all six cases. The home error is registered
       once more before ``protocol_error`` and the sweep starts in the cycle
       of ``clear_all``.
     - Independent force-cache testbench, every check passing.
   * - S14
     - In the first cycle after ``busy`` falls the force-cache RTL serves
       group 1 first at the wide add register, where its document says
       group 0.
     - low
     - None needed. Driven directly, the RTL gives group 0 in the first cycle
       with ``busy`` 0, as its document does, on the current RTL and on that
       of the finding. The Force cache chapter now states that the turn is set
       to group 0 in the last cycle of the clear sweep. The loop model starts
       with turn 0 and lets inputs wait any number of cycles, so its checks do
       not depend on the phase.
     - Force-cache unit test ``turns``, with the planted fault ``turn_phase``
       that it catches; ``make -C formal force-cache`` run again, no error.
   * - S15
     - In the step protocol a late ``NOT_RUNNING`` can reach the host after it
       has taken a result, an abort could clear the arrival map under a write
       still in progress, and one label can run twice after a delayed header.
     - high
     - The host drops every later message of a finished label, an arrival bit
       is set only when its write ends, the abort waits for that write, and
       both runs of a label give the same bits.
     - Step protocol model with four planted faults; control testbench.
   * - S16
     - A second step after a completed one never ended, because the core
       cleared its slot map and restarted its sequencer only on an abort.
     - high
     - Both are cleared at the start of every step.
     - Top-level tests ``repeat``, ``stalls`` and ``f6``.
   * - S17
     - The whole design packs to 87,021 logic cells, 104% of the device, and
       placement fails.
     - high
     - Area cuts in every unit bring it to 61,756 logic cells and 1,551 LUT
       RAM write ports, 77.5% of the LUT sites, and 51,135 flip-flops (commit
       99752c6). At that fill the static placer legalizes the design on seed 3
       in about 15 minutes and seed 2 in about 80, where at 81% to 84% no
       seed finished in up to 2 hours 17 minutes. The router starts with
       122,590 overused wires, and the placer estimates 39 to 52 MHz in every
       domain. Open until a full run routes and meets its clocks.
     - Full-device run records; fit check in CI.
   * - S18
     - A filter lane takes 867 LUTs against 570, half of it in the three
       9-bit squares of the bound.
     - high
     - The squares leave out partial products of weight below 2^8 and share
       one adder tree with the limit, a negative displacement uses its one's
       complement, and the class codes sit in LUT RAM written at the claim, so
       a lane takes 497 LUTs. The bound stays a lower bound of r2 and passes
       2.55% more pairs than are in range on the full dense system (0.91%
       before), 7.7% in the worst case, which :doc:`rates` showed still meets
       the step. Row S34 made the bound coarser again.
     - Full-size accuracy run, no pair in range rejected; core testbench pass
       counts equal to the model; performance model, 10.54 ms.
   * - S19
     - The arbiter's and-or select of the 125-bit FIFO word takes five LUTs a
       bit.
     - medium
     - The picked word is taken into a register of its FIFO that the pick
       holds cleared through the flip-flop reset, and the eight are ORed, so an
       arbiter takes 593 LUTs. A pair reaches the pipeline a cycle later, and
       each arbiter has 990 more flip-flops.
     - Core testbench; filter group out-of-context runs.
   * - S20
     - The step after one with an atom outside its cell reports
       ``CELL_MISMATCH``, because the message engine takes the flags from the
       cycle after the start, before the streamer clears them.
     - medium
     - The streamer clears its step flags when the step ends.
     - Top-level test ``f4``; streamer testbench check that no flag is set
       between steps.
   * - S21
     - ``OUT_SAT`` is not raised for a final sum of -2^31 - 2^32, whose low 32
       bits equal the saturated word.
     - low
     - The flag is taken from the top five bits of the sum.
     - Streamer testbench saturation corner, with a planted fault.
   * - S22
     - The message engine and management take 8,763 cells against 1,800.
     - medium
     - Frame counts, arrival map and force record buffer in block RAM,
       destinations in one four-slot RAM, one counter read port and narrower
       arithmetic bring them to 6,887 with 5 EBRs. The management register
       file in LUT RAM, receive increments held in their crossing until they
       are added, flash offsets in 1 KiB blocks, a serial table bound and
       status words read as they leave bring them to 6,023. One header
       generator for replies and force frames, counts and CRCs without a
       reset where their state sets them before use, and fewer compares
       bring them to 5,743 (``step_control`` 4,257, ``mgmt`` 1,486). Open
       against the target of 4,000.
     - Control out-of-context record.
   * - S23
     - The SDRAM controller and streamer take 5,038 LUTs against 2,600.
     - medium
     - The need-order memories in block RAM and fewer carry chains bring them to
       3,942 with 9 EBRs. A second round (10-bit access lengths, timing
       counters no wider than their limits, inequality tests where a reader
       never passes its count, output words taken from their assembly
       registers) brings them to 3,593 with 2,127 flip-flops, at the same
       cycle counts. Open against the target of 3,000.
     - Memory out-of-context record.
   * - S24
     - A read that meets a write to the same entry of a block or LUT RAM
       returns an undefined value in the device but the old word in
       simulation.
     - low
     - The message engine passes the write to the reader. The pipeline tables
       are written only while no step is held. ``LOAD_DATA`` and
       ``LOAD_COMMIT`` are answered ``BUSY`` while a step is held or an abort
       runs (:doc:`interface`, Requests that meet), and the core takes table
       words only while idle. A start that reached the core ahead of the last
       words of a commit in the table crossing would still be taken first.
       The acknowledge must cross the link and a header come back before a
       start, so this is not reached, and no test drives it.
     - Control testbench counts the bypass in use; top-level test
       ``load-busy`` sends table loads twice during a step and requires
       ``BUSY``, no pipeline table write, forces equal to the model and
       ``REGIONS`` 0x1F afterwards. Every top-level test fails on a pipeline
       table write while that pipeline holds a pair.
   * - S25
     - ``sdram_ba`` is unknown on NOP, refresh and precharge-all commands until
       the first access, because the controller's access register has no
       reset.
     - low
     - None needed, because the SDRAM ignores BA on those commands.
     - Four-state run, which checks BA and A only with commands that use them.
   * - S26
     - The management policy timer is sized from ``PHY_START_CYCLES`` alone,
       so a larger ``POLL_CYCLES`` is cut short. The device values are not
       affected.
     - low
     - The timer is sized from the longest of ``PHY_RESET_CYCLES``,
       ``PHY_START_CYCLES`` and ``POLL_CYCLES``.
     - Management testbench check of the poll period, whose times have
       ``POLL_CYCLES`` above ``PHY_START_CYCLES``, with a planted copy of the
       old sizing.
   * - S27
     - The synthesized netlist of the whole design never answers the first
       register read over UDP, where the RTL does.
     - high
     - The tool's ECP5 library declares ``DP16KD`` as a black box, so every
       block RAM of the netlist read zero. The netlist runs read the project's
       own model of the cell first, which inverts the written bytes on a read
       that meets a write of the other port. No RTL change.
     - Netlist smoke run ``clean``; unit netlist runs of the MAC and the
       message engine, which fail with the library alone; ``bram-check``
       with a planted copy of the model.
   * - S28
     - After packing every carry chain costs about four more logic cells, and
       a compare with a constant takes a chain of its own.
     - low
     - Synthesis maps compares with a constant to logic (``-cmp2softlogic``),
       897 cells fewer on the whole design.
     - Pack figures in the full-device run record.
   * - S29
     - After a reset or configuration the pipeline's delay lines in LUT RAM
       return stale or unknown entries for one pointer period (13 or 16
       cycles), and its displacement EBR for 38 cycles.
     - low
     - None needed. The valid, home-end and drain strobes stay in flip-flops
       with their reset, and the RAM fields reach the ports only under them.
     - Four-state runs of the pipeline and the top level; reset tests of the
       top-level testbench.
   * - S30
     - With its register file in LUT RAM, management cannot answer a register
       request in the 16 cycles after its reset, while the RAM is filled with
       the reset values.
     - medium
     - Requests wait in the crossing until the fill ends.
     - Management testbench read in the first cycle after reset; Icarus check
       of every address after reset, with a planted copy that skips the fill.
   * - S31
     - The interface chapter gives no outcome for a host write to a counter in
       the cycle of an event it counts. Management keeps the write and drops
       that increment, the message engine applies the increment after the
       write.
     - low
     - The write wins and the increment is dropped in both units, as the
       interface chapter now states. The message engine clears the waiting
       bump of the written counter and no longer queues its service again.
       Step messages are handled one at a time, so in the message engine the
       case arises only between the counters and their incrementer.
     - Management testbench check; a testbench of the message engine's
       counters alone, because no sequence of messages makes the write and
       the bump meet. Each has a planted copy of the other outcome.
   * - S32
     - Each of the 28 crossing reset sides kept its own 10-bit time-out
       counter, and a side alone packed to 62 logic cells and 22 flip-flops,
       while the device sits at 80% of its logic cells and placement does not
       legalize.
     - medium
     - One free-running ``cdc_tick`` per domain pulses every 256 edges, and
       each side counts four ticks in two bits. A side alone packs to 21
       logic cells and 14 flip-flops, and the whole design to 711 fewer logic
       cells and 179 fewer flip-flops (commit 788f4ae). The time-out now falls
       anywhere from 769 to 1,024 edges after the count turns odd, still above
       the far response at 2.5 MHz.
     - ``cdc_reset`` bench (time-out with the far clock stopped, no time-out
       at 2.5 MHz, release rule with a shared tick) and its four planted
       faults; crossing-library and top-level reset tests; pack figures in
       the crossing-reset run record.
   * - S33
     - The force cache took 5,685 logic cells out of context against 3,500
       LUTs in the requirements, while the device sits at 80% of its logic
       cells and placement does not legalize. Each update queue selected 88
       bits from its two head slots and kept two 10-bit counters beside its
       pointers, and the drain kept its own copies of the counts. Each lane engine spent one LUT4 per bit on the sign
       extension of the head increments, and each home group kept its four
       addresses in RAM of its own.
     - medium
     - The queue reads the wide part of c at the head index in every cycle
       and selects only 16 bits, its counts and the drain come from its
       pointers, the home addresses share one RAM, and the lane carry cells
       OR two increment halves and the zeroed k1 copy and operand. The cache
       comes to 5,016 logic cells before packing (commit a033a33), 11.8%
       fewer, short of the 15% aimed at and still above the requirements'
       3,500 LUTs. The chapter
       gives the lane adder's floor. The EBR count stays at 57 against 48.
     - Unit and specification testbenches of the cache with their planted
       faults, the carry check with a flipped INIT bit, core tests and the
       top-level short set; out-of-context runs in the force-cache run record.
   * - S34
     - The device sits at 80% of its logic cells and does not place, and the
       24 filter lanes are the largest overrun of the unit table at 334 LUT4
       and 81 carry cells each, 198 LUT4 of them in the bound's squares.
     - high
     - The coarse magnitude is m >> 16 and the squares leave out partial
       products of weight below 2^9, so a lane takes 238 LUT4 and 79 carry
       cells, and a filter group with its arbiter 950 fewer logic cells when
       placed. The bound stays a lower bound of r2 but passes 18.8% more pairs
       than are in range on the full dense system, and the step grows from
       11.13 to 12.25 ms in the performance model, so the use target is now
       80%. The worst case of :doc:`rates` no longer meets the step.
     - Full-size accuracy run on every kind, no pair in range rejected; core
       testbench pass counts equal to the model, with the planted fault
       ``bound_scale``; performance model, 12.25 ms on the
       full dense system (commit e1036d3).
   * - S35
     - A step with NZ = 8 never ends. The setup counter waits at its last
       value until ``axis_limit`` is found, which takes 128 cycles with
       ``FILTER_RC2`` = 16,384, and the plane sum of the cell count, whose
       last term falls on that value when NZ is 8, is added again in every
       cycle of the wait. The cell count then lies far above NX NY NZ, and
       the slot map and the preparer never reach the last cell.
     - high
     - The setup counter runs one step further and waits there, and every
       sum of the setup is gated off while it waits, so each is formed
       once.
     - Top-level test ``nz8`` and core testbench run ``grid8``.
   * - S36
     - An abort that reaches the core while the slot map works on a loaded
       item drops the item, but the slot map goes on reading the head of the
       load stream, checks and stores whatever item is then shown, and can
       raise its fault on a cell it has already stored. The fault registers
       of the core were cleared only by the core reset, so every later step
       reported ``CORE_FAULT``.
     - high
     - The slot map gives up its item and stores nothing when the item is no
       longer offered. The fault registers of the slot map, preparer,
       sequencer, filter groups and force cache are cleared when a step is
       taken, and the step keeps its fault bit from then on.
     - Top-level test ``abort-load``.
   * - S37
     - A core reset that cleared the TYPE_PAIR and TABLE commits while a step
       header was in its geometry checks had the header refused
       ``NOT_READY``, but left the product of the checks running. The next
       good header then judged the stale product as its first box edge and
       was refused ``BAD_GEOMETRY``. The same reset during the cell-count
       pass let the header be accepted without its tables.
     - medium
     - The product flags are cleared whenever the message engine is outside
       the geometry checks, and a header is accepted only while every region
       is committed, so the reset gives ``NOT_READY`` and the next header is
       accepted.
     - Top-level test ``header-reset``; message engine testbench
       sweep of a core reset over 41 offsets of a header, with two planted
       faults.
   * - S38
     - After a board reset during a sector erase, ``READ ID`` reached the
       flash while it was still busy, so ``FLASH_ID`` read 0xFFFFFF until the
       next reset.
     - low
     - After a reset the flash engine polls the write-in-progress bit
       between messages, as during an erase, and sends ``READ ID`` once it
       is clear.
     - Top-level test ``flash-button``; management testbench reset
       200 cycles into an erase, with two planted faults.
   * - S39
     - ``HOLD_RESET`` written over the network held the PHY in reset until
       the button, because no message could reach the engine to clear it. A
       cleared ``POLICY``, a wrong ``PHY_ADDRESS`` or a ``CLEAR_MASK`` of the
       host could end the same way after a PHY reset.
     - high
     - ``HOLD_RESET`` requests one PHY reset that starts 82 us after the
       write and ends by itself, followed by the PHY policy. ``POLICY`` reads
       1, and ``PHY_ADDRESS`` and ``PHY_DOWNSHIFT`` are read-only build
       settings.
     - Top-level test ``hold-reset``; management testbench checks of
       the request, its timing and the fixed fields, with four planted
       faults.
   * - S40
     - The address registers reached ``eth_rx`` and ``eth_tx`` on their
       clocks without a synchronizer, copied on mgmt_clk whatever the MAC was
       doing. A frame that met the copy could be dropped or sent with bytes
       of both addresses and a checksum of either.
     - medium
     - The address crosses to rx_clk and tx_clk through two toggle
       handshakes with the word held on mgmt_clk, and each side takes it
       only between frames, so every frame uses one whole address.
     - Top-level test ``address-write``; MAC testbench check of 40
       address changes while frames pass both ways, with two planted faults.
   * - S41
     - ``make pnr`` called a seed met when its log said the program finished
       normally and its configuration was not empty. nextpnr writes both and
       then exits 1 when a clock misses, so a registered 18 x 18 multiply at
       170 MHz against 400 MHz passed, and the bitstream would have been
       packed from such a seed.
     - high
     - ``flow/pnr.sh`` collects each seed's exit status with ``wait`` on its
       own PID and judges every clock of its report against the
       ``FREQUENCY`` targets of the constraint file with
       ``flow/fmax_check.py``. A clock without a target, a missing report or
       an unread ``FREQUENCY`` line fails. The bitstream is packed only from
       the committed seed with a second seed met. nextpnr-ecp5 0.11.1 gives
       no hold slack but logs each hold violation as an error, and a seed
       with such a line fails.
     - ``make flow-test`` on the multiply (met, missed, missed with
       ``--timing-allow-fail``, stopped early beside an old passing report,
       a hold error added to the log, and the report checks); planted faults
       5 and 6 (bare ``wait``, report check replaced by ``echo``).
   * - S42
     - The SDRAM pad registers were fabric flops, because synthesis merged
       the four DQM flops into one that cannot be placed at four pins, and
       the DQ output enable was one fabric flop for 32 pins. Every command
       and read word then crossed an unbounded route, which could use up the
       1.6 ns of read setup slack.
     - high
     - Every pad register is an I/O register primitive of its own with
       ``keep``, including one tristate register per DQ pin, and
       ``IO_REGISTERS`` is 1 in the device. The budget is given once in
       :doc:`clocks` (SDRAM clock) for registers at the pads. The read hold
       slack of 0.5 ns rests on assumed figures.
     - I/O logic count of ``make pack`` (57 SDRAM blocks); memory unit
       testbenches, top-level short set and four-state run with the
       primitives' models.
