# Four control faults: header checks, READ ID, HOLD_RESET, address crossing

Four faults of the control and Ethernet units were mended on branch wt-ctrl,
from commit fefe768 to the commit that adds this record. Each had its own
cause, and none lost force data.

## Causes and fixes

**Header checks after a refusal.** A core reset that cleared the TYPE_PAIR and
TABLE commits while a step header was in `P_GEOMETRY` had the header refused
`NOT_READY` but left `multiply_busy` (and at times `multiply_settled`) set. The
next good header found the product running, never started its first product
and judged the stale one as its first box edge, so it was refused
`BAD_GEOMETRY`. The flags are now cleared in every cycle outside `P_GEOMETRY`.
The same reset during the cell-count pass came after the only `NOT_READY` test,
and the header was accepted with the tables lost. `P_PASS_END` now refuses
`NOT_READY` first when a commit bit is clear.

**READ ID to a busy flash.** The reset state of `flash_engine` sent READ ID at
once, so after a board reset during a sector erase `FLASH_ID` read 0xFFFFFF.
The engine now leaves reset through the status poll, returns to idle while the
part is busy, as during an erase, and sends READ ID once the bit is clear.

**HOLD_RESET over the network.** The bit held the PHY in reset while set, and
with the link gone the host could not clear it. It is now a request for one
PHY reset that starts 4,096 mgmt_clk cycles after the write, holds the pin for
10 ms, waits 50 ms and runs the PHY policy. `POLICY` reads 1, and
`PHY_ADDRESS` and `PHY_DOWNSHIFT` are read-only, because a host write to any of
them could leave the PHY without a gigabit link after such a reset.

**Address crossing.** The address registers reached `eth_rx` and `eth_tx`
unsynchronized, copied on mgmt_clk whatever the MAC was doing. `eth_mac` now
holds the word on mgmt_clk and signals a change through two 1-bit
`cdc_handshake` crossings, and each side copies the word between frames.

The first version of the header fix cleared the flags in `P_DECODE` and tested
the commits in `P_START`. It missed the 133 MHz target of `step_control` on
seed 1 (124.7 MHz) on a path from the message words through the decode into a
clock enable of the reply state:

    Info:   clk-to-q  0.40  0.40 Source head[6]_TRELLIS_FF_Q_28.Q
    Info:      setup  0.00  8.02 Source out_sat_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.CE
    FAIL clk: achieved 124.7 MHz, target 133.0 MHz

Moving the clears out of `P_DECODE` alone gave 127.6 MHz. With the commit test
moved into the reply that `P_PASS_END` already writes, seed 1 reached 135.9 MHz.

## What was run

    make -C tests/rtl/ctrl test
    make -C tests/rtl/net test
    python3 tests/rtl/ctrl/faults.py --only 77 80 85 88 89 90 91 96 100 104 120 146 147 148 149 150
    python3 tests/rtl/net/faults.py
    make lint
    make four-state
    make top-test JOBS=3
    make -C tests/rtl/ctrl ooc SEEDS="1 2" UNITS="step_control mgmt"
    make -C tests/rtl/net ooc SEEDS=1 UNITS="eth_mac eth_rx eth_tx"
    make -C tests/rtl/net ooc SEEDS="2 3 4" UNITS=eth_mac
    make pack pincheck plant

The "before" runs were made the same way on an export of commit fefe768.

Every unit bench passes. The new unit checks are "header refused NOT_READY after
a core reset in its checks" and "header after a core reset in its checks
accepted" (message engine, a core reset at 41 offsets of a header), "flash id
read after a reset during an erase", "HOLD_RESET starts one phy reset" and
"PHY_CONTROL and PHY_DOWNSHIFT fixed fields" (mgmt), and "address taken between
frames" (MAC, 40 address changes while frames pass both ways). Each failed on
its planted faults: 35 of 41 headers accepted without the flag clears, 14 of 41
refused and 27 steps accepted without the commit test, `FLASH_ID` 0xFFFFFF with
one command sent to the busy part with the old reset state, and a received frame
with mixed addresses taken when either MAC side copies in mid-frame. The full
MAC plant run caught all 45 faults, and 43 checks were seen to fail. The mgmt
check "100 Mb/s link without the policy gives reason 6" needed a cleared
`POLICY` and became "100 Mb/s link after a host MDIO write gives reason 6".

`make lint`, `make four-state`, the pin check and the four CI plants pass. The short top-level set passed all 17
tests, in 1 min 54 s on three jobs, on the tree before the timing change of
`step_control` (commit 1d70589), and again on commit a307ca8. The commit test in
`P_PASS_END` changed the text of the existing plant "no step started by a
refused header", whose anchor was moved with it and which is still caught.

## Figures

Cells are those of `synth_ecp5 -nowidelut` for the unit alone. COMB is the
TRELLIS_COMB count after nextpnr's packing.

