module clock_reset #(
  parameter int QUIET_LOG2 = 16
) (
  input  logic       osc_clk,
  input  logic       button_reset_n,
  input  logic       rx_clk,
  input  logic [3:0] soft_reset,

  output logic       tx_clk,
  output logic       tx_clk_shifted,
  output logic       sdram_clk,
  output logic       core_clk,
  output logic       mgmt_clk,

  output logic       rx_reset,
  output logic       tx_reset,
  output logic       sdram_reset,
  output logic       core_reset,
  output logic       mgmt_reset,

  output logic       rx_tick,
  output logic       tx_tick,
  output logic       sdram_tick,
  output logic       core_tick,
  output logic       mgmt_tick,

  output logic       plls_locked,
  output logic       rx_clock_present
);

  logic io_pll_lock, core_pll_lock;
  logic [3:0] io_pll_unused;
  logic [4:0] core_pll_unused;

  // io pll: vco 500 MHz, the only vco in range that is a multiple of both 125 and 100
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (5),
    .CLKOS2_CPHASE    (2),
    .CLKOS2_FPHASE    (0)
  ) io_pll (
    .CLKI         (osc_clk),
    .CLKFB        (tx_clk),
    .CLKOP        (tx_clk),
    .CLKOS        (tx_clk_shifted),
    .CLKOS2       (sdram_clk),
    .CLKOS3       (io_pll_unused[0]),
    .LOCK         (io_pll_lock),
    .INTLOCK      (io_pll_unused[1]),
    .REFCLK       (io_pll_unused[2]),
    .CLKINTFB     (io_pll_unused[3]),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // core pll: vco 450 MHz, fed from the oscillator pad through fabric routing
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (9),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) core_pll (
    .CLKI         (osc_clk),
    .CLKFB        (mgmt_clk),
    .CLKOP        (mgmt_clk),
    .CLKOS        (core_clk),
    .CLKOS2       (core_pll_unused[0]),
    .CLKOS3       (core_pll_unused[1]),
    .LOCK         (core_pll_lock),
    .INTLOCK      (core_pll_unused[2]),
    .REFCLK       (core_pll_unused[3]),
    .CLKINTFB     (core_pll_unused[4]),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // the oscillator domain has no reset, so its flops start from their power-up values
  logic [1:0]  button_meta, lock_meta, lock_synced;
  logic [QUIET_LOG2-1:0] quiet_count;
  logic        board_reset;
  logic [3:0]  rx_divider;
  logic [2:0]  heartbeat_meta;
  logic [9:0]  silent_count;

  initial begin
    button_meta      = 2'b11;
    lock_meta        = 2'b00;
    lock_synced      = 2'b00;
    quiet_count      = '0;
    board_reset      = 1'b1;
    rx_divider       = '0;
    heartbeat_meta   = '0;
    silent_count     = '0;
    rx_clock_present = 1'b0;
  end

  // board reset

  always_ff @(posedge osc_clk) begin
    button_meta <= {button_meta[0], !button_reset_n};
    lock_meta   <= {io_pll_lock, core_pll_lock};
    lock_synced <= lock_meta;
  end

  // released 2^QUIET_LOG2 cycles (2.6 ms) after power-up or after the button lets go, which
  // also covers its bounce
  always_ff @(posedge osc_clk) begin
    if (button_meta[1])
      quiet_count <= '0;
    else if (!(&quiet_count))
      quiet_count <= quiet_count + 1'b1;
    board_reset <= button_meta[1] || !(&quiet_count);
  end

  assign plls_locked = &lock_synced;

  // rx clock monitor
  always_ff @(posedge rx_clk)
    rx_divider <= rx_divider + 1'b1;

  // 41 us without a heartbeat edge covers rxc down to 2.5 MHz
  always_ff @(posedge osc_clk) begin
    heartbeat_meta <= {heartbeat_meta[1:0], rx_divider[3]};
    if (heartbeat_meta[2] != heartbeat_meta[1])
      silent_count <= '0;
    else if (!(&silent_count))
      silent_count <= silent_count + 1'b1;
    rx_clock_present <= !(&silent_count);
  end

  // domain resets
  logic rx_reset_local, tx_reset_local, sdram_reset_local, core_reset_local, mgmt_reset_local;

  reset_sync rx_reset_sync (
    .clk     (rx_clk),
    .request (board_reset || !rx_clock_present || soft_reset[0]),
    .reset   (rx_reset_local)
  );

  reset_sync tx_reset_sync (
    .clk     (tx_clk),
    .request (board_reset || !lock_synced[1] || soft_reset[1]),
    .reset   (tx_reset_local)
  );

  reset_sync sdram_reset_sync (
    .clk     (sdram_clk),
    .request (board_reset || !lock_synced[1] || soft_reset[2]),
    .reset   (sdram_reset_local)
  );

  reset_sync core_reset_sync (
    .clk     (core_clk),
    .request (board_reset || !lock_synced[0] || soft_reset[3]),
    .reset   (core_reset_local)
  );

  reset_sync mgmt_reset_sync (
    .clk     (mgmt_clk),
    .request (board_reset || !lock_synced[0]),
    .reset   (mgmt_reset_local)
  );

  // each domain reset reaches its flops over a global line, because one fabric net to some
  // 2,000 LSR pins spans the die and its recovery path then sets the clock of the domain
  DCCA rx_reset_buffer    (.CLKI(rx_reset_local),    .CE(1'b1), .CLKO(rx_reset));
  DCCA tx_reset_buffer    (.CLKI(tx_reset_local),    .CE(1'b1), .CLKO(tx_reset));
  DCCA sdram_reset_buffer (.CLKI(sdram_reset_local), .CE(1'b1), .CLKO(sdram_reset));
  DCCA core_reset_buffer  (.CLKI(core_reset_local),  .CE(1'b1), .CLKO(core_reset));
  DCCA mgmt_reset_buffer  (.CLKI(mgmt_reset_local),  .CE(1'b1), .CLKO(mgmt_reset));

  // crossing time-out ticks, one per domain
  cdc_tick rx_ticker    (.clk(rx_clk),    .tick(rx_tick));
  cdc_tick tx_ticker    (.clk(tx_clk),    .tick(tx_tick));
  cdc_tick sdram_ticker (.clk(sdram_clk), .tick(sdram_tick));
  cdc_tick core_ticker  (.clk(core_clk),  .tick(core_tick));
  cdc_tick mgmt_ticker  (.clk(mgmt_clk),  .tick(mgmt_tick));

endmodule
