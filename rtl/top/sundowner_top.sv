module sundowner_top #(
  parameter int QUIET_LOG2    = 16,
  parameter int POWER_UP_WAIT = 20000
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

  // clocks and resets
  logic rx_clk, tx_clk, tx_clk_shifted, sdram_clk, core_clk, mgmt_clk;
  logic rx_reset, tx_reset, sdram_reset, core_reset, mgmt_reset;
  logic rx_tick, tx_tick, sdram_tick, core_tick, mgmt_tick;
  logic plls_locked, rx_clock_present;
  logic [3:0] soft_reset;

  assign rx_clk = rgmii_rxc;

  clock_reset #(.QUIET_LOG2(QUIET_LOG2)) clocks (
    .osc_clk          (osc_clk),
    .button_reset_n   (button_reset_n),
    .rx_clk           (rx_clk),
    .soft_reset       (soft_reset),
    .tx_clk           (tx_clk),
    .tx_clk_shifted   (tx_clk_shifted),
    .sdram_clk        (sdram_clk),
    .core_clk         (core_clk),
    .mgmt_clk         (mgmt_clk),
    .rx_reset         (rx_reset),
    .tx_reset         (tx_reset),
    .sdram_reset      (sdram_reset),
    .core_reset       (core_reset),
    .mgmt_reset       (mgmt_reset),
    .rx_tick          (rx_tick),
    .tx_tick          (tx_tick),
    .sdram_tick       (sdram_tick),
    .core_tick        (core_tick),
    .mgmt_tick        (mgmt_tick),
    .plls_locked      (plls_locked),
    .rx_clock_present (rx_clock_present)
  );

  // rgmii cells
  logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
  logic       rxctl_rise, rxctl_fall, txctl_rise, txctl_fall;

  rgmii_io rgmii (
    .rx_clk         (rx_clk),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rxd_rise       (rxd_rise),
    .rxd_fall       (rxd_fall),
    .rxctl_rise     (rxctl_rise),
    .rxctl_fall     (rxctl_fall),
    .tx_clk         (tx_clk),
    .tx_clk_shifted (tx_clk_shifted),
    .txd_rise       (txd_rise),
    .txd_fall       (txd_fall),
    .txctl_rise     (txctl_rise),
    .txctl_fall     (txctl_fall),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl)
  );

  // network addresses, mgmt_clk
  logic        address_valid, address_ready;
  logic [47:0] address_mac;
  logic [31:0] address_ip;
  logic [15:0] local_port;

  // ethernet
  logic        mac_slot_ready, mac_release_slot, mac_read_held;
  logic [10:0] mac_slot_length;
  logic [47:0] mac_slot_mac;
  logic [31:0] mac_slot_ip;
  logic [15:0] mac_slot_port;
  logic [8:0]  mac_ring_address;
  logic [31:0] mac_ring_data;
  logic        payload_valid, payload_ready, payload_held;
  logic [31:0] payload_data;
  logic        outcome_valid;
  logic [3:0]  outcome;
  logic [3:0]  counter_select;
  logic [15:0] counter_value;
  logic [15:0] tx_frames;
  logic        tx_length_error;

  // the mac receives nothing without a gigabit link, so ARP goes unanswered then too
  logic link_gigabit, rx_link;

  cdc_sync link_to_rx (
    .clk (rx_clk),
    .rst (rx_reset),
    .d   (link_gigabit),
    .q   (rx_link)
  );

  eth_mac mac (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_reset),
    .rx_tick         (rx_tick),
    .rxd_rise        (rxd_rise),
    .rxd_fall        (rxd_fall),
    .rxctl_rise      (rxctl_rise && rx_link),
    .rxctl_fall      (rxctl_fall && rx_link),
    .tx_clk          (tx_clk),
    .tx_rst          (tx_reset),
    .tx_tick         (tx_tick),
    .txd_rise        (txd_rise),
    .txd_fall        (txd_fall),
    .txctl_rise      (txctl_rise),
    .txctl_fall      (txctl_fall),
    .address_clk     (mgmt_clk),
    .address_rst     (mgmt_reset),
    .address_tick    (mgmt_tick),
    .address_valid   (address_valid),
    .address_ready   (address_ready),
    .address_mac     (address_mac),
    .address_ip      (address_ip),
    .local_port      (local_port),
    .read_clk        (sdram_clk),
    .read_rst        (sdram_reset),
    .read_tick       (sdram_tick),
    .slot_ready      (mac_slot_ready),
    .slot_length     (mac_slot_length),
    .slot_mac        (mac_slot_mac),
    .slot_ip         (mac_slot_ip),
    .slot_port       (mac_slot_port),
    .read_address    (mac_ring_address),
    .read_data       (mac_ring_data),
    .release_slot    (mac_release_slot),
    .read_held       (mac_read_held),
    .source_clk      (sdram_clk),
    .source_rst      (sdram_reset),
    .source_tick     (sdram_tick),
    .source_valid    (payload_valid),
    .source_ready    (payload_ready),
    .source_data     (payload_data),
    .source_held     (payload_held),
    .outcome_valid   (outcome_valid),
    .outcome         (outcome),
    .counter_select  (counter_select),
    .counter_value   (counter_value),
    .tx_frames       (tx_frames),
    .tx_length_error (tx_length_error)
  );

  // the message engine reads the sender of each frame ahead of its payload
  logic        slot_ready, release_slot, read_held;
  logic [10:0] slot_length;
  logic [8:0]  ring_address;
  logic [31:0] ring_data;

  ring_sender ring (
    .clk              (sdram_clk),
    .mac_slot_ready   (mac_slot_ready),
    .mac_slot_length  (mac_slot_length),
    .mac_slot_mac     (mac_slot_mac),
    .mac_slot_ip      (mac_slot_ip),
    .mac_slot_port    (mac_slot_port),
    .mac_read_address (mac_ring_address),
    .mac_read_data    (mac_ring_data),
    .mac_release_slot (mac_release_slot),
    .mac_read_held    (mac_read_held),
    .slot_ready       (slot_ready),
    .slot_length      (slot_length),
    .read_address     (ring_address),
    .read_data        (ring_data),
    .release_slot     (release_slot),
    .read_held        (read_held)
  );

  // sdram controller, client 0 for received frames first as the interface chapter requires
  localparam int CLIENTS = 5;
  localparam int CLIENT_FRAMES = 0;
  localparam int CLIENT_WINDOW = 1;
  localparam int CLIENT_HOME = 2;
  localparam int CLIENT_FORCE = 3;
  localparam int CLIENT_CONTROL = 4;

  logic                     sdram_ready;
  logic [CLIENTS-1:0]       request_valid, request_ready, request_write, request_stream;
  logic [CLIENTS-1:0][23:0] request_address;
  logic [CLIENTS-1:0][15:0] request_length;
  logic [CLIENTS-1:0]       write_valid, write_ready, read_valid;
  logic [CLIENTS-1:0][31:0] write_data;
  logic [31:0]              read_data;

  logic        mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dq_oe;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  logic [31:0] mem_dq_out, mem_dq_in, mem_dq_tristate;

  sdram_ctrl #(
    .CLIENTS       (CLIENTS),
    .POWER_UP_WAIT (POWER_UP_WAIT),
    .IO_REGISTERS  (1'b1)
  ) memory (
    .clk               (sdram_clk),
    .rst               (sdram_reset),
    .ready             (sdram_ready),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (request_write),
    .request_stream    (request_stream),
    .request_address   (request_address),
    .request_length    (request_length),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .sdram_cke         (mem_cke),
    .sdram_cs_n        (mem_cs_n),
    .sdram_ras_n       (mem_ras_n),
    .sdram_cas_n       (mem_cas_n),
    .sdram_we_n        (mem_we_n),
    .sdram_ba          (mem_ba),
    .sdram_a           (mem_a),
    .sdram_dqm         (mem_dqm),
    .sdram_dq_out      (mem_dq_out),
    .sdram_dq_oe       (mem_dq_oe),
    .sdram_dq_tristate (mem_dq_tristate),
    .sdram_dq_in       (mem_dq_in)
  );

  sdram_io sdram (
    .clk         (sdram_clk),
    .cke         (mem_cke),
    .cs_n        (mem_cs_n),
    .ras_n       (mem_ras_n),
    .cas_n       (mem_cas_n),
    .we_n        (mem_we_n),
    .ba          (mem_ba),
    .a           (mem_a),
    .dqm         (mem_dqm),
    .dq_out      (mem_dq_out),
    .dq_tristate (mem_dq_tristate),
    .dq_in       (mem_dq_in),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // streamer, sdram_clk
  logic         cell_table_write;
  logic [8:0]   cell_table_cell;
  logic [14:0]  cell_table_first;
  logic [6:0]   cell_table_count;
  logic         stream_start, stream_abort, stream_busy, sweep_done;
  logic [2:0][3:0]  step_grid;
  logic [2:0][26:0] step_cell_edge;
  logic [15:0]  first_missing;
  logic         cell_final_valid, cell_mismatch, out_sat;
  logic [8:0]   cell_final;

  logic         window_write, home_write, far_write;
  logic [12:0]  window_address;
  logic [127:0] window_data;
  logic [8:0]   home_address;
  logic [143:0] home_data;
  logic [10:0]  far_address;
  logic [17:0]  far_data;

  logic         load_write_valid, load_write_ready, return_read_valid, return_read_ready;
  logic [127:0] load_write_data, return_read_data;
  logic         load_write_held, load_read_held, return_write_held, return_read_held;

  streamer stream (
    .clk                    (sdram_clk),
    .rst                    (sdram_reset),
    .table_write            (cell_table_write),
    .table_cell             (cell_table_cell),
    .table_first            (cell_table_first),
    .table_count            (cell_table_count),
    .step_start             (stream_start),
    .grid_x                 (step_grid[0]),
    .grid_y                 (step_grid[1]),
    .grid_z                 (step_grid[2]),
    .cell_edge_x            (step_cell_edge[0]),
    .cell_edge_y            (step_cell_edge[1]),
    .cell_edge_z            (step_cell_edge[2]),
    .first_missing          (first_missing),
    .step_abort             (stream_abort),
    .load_held              (load_write_held),
    .return_held            (return_read_held),
    .busy                   (stream_busy),
    .sweep_done             (sweep_done),
    .cell_final_valid       (cell_final_valid),
    .cell_final             (cell_final),
    .cell_mismatch          (cell_mismatch),
    .out_sat                (out_sat),
    .window_write           (window_write),
    .window_address         (window_address),
    .window_data            (window_data),
    .home_write             (home_write),
    .home_address           (home_address),
    .home_data              (home_data),
    .far_write              (far_write),
    .far_address            (far_address),
    .far_data               (far_data),
    .load_valid             (load_write_valid),
    .load_ready             (load_write_ready),
    .load_data              (load_write_data),
    .return_valid           (return_read_valid),
    .return_ready           (return_read_ready),
    .return_data            (return_read_data),
    .window_request_valid   (request_valid[CLIENT_WINDOW]),
    .window_request_ready   (request_ready[CLIENT_WINDOW]),
    .window_request_write   (request_write[CLIENT_WINDOW]),
    .window_request_stream  (request_stream[CLIENT_WINDOW]),
    .window_request_address (request_address[CLIENT_WINDOW]),
    .window_request_length  (request_length[CLIENT_WINDOW]),
    .window_read_valid      (read_valid[CLIENT_WINDOW]),
    .window_read_data       (read_data),
    .home_request_valid     (request_valid[CLIENT_HOME]),
    .home_request_ready     (request_ready[CLIENT_HOME]),
    .home_request_write     (request_write[CLIENT_HOME]),
    .home_request_stream    (request_stream[CLIENT_HOME]),
    .home_request_address   (request_address[CLIENT_HOME]),
    .home_request_length    (request_length[CLIENT_HOME]),
    .home_read_valid        (read_valid[CLIENT_HOME]),
    .home_read_data         (read_data),
    .force_request_valid    (request_valid[CLIENT_FORCE]),
    .force_request_ready    (request_ready[CLIENT_FORCE]),
    .force_request_write    (request_write[CLIENT_FORCE]),
    .force_request_stream   (request_stream[CLIENT_FORCE]),
    .force_request_address  (request_address[CLIENT_FORCE]),
    .force_request_length   (request_length[CLIENT_FORCE]),
    .force_write_valid      (write_valid[CLIENT_FORCE]),
    .force_write_ready      (write_ready[CLIENT_FORCE]),
    .force_write_data       (write_data[CLIENT_FORCE])
  );

  // the streamer's gathers only read
  assign write_valid[CLIENT_WINDOW] = 1'b0;
  assign write_valid[CLIENT_HOME]   = 1'b0;
  assign write_data[CLIENT_WINDOW]  = '0;
  assign write_data[CLIENT_HOME]    = '0;

  // sdram to core crossings
  logic         load_valid, load_ready, return_valid, return_ready;
  logic [127:0] load_data, return_data;

  cdc_fifo #(.WIDTH(128), .ADDR_WIDTH(4)) load_stream (
    .write_clk   (sdram_clk),
    .write_rst   (sdram_reset),
    .write_tick  (sdram_tick),
    .write_valid (load_write_valid),
    .write_ready (load_write_ready),
    .write_data  (load_write_data),
    .write_held  (load_write_held),
    .read_clk    (core_clk),
    .read_rst    (core_reset),
    .read_tick   (core_tick),
    .read_valid  (load_valid),
    .read_ready  (load_ready),
    .read_data   (load_data),
    .read_held   (load_read_held)
  );

  cdc_fifo #(.WIDTH(128), .ADDR_WIDTH(4)) return_stream (
    .write_clk   (core_clk),
    .write_rst   (core_reset),
    .write_tick  (core_tick),
    .write_valid (return_valid),
    .write_ready (return_ready),
    .write_data  (return_data),
    .write_held  (return_write_held),
    .read_clk    (sdram_clk),
    .read_rst    (sdram_reset),
    .read_tick   (sdram_tick),
    .read_valid  (return_read_valid),
    .read_ready  (return_read_ready),
    .read_data   (return_read_data),
    .read_held   (return_read_held)
  );

  // core, with its step ports on core_clk
  logic               core_start_valid, core_start_ready, core_abort_valid, core_abort_ready;
  logic [2:0][3:0]    core_start_grid;
  logic [2:0][26:0]   core_start_cell_edge;
  logic [48:0]        core_start_rc2;
  logic [18:0]        core_start_filter_rc2;
  logic [7:0]         core_start_table_exp;
  logic [11:0]        core_start_force_shift;
  logic [31:0]        core_start_scale14_lj;
  logic               core_finished_valid, core_finished_ready;
  logic [7:0]         core_finished_status;
  logic               core_table_valid, core_table_ready;
  logic [107:0]       core_table_data;

  core engine (
    .sdram_clk         (sdram_clk),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_data       (window_data),
    .home_write        (home_write),
    .home_address      (home_address),
    .home_data         (home_data),
    .far_write         (far_write),
    .far_address       (far_address),
    .far_data          (far_data),
    .clk               (core_clk),
    .rst               (core_reset),
    .start_valid       (core_start_valid),
    .start_ready       (core_start_ready),
    .start_grid        (core_start_grid),
    .start_cell_edge   (core_start_cell_edge),
    .start_rc2         (core_start_rc2),
    .start_filter_rc2  (core_start_filter_rc2),
    .start_table_exp   (core_start_table_exp),
    .start_force_shift (core_start_force_shift),
    .start_scale14_lj  (core_start_scale14_lj),
    .abort_valid       (core_abort_valid),
    .abort_ready       (core_abort_ready),
    .finished_valid    (core_finished_valid),
    .finished_ready    (core_finished_ready),
    .finished_status   (core_finished_status),
    .crossing_held     (load_read_held || return_write_held),
    .table_valid       (core_table_valid),
    .table_ready       (core_table_ready),
    .table_data        (core_table_data),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_data         (load_data),
    .return_valid      (return_valid),
    .return_ready      (return_ready),
    .return_data       (return_data)
  );

  // flash on mgmt_clk, whose clock pin is reached only through USRMCLK
  logic       flash_clock, flash_select;
  logic [3:0] flash_out, flash_drive, flash_in;

  USRMCLK configuration_clock (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  assign flash_cs_n = !flash_select;

  for (genvar i = 0; i < 4; i++) begin : flash_lane
    BB pad (.I(flash_out[i]), .T(!flash_drive[i]), .O(flash_in[i]), .B(flash_io[i]));
  end

  // phy management on mgmt_clk. the interrupt pin is not used, because mgmt polls the PHY
  logic mdio_clock, mdio_out, mdio_drive, mdio_in, phy_reset;

  BB mdio_pad (.I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(phy_mdio));

  assign phy_mdc = mdio_clock;
  assign phy_reset_n = !phy_reset;

  // domain status into mgmt_clk, for the reset-abort reasons and the link report
  logic [5:0] status_levels, status_synced;

  // the reset levels are read here as data as well as used as resets
  /* verilator lint_off SYNCASYNCNET */
  assign status_levels = {plls_locked, rx_clock_present, core_reset, sdram_reset, tx_reset, rx_reset};
  /* verilator lint_on SYNCASYNCNET */

  cdc_sync #(.WIDTH(6), .RESET_VALUE(6'b001111)) status_sync (
    .clk (mgmt_clk),
    .rst (mgmt_reset),
    .d   (status_levels),
    .q   (status_synced)
  );

  // message engine on sdram_clk, registers, PHY policy and flash on mgmt_clk, with their crossings
  logic [2:0] mgmt_leds;

  control controller (
    .sdram_clk              (sdram_clk),
    .sdram_rst              (sdram_reset),
    .sdram_tick             (sdram_tick),
    .slot_ready             (slot_ready),
    .slot_length            (slot_length),
    .read_address           (ring_address),
    .read_data              (ring_data),
    .release_slot           (release_slot),
    .read_held              (read_held),
    .tx_valid               (payload_valid),
    .tx_ready               (payload_ready),
    .tx_data                (payload_data),
    .tx_held                (payload_held),
    .store_request_valid    (request_valid[CLIENT_FRAMES]),
    .store_request_ready    (request_ready[CLIENT_FRAMES]),
    .store_request_write    (request_write[CLIENT_FRAMES]),
    .store_request_stream   (request_stream[CLIENT_FRAMES]),
    .store_request_address  (request_address[CLIENT_FRAMES]),
    .store_request_length   (request_length[CLIENT_FRAMES]),
    .store_write_valid      (write_valid[CLIENT_FRAMES]),
    .store_write_ready      (write_ready[CLIENT_FRAMES]),
    .store_write_data       (write_data[CLIENT_FRAMES]),
    .fetch_request_valid    (request_valid[CLIENT_CONTROL]),
    .fetch_request_ready    (request_ready[CLIENT_CONTROL]),
    .fetch_request_write    (request_write[CLIENT_CONTROL]),
    .fetch_request_stream   (request_stream[CLIENT_CONTROL]),
    .fetch_request_address  (request_address[CLIENT_CONTROL]),
    .fetch_request_length   (request_length[CLIENT_CONTROL]),
    .fetch_read_valid       (read_valid[CLIENT_CONTROL]),
    .fetch_read_data        (read_data),
    .cell_table_write       (cell_table_write),
    .cell_table_cell        (cell_table_cell),
    .cell_table_first       (cell_table_first),
    .cell_table_count       (cell_table_count),
    .step_start             (stream_start),
    .grid_x                 (step_grid[0]),
    .grid_y                 (step_grid[1]),
    .grid_z                 (step_grid[2]),
    .cell_edge_x            (step_cell_edge[0]),
    .cell_edge_y            (step_cell_edge[1]),
    .cell_edge_z            (step_cell_edge[2]),
    .first_missing          (first_missing),
    .step_abort             (stream_abort),
    .streamer_busy          (stream_busy),
    .sweep_done             (sweep_done),
    .cell_final_valid       (cell_final_valid),
    .cell_final             (cell_final),
    .cell_mismatch          (cell_mismatch),
    .out_sat                (out_sat),
    .core_clk               (core_clk),
    .core_rst               (core_reset),
    .core_tick              (core_tick),
    .core_start_valid       (core_start_valid),
    .core_start_ready       (core_start_ready),
    .core_start_grid        (core_start_grid),
    .core_start_cell_edge   (core_start_cell_edge),
    .core_start_rc2         (core_start_rc2),
    .core_start_filter_rc2  (core_start_filter_rc2),
    .core_start_table_exp   (core_start_table_exp),
    .core_start_force_shift (core_start_force_shift),
    .core_start_scale14_lj  (core_start_scale14_lj),
    .core_abort_valid       (core_abort_valid),
    .core_abort_ready       (core_abort_ready),
    .core_finished_valid    (core_finished_valid),
    .core_finished_ready    (core_finished_ready),
    .core_finished_status   (core_finished_status),
    .core_table_valid       (core_table_valid),
    .core_table_ready       (core_table_ready),
    .core_table_data        (core_table_data),
    .rx_clk                 (rx_clk),
    .rx_rst                 (rx_reset),
    .rx_tick                (rx_tick),
    .outcome_valid          (outcome_valid),
    .outcome                (outcome),
    .mgmt_clk               (mgmt_clk),
    .mgmt_rst               (mgmt_reset),
    .mgmt_tick              (mgmt_tick),
    .plls_locked            (status_synced[5]),
    .rx_clock_present       (status_synced[4]),
    .domain_resets          (status_synced[3:0]),
    .soft_reset             (soft_reset),
    .link_gigabit           (link_gigabit),
    .address_valid          (address_valid),
    .address_ready          (address_ready),
    .address_mac            (address_mac),
    .address_ip             (address_ip),
    .local_port             (local_port),
    .phy_reset              (phy_reset),
    .mdc                    (mdio_clock),
    .mdio_out               (mdio_out),
    .mdio_drive             (mdio_drive),
    .mdio_in                (mdio_in),
    .flash_clock            (flash_clock),
    .flash_select           (flash_select),
    .flash_out              (flash_out),
    .flash_drive            (flash_drive),
    .flash_in               (flash_in),
    .leds                   (mgmt_leds)
  );

  // the outcome counters inside eth_mac are not read, because mgmt counts the outcomes itself
  assign counter_select = '0;

  // leds: heartbeat on the oscillator, fast while a pll is out of lock, then link, receive
  // activity and fault from mgmt
  logic [24:0] blink_count;
  logic        heartbeat;

  initial begin
    blink_count = '0;
    heartbeat   = 1'b0;
  end

  always_ff @(posedge osc_clk) begin
    blink_count <= blink_count + 1'b1;
    heartbeat   <= plls_locked ? blink_count[24] : blink_count[21];
  end

  assign led = {mgmt_leds, heartbeat};

endmodule
