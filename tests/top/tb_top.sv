`timescale 1ps/1ps

module tb_top #(
  parameter int QUIET_LOG2    = 8,
  parameter int POWER_UP_WAIT = 2000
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

  sundowner_top #(
    .QUIET_LOG2    (QUIET_LOG2),
    .POWER_UP_WAIT (POWER_UP_WAIT)
  ) dut (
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

  // what the device drives, and its internal configuration clock, which has no ball
  assign mdio_fpga_drive = dut.mdio_drive;
  assign sdram_fpga_drive = dut.mem_dq_oe;
  assign flash_fpga_drive = dut.flash_drive;
  assign flash_clock = dut.flash_clock;

  assign domain_reset = {dut.mgmt_reset, dut.core_reset, dut.sdram_reset, dut.tx_reset, dut.rx_reset};

  // LINK_STATUS, read here because no frame reaches the engine without a gigabit link
  assign link_status = dut.controller.management.link_status;

  // unit states, printed by the bench when it runs verbose
  assign probe = {dut.controller.message_engine.engine, 1'b0, 4'(dut.controller.message_engine.stage), 1'b0,
                  3'(dut.controller.message_engine.core_phase), 4'(dut.engine.sweep.control.state), dut.stream_busy,
                  dut.sweep_done, dut.first_missing, dut.controller.start_ready, dut.controller.start_valid,
                  dut.controller.abort_valid, dut.controller.finished_valid, dut.load_write_valid,
                  dut.load_write_ready, dut.return_read_valid, dut.return_read_ready,
                  12'(dut.controller.message_engine.frames_sent), 4'(dut.stream.writer.job), 6'd0};

  // load and return stream items at the streamer, for debugging runs
  assign load_fire = dut.load_write_valid && dut.load_write_ready;
  assign load_item = dut.load_write_data;
  assign return_fire = dut.return_read_valid && dut.return_read_ready;
  assign return_item = dut.return_read_data;

  // home atoms claimed during the last home cell while a filter FIFO is nearly full
  logic any_nearly_full;

  assign any_nearly_full = |dut.engine.groups[0].nearly_full || |dut.engine.groups[1].nearly_full
                        || |dut.engine.groups[2].nearly_full;

  initial crowded_claims = 0;

  always @(posedge dut.core_clk)
    if (dut.engine.claim_valid && any_nearly_full
        && 10'(dut.engine.sweep.sequencer.current_cell) + 10'd1 == dut.engine.sweep.cell_count)
      crowded_claims <= crowded_claims + 1;

  // pipeline table writes, and those made while the pipeline holds a pair
  logic [2:0] table_write_now, pairs_in_flight;

  for (genvar g = 0; g < 3; g++) begin : table_watch
    assign table_write_now[g] = dut.engine.groups[g].pipeline.table_write_q;
    assign pairs_in_flight[g] = |dut.engine.groups[g].pipeline.valid_pipe || dut.engine.groups[g].pipeline.in_valid;
  end

  initial begin
    table_writes = 0;
    table_writes_in_flight = 0;
  end

  always @(posedge dut.core_clk) begin
    if (|table_write_now)
      table_writes <= table_writes + 1;
    if (|(table_write_now & pairs_in_flight))
      table_writes_in_flight <= table_writes_in_flight + 1;
  end

  // the PHY reset hold (10 ms), the PHY start-up wait (50 ms) and the link poll period (10 ms) of
  // mgmt are moved on to shortly before their ends, because the top level has no parameter for them
  localparam int RESET_WARP = 500;
  localparam int START_WARP = 500;
  localparam int POLL_WARP = 1000;

  int warp_target;

  always @(negedge dut.mgmt_clk) begin
    warp_target = -1;
    case (int'(dut.controller.management.policy))
      0: if (int'(dut.controller.management.policy_timer) < dut.controller.management.PHY_RESET_CYCLES - RESET_WARP)
           warp_target = dut.controller.management.PHY_RESET_CYCLES - RESET_WARP;
      1: if (int'(dut.controller.management.policy_timer) < dut.controller.management.PHY_START_CYCLES - START_WARP)
           warp_target = dut.controller.management.PHY_START_CYCLES - START_WARP;
      5: if (int'(dut.controller.management.policy_timer) < dut.controller.management.POLL_CYCLES - POLL_WARP)
           warp_target = dut.controller.management.POLL_CYCLES - POLL_WARP;
      default: ;
    endcase
    if (warp_target >= 0)
      dut.controller.management.policy_timer = warp_target;
  end

  // a soft reset requested in mid-step, as a write of CONTROL would request it. the host cannot
  // write CONTROL then, because register writes are refused outside IDLE
  logic [3:0] reset_requested = 4'b0000;

  always @(negedge dut.mgmt_clk) begin
    if (reset_request != 4'b0000 && reset_requested == 4'b0000)
      dut.controller.management.soft_pending = dut.controller.management.soft_pending | reset_request;
    reset_requested = reset_request;
  end

endmodule