| Unit | LUT4 before | LUT4 after | FF before | FF after | COMB before | COMB after |
|---|---|---|---|---|---|---|
| step_control | 2,969 | 2,973 | 2,320 | 2,320 | 4,257 | 4,261 |
| mgmt | 1,136 | 1,126 | 808 | 704 | 1,486 | 1,476 |
| eth_mac | 1,788 | 1,880 | 1,761 | 2,065 | 2,574 | 2,666 |
| eth_rx | 441 | 439 | 496 | 496 | 641 | 639 |
| eth_tx | 901 | 909 | 597 | 594 | 1,223 | 1,231 |

The 80-bit copies that mgmt kept moved into `eth_mac`, which adds one copy per
side and two crossing controllers, so the flip-flops grow by 200 and the
combinational cells by about 90 over the two units. The whole design packs to
61,903 logic cells and 1,551 LUT RAM write ports, 65,005 LUT sites (77.7%,
before 64,858), and 51,329 flip-flops (before 51,135):

    PASS TRELLIS_FF: 51329 of 83640
    PASS TRELLIS_COMB: 61903 of 83640
    PASS TRELLIS_RAMW: 1551 of 10455

| Unit | Target, MHz | Seed | Before | After |
|---|---|---|---|---|
| step_control | 133 | 1 | 134.5 | 135.9 |
| step_control | 133 | 2 | 134.5 | 134.7 |
| mgmt | 67 | 1 | 123.9 | 112.5 |
| mgmt | 67 | 2 | 120.1 | 121.9 |
| eth_rx | 166 | 1 | 203.0 | 195.7 |
| eth_tx | 166 | 1 | 184.4 | 183.4 |
| eth_mac, rx_clk | 166 | 1 | 186.8 | 187.9 |
| eth_mac, tx_clk | 166 | 1 | 170.3 | 166.1 |
| eth_mac, read_clk | 166 | 1 | 197.0 | 194.3 |
| eth_mac, source_clk | 166 | 1 | 233.7 | 204.4 |
| eth_mac, address_clk | 166 | 1 | none | 209.3 |
| eth_mac, rx_clk | 166 | 2 | 177.0 | 181.7 |
| eth_mac, tx_clk | 166 | 2 | 167.9 | 177.7 |
| eth_mac, read_clk | 166 | 2 | 197.8 | 198.3 |
| eth_mac, source_clk | 166 | 2 | 220.0 | 232.0 |
| eth_mac, address_clk | 166 | 2 | none | 183.3 |
| eth_mac, rx_clk | 166 | 3 | 187.8 | 182.9 |
| eth_mac, tx_clk | 166 | 3 | 171.2 | **162.4** |
| eth_mac, read_clk | 166 | 3 | 195.1 | 194.3 |
| eth_mac, source_clk | 166 | 3 | 223.3 | 234.1 |
| eth_mac, address_clk | 166 | 3 | none | 187.4 |
| eth_mac, rx_clk | 166 | 4 | 172.7 | 181.5 |
| eth_mac, tx_clk | 166 | 4 | 166.1 | 172.4 |
| eth_mac, read_clk | 166 | 4 | 197.0 | 195.0 |
| eth_mac, source_clk | 166 | 4 | 213.9 | 248.6 |
| eth_mac, address_clk | 166 | 4 | none | 193.6 |

`eth_mac` misses 166 MHz on seed 3, where the tree before passed. Its worst
tx_clk path, 6.16 ns, runs from the Gray read pointer of the transmit request
FIFO through that crossing's reset logic and the pointer increment back to the
pointer, and none of its cells is new. The same path is the worst one on seed 1
(6.02 ns, 166.1 MHz) and on seed 4 of the tree before (166.1 MHz), so it is
marginal on every seed and the added cells moved it below the target on one.
It is left open, because a change to the FIFO of the crossing library is
outside this work.

    Info:   clk-to-q  0.40  0.40 Source source_crossing.read_gray_TRELLIS_FF_Q_3.Q
    Info:      logic  0.18  3.33 Source source_crossing.read_fire_LUT4_Z.F
    Info:      setup  0.00  6.16 Source source_crossing.read_gray_TRELLIS_FF_Q_2.DI
    FAIL tx_clk: achieved 162.4 MHz, target 166.0 MHz The worst paths of the
address crossing out of context are 1.41 ns from mgmt_clk to rx_clk and 1.40 ns
to tx_clk, from the held word to the copies, against the bound of 16 ns:

    Info: Critical path report for cross-domain path 'posedge address_clk' -> 'posedge rx_clk':
    Info:   clk-to-q  0.40  0.40 Source address_word_TRELLIS_FF_Q_24.Q
    Info:      setup  0.00  1.41 Source rx_ip_TRELLIS_FF_Q_24.M

## Not run or not checked

The top-level tests of the four faults (`header-reset`, `flash-button`,
`hold-reset`, `address-write`) are written elsewhere and were not run. The full
planted-fault run of `tests/rtl/ctrl` was not made, only the plants listed
above, which cover every check that changed, and a check that every one of its
151 anchors occurs exactly once in the RTL. Neither the
netlist runs, the coverage run nor a place and route of the whole device were
made, so the address crossing's bound is shown out of context only, and the
device's routed delays of it are not checked. The time from the release of the
PHY reset to a gigabit link depends on the PHY and was not measured.
