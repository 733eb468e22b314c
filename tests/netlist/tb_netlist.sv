`timescale 1ps/1ps

module tb_netlist (
  input  logic        osc_clk,
  input  logic        button_reset_n,
  output logic [3:0]  led,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  output logic        phy_mdc,
  output logic        phy_reset_n,
  input  logic        phy_interrupt_n,
  input  logic        mdio_phy_drive,
  input  logic        mdio_phy_value,
  output logic        mdio_seen,
  output logic        mdio_fpga_drive,

  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  input  logic        sdram_part_drive,
  input  logic [31:0] sdram_part_value,
  output logic [31:0] sdram_dq_seen,
  output logic        sdram_fpga_drive,

  output logic        flash_cs_n,
  output logic        flash_clock,
  input  logic [3:0]  flash_part_drive,
  input  logic [3:0]  flash_part_value,
  output logic [3:0]  flash_seen,
  output logic [3:0]  flash_fpga_drive,

  // soft resets requested from the testbench
  input  logic [3:0]  reset_request,
  output logic [4:0]  domain_reset,
  output logic [7:0]  link_status,
  output logic [63:0] probe,
  output logic        load_fire,
  output logic [127:0] load_item,
  output logic        return_fire,
  output logic [127:0] return_item,
  output logic [31:0] crowded_claims,
  output logic [31:0] table_writes,
  output logic [31:0] table_writes_in_flight
);

  wire        phy_mdio;
  wire [31:0] sdram_dq;
  wire [3:0]  flash_io;

  // board pulls, as in the pin plan: MDIO and flash up, SDRAM data down
  pullup (phy_mdio);
  for (genvar i = 0; i < 4; i++) begin : flash_pull
    pullup (flash_io[i]);
  end
  for (genvar i = 0; i < 32; i++) begin : dq_pull
    pulldown (sdram_dq[i]);
  end

  assign phy_mdio = mdio_phy_drive ? mdio_phy_value : 1'bz;
  assign sdram_dq = sdram_part_drive ? sdram_part_value : 32'bz;
  for (genvar i = 0; i < 4; i++) begin : flash_drive
    assign flash_io[i] = flash_part_drive[i] ? flash_part_value[i] : 1'bz;
  end

  netlist_top dut (
    .osc_clk         (osc_clk),
    .button_reset_n  (button_reset_n),
    .led             (led),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (phy_reset_n),
    .phy_interrupt_n (phy_interrupt_n),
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

  assign mdio_seen = phy_mdio;
  assign sdram_dq_seen = sdram_dq;
  assign flash_seen = flash_io;

  // drive enables from the pads, whose T input is high while the pin is released
  assign mdio_fpga_drive = !dut.\dut.mdio_pad .T;
  assign sdram_fpga_drive = !dut.\dut.sdram.data_lane[0].pad .T;
  assign flash_fpga_drive = {!dut.\dut.flash_lane[3].pad .T, !dut.\dut.flash_lane[2].pad .T,
                             !dut.\dut.flash_lane[1].pad .T, !dut.\dut.flash_lane[0].pad .T};
  assign flash_clock = dut.\dut.configuration_clock .USRMCLKI;

  assign domain_reset = {dut.\dut.mgmt_reset , dut.\dut.core_reset , dut.\dut.sdram_reset , dut.\dut.tx_reset ,
                         dut.\dut.rx_reset };
  assign link_status = dut.\dut.controller.management.link_status ;

  // unit states and stream items are gone from the netlist, so the verbose and stream printouts
  // show zeros, and the crowded count that f1 and crowded need and the table write counts that
  // load-busy needs read zero
  assign probe = '0;
  assign load_fire = 1'b0;
  assign load_item = '0;
  assign return_fire = 1'b0;
  assign return_item = '0;
  assign crowded_claims = '0;
  assign table_writes = '0;
  assign table_writes_in_flight = '0;

  // a soft reset request has no path into the netlist
  logic unused_request;

  assign unused_request = ^reset_request;

endmodule
