`timescale 1ps/1ps

module tb_four_state_top;
  parameter int QUIET_LOG2 = 8;
  parameter int POWER_UP_WAIT = 2000;
  parameter int RUN_NS = 40000;

  logic       osc_clk = 1'b0;
  logic       button_reset_n = 1'b0;
  logic       rgmii_rxc = 1'b0;
  logic       sample_clk = 1'b0;
  logic [3:0] led;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       phy_mdc, phy_reset_n;
  logic       sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  logic       flash_cs_n;
  wire        phy_mdio;
  wire [31:0] sdram_dq;
  wire [3:0]  flash_io;

  // board pulls, as in the pin plan
  pullup (phy_mdio);
  for (genvar i = 0; i < 4; i++) begin : flash_pull
    pullup (flash_io[i]);
  end
  for (genvar i = 0; i < 32; i++) begin : dq_pull
    pulldown (sdram_dq[i]);
  end

  // 25 MHz oscillator, 125 MHz RXC from an idle PHY, 1 GHz sampling
  always #20000 osc_clk = !osc_clk;
  always #4000 rgmii_rxc = !rgmii_rxc;
  always #500 sample_clk = !sample_clk;

  sundowner_top #(
    .QUIET_LOG2    (QUIET_LOG2),
    .POWER_UP_WAIT (POWER_UP_WAIT)
  ) dut (
    .osc_clk         (osc_clk),
    .button_reset_n  (button_reset_n),
    .led             (led),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (4'd0),
    .rgmii_rx_ctl    (1'b0),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (phy_reset_n),
    .phy_interrupt_n (1'b1),
    .sdram_ck        (sdram_ck),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .flash_cs_n      (flash_cs_n),
    .flash_io        (flash_io)
  );

  // control outputs by domain. the flash clock has no ball and is taken inside the device
  logic [27:0] sdram_control;
  logic [5:0]  tx_control;
  logic [16:0] mgmt_control;
  logic        osc_control;

  assign sdram_control = {sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                          sdram_dqm, dut.mem_dq_oe};

  // the part samples BA and A with every command but NOP, inhibit and auto refresh, and ignores
  // BA in a precharge of all banks (A10 high)
  logic [3:0]  sdram_command;
  logic        address_sampled, all_banks;
  logic [14:0] sdram_address;

  assign sdram_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign address_sampled = !sdram_cs_n && sdram_command != 4'b0111 && sdram_command != 4'b0001;
  assign all_banks = sdram_command == 4'b0010 && sdram_a[10];
  assign sdram_address = {all_banks === 1'b1 ? 2'b00 : sdram_ba, sdram_a};
  assign tx_control = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};
  assign mgmt_control = {phy_reset_n, phy_mdc, phy_mdio, dut.mdio_drive, flash_cs_n, dut.flash_clock,
                         flash_io, dut.flash_drive, led[3:1]};
  assign osc_control = led[0];

  // commands as the part samples them
  int command_count[8];

  always @(posedge sdram_ck)
    if (sdram_cs_n === 1'b0 && sdram_command !== 4'b0111 && !$isunknown(sdram_command))
      command_count[sdram_command[2:0]]++;

  // released means a 0 on the domain reset, so an unknown reset never starts the check
  logic [4:0] released, seen_released;
  int         samples[4];
  int         errors = 0;
  int         commands = 0;

  assign released = {dut.mgmt_reset === 1'b0, dut.core_reset === 1'b0, dut.sdram_reset === 1'b0,
                     dut.tx_reset === 1'b0, dut.rx_reset === 1'b0};

  initial seen_released = '0;

  task automatic check(input string domain, input int index, input logic [31:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("four-state: unknown %s output at %0t ps: %b", domain, $time, value);
    end
  endtask

  always @(posedge sample_clk) begin
    seen_released <= seen_released | released;
    if (released[2] && seen_released[2])
      check("sdram", 0, 32'(sdram_control));
    if (released[2] && seen_released[2] && address_sampled === 1'b1) begin
      commands++;
      check("sdram address", 0, 32'(sdram_address));
    end
    if (released[1] && seen_released[1])
      check("tx", 1, 32'(tx_control));
    if (released[4] && seen_released[4])
      check("mgmt", 2, 32'(mgmt_control));
    if (dut.plls_locked === 1'b1)
      check("osc", 3, 32'(osc_control));
  end

  // board reset held for 2 us, then every domain must leave reset and stay out of it
  time released_at;

  initial begin
    #2us;
    button_reset_n = 1'b1;

    fork
      wait (&released);
      #200us;
    join_any
    disable fork;
    released_at = $time;
    if (!(&released)) begin
      errors++;
      $display("four-state: domains still in reset at %0t ps: rx %b tx %b sdram %b core %b mgmt %b", $time,
               dut.rx_reset, dut.tx_reset, dut.sdram_reset, dut.core_reset, dut.mgmt_reset);
    end
    if (dut.plls_locked !== 1'b1) begin
      errors++;
      $display("four-state: PLL lock not seen");
    end

    #(RUN_NS * 1ns);
    if (released !== 5'b11111) begin
      errors++;
      $display("four-state: a domain went back into reset: %b", released);
    end
    if (commands == 0) begin
      errors++;
      $display("four-state: no SDRAM command was issued");
    end
    for (int i = 0; i < 4; i++)
      if (samples[i] == 0) begin
        errors++;
        $display("four-state: domain %0d was never checked", i);
      end

    $display("four-state: released at %0t ps, checked for %0d ns, samples sdram %0d tx %0d mgmt %0d osc %0d, sdram command samples %0d",
             released_at, RUN_NS, samples[0], samples[1], samples[2], samples[3], commands);
    $display("four-state: SDRAM commands: mode %0d, refresh %0d, precharge %0d, active %0d, write %0d, read %0d",
             command_count[0], command_count[1], command_count[2], command_count[3], command_count[4],
             command_count[5]);
    $display("four-state: %0d errors", errors);
    $display("four-state: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
