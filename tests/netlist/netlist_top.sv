// the top level as the netlist run synthesizes it. the PHY hold, start-up and poll times of mgmt
// are cut to the cycles that the RTL testbench leaves when it moves the policy timer on, because
// the netlist keeps no timer to move
module netlist_top #(
  parameter int QUIET_LOG2       = 16,
  parameter int POWER_UP_WAIT    = 20000,
  parameter int PHY_RESET_CYCLES = 500,
  parameter int PHY_START_CYCLES = 500,
  parameter int POLL_CYCLES      = 1000
) (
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
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_interrupt_n,

  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_io
);

  sundowner_top #(
    .QUIET_LOG2    (QUIET_LOG2),
    .POWER_UP_WAIT (POWER_UP_WAIT)
  ) dut (.*);

  defparam dut.controller.management.PHY_RESET_CYCLES = PHY_RESET_CYCLES;
  defparam dut.controller.management.PHY_START_CYCLES = PHY_START_CYCLES;
  defparam dut.controller.management.POLL_CYCLES = POLL_CYCLES;

endmodule
