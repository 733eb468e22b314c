module control #(
  parameter logic [4:0]  PHY_ADDRESS        = 5'd1,
  parameter logic [4:0]  DOWNSHIFT_REGISTER = 5'd20,
  parameter logic [15:0] DOWNSHIFT_MASK     = 16'h0010
) (
  // message engine, sdram_clk
  input  logic               sdram_clk,
  input  logic               sdram_rst,
  input  logic               sdram_tick,

  input  logic               slot_ready,
  input  logic [10:0]        slot_length,
  output logic [8:0]         read_address,
  input  logic [31:0]        read_data,
  output logic               release_slot,
  input  logic               read_held,

  output logic               tx_valid,
  input  logic               tx_ready,
  output logic [31:0]        tx_data,
  input  logic               tx_held,

  output logic               store_request_valid,
  input  logic               store_request_ready,
  output logic               store_request_write,
  output logic               store_request_stream,
  output logic [23:0]        store_request_address,
  output logic [15:0]        store_request_length,
  output logic               store_write_valid,
  input  logic               store_write_ready,
  output logic [31:0]        store_write_data,

  output logic               fetch_request_valid,
  input  logic               fetch_request_ready,
  output logic               fetch_request_write,
  output logic               fetch_request_stream,
  output logic [23:0]        fetch_request_address,
  output logic [15:0]        fetch_request_length,
  input  logic               fetch_read_valid,
  input  logic [31:0]        fetch_read_data,

  output logic               cell_table_write,
  output logic [8:0]         cell_table_cell,
  output logic [14:0]        cell_table_first,
  output logic [6:0]         cell_table_count,
  output logic               step_start,
  output logic [3:0]         grid_x,
  output logic [3:0]         grid_y,
  output logic [3:0]         grid_z,
  output logic [26:0]        cell_edge_x,
  output logic [26:0]        cell_edge_y,
  output logic [26:0]        cell_edge_z,
  output logic [15:0]        first_missing,
  output logic               step_abort,
  input  logic               streamer_busy,
  input  logic               sweep_done,
  input  logic               cell_final_valid,
  input  logic [8:0]         cell_final,
  input  logic               cell_mismatch,
  input  logic               out_sat,

  // core step ports, core_clk
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               core_tick,
  output logic               core_start_valid,
  input  logic               core_start_ready,
  output logic [2:0][3:0]    core_start_grid,
  output logic [2:0][26:0]   core_start_cell_edge,
  output logic [48:0]        core_start_rc2,
  output logic [18:0]        core_start_filter_rc2,
  output logic [7:0]         core_start_table_exp,
  output logic [11:0]        core_start_force_shift,
  output logic [31:0]        core_start_scale14_lj,
  output logic               core_abort_valid,
  input  logic               core_abort_ready,
  input  logic               core_finished_valid,
  output logic               core_finished_ready,
  input  logic [7:0]         core_finished_status,
  output logic               core_table_valid,
  input  logic               core_table_ready,
  output logic [107:0]       core_table_data,

  // receive outcomes, rx_clk
  input  logic               rx_clk,
  input  logic               rx_rst,
  input  logic               rx_tick,
  input  logic               outcome_valid,
  input  logic [3:0]         outcome,

  // management, mgmt_clk
  input  logic               mgmt_clk,
  input  logic               mgmt_rst,
  input  logic               mgmt_tick,
  input  logic               plls_locked,
  input  logic               rx_clock_present,
  input  logic [3:0]         domain_resets,
  output logic [3:0]         soft_reset,
  output logic               link_gigabit,
  output logic               address_valid,
  input  logic               address_ready,
  output logic [47:0]        address_mac,
  output logic [31:0]        address_ip,
  output logic [15:0]        local_port,
  output logic               phy_reset,
  output logic               mdc,
  output logic               mdio_out,
  output logic               mdio_drive,
  input  logic               mdio_in,
  output logic               flash_clock,
  output logic               flash_select,
  output logic [3:0]         flash_out,
  output logic [3:0]         flash_drive,
  input  logic [3:0]         flash_in,
  output logic [2:0]         leds
);

  // held flags that only the far side needs
  logic [8:0] unused_held;
  logic        unused_abort;

  // step start, abort, finished and table load, sdram_clk to core_clk and back
  logic         start_valid, start_ready, start_held;
  logic [48:0]  setup_rc2;
  logic [18:0]  setup_filter_rc2;
  logic [7:0]   setup_table_exp;
  logic [11:0]  setup_force_shift;
  logic [31:0]  setup_scale14_lj;
  logic         abort_valid, abort_ready, abort_held;
  logic         finished_valid, finished_ready, finished_held;
  logic [7:0]   finished_status;
  logic         table_valid, table_ready, table_held;
  logic [107:0] table_data;
  logic         core_held;

  assign core_held = start_held || abort_held || finished_held || table_held;

  cdc_handshake #(.WIDTH(213)) start_crossing (
    .source_clk         (sdram_clk),
    .source_rst         (sdram_rst),
    .source_tick        (sdram_tick),
    .source_valid       (start_valid),
    .source_ready       (start_ready),
    .source_data        ({grid_z, grid_y, grid_x, cell_edge_z, cell_edge_y, cell_edge_x, setup_rc2,
                          setup_filter_rc2, setup_table_exp, setup_force_shift,
                          setup_scale14_lj}),
    .source_held        (start_held),
    .destination_clk    (core_clk),
    .destination_rst    (core_rst),
    .destination_tick   (core_tick),
    .destination_valid  (core_start_valid),
    .destination_ready  (core_start_ready),
    .destination_data   ({core_start_grid, core_start_cell_edge, core_start_rc2, core_start_filter_rc2,
                          core_start_table_exp, core_start_force_shift, core_start_scale14_lj}),
    .destination_held   (unused_held[0])
  );

  cdc_handshake #(.WIDTH(1)) abort_crossing (
    .source_clk         (sdram_clk),
    .source_rst         (sdram_rst),
    .source_tick        (sdram_tick),
    .source_valid       (abort_valid),
    .source_ready       (abort_ready),
    .source_data        (1'b1),
    .source_held        (abort_held),
    .destination_clk    (core_clk),
    .destination_rst    (core_rst),
    .destination_tick   (core_tick),
    .destination_valid  (core_abort_valid),
    .destination_ready  (core_abort_ready),
    .destination_data   (unused_abort),
    .destination_held   (unused_held[1])
  );

  cdc_handshake #(.WIDTH(8)) finished_crossing (
    .source_clk         (core_clk),
    .source_rst         (core_rst),
    .source_tick        (core_tick),
    .source_valid       (core_finished_valid),
    .source_ready       (core_finished_ready),
    .source_data        (core_finished_status),
    .source_held        (unused_held[2]),
    .destination_clk    (sdram_clk),
    .destination_rst    (sdram_rst),
    .destination_tick   (sdram_tick),
    .destination_valid  (finished_valid),
    .destination_ready  (finished_ready),
    .destination_data   (finished_status),
    .destination_held   (finished_held)
  );

  cdc_fifo #(.WIDTH(108), .ADDR_WIDTH(4)) table_crossing (
    .write_clk   (sdram_clk),
    .write_rst   (sdram_rst),
    .write_tick  (sdram_tick),
    .write_valid (table_valid),
    .write_ready (table_ready),
    .write_data  (table_data),
    .write_held  (table_held),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .read_tick   (core_tick),
    .read_valid  (core_table_valid),
    .read_ready  (core_table_ready),
    .read_data   (core_table_data),
    .read_held   (unused_held[3])
  );

  // register bus and flash data, sdram_clk to mgmt_clk and back
  logic        request_valid, request_ready, request_held;
  logic [48:0] request_data;
  logic        answer_valid, answer_ready, answer_held;
  logic [33:0] answer_data;
  logic        flash_valid, flash_ready, flash_held;
  logic [31:0] flash_data;
  logic        mgmt_request_valid, mgmt_request_ready;
  logic [48:0] mgmt_request_data;
  logic        mgmt_answer_valid, mgmt_answer_ready;
  logic [33:0] mgmt_answer_data;
  logic        mgmt_flash_valid, mgmt_flash_ready;
  logic [31:0] mgmt_flash_data;
  logic        mgmt_held;

  assign mgmt_held = request_held || answer_held || flash_held;

  cdc_handshake #(.WIDTH(49)) request_crossing (
    .source_clk         (sdram_clk),
    .source_rst         (sdram_rst),
    .source_tick        (sdram_tick),
    .source_valid       (request_valid),
    .source_ready       (request_ready),
    .source_data        (request_data),
    .source_held        (request_held),
    .destination_clk    (mgmt_clk),
    .destination_rst    (mgmt_rst),
    .destination_tick   (mgmt_tick),
    .destination_valid  (mgmt_request_valid),
    .destination_ready  (mgmt_request_ready),
    .destination_data   (mgmt_request_data),
    .destination_held   (unused_held[4])
  );

  cdc_handshake #(.WIDTH(34)) answer_crossing (
    .source_clk         (mgmt_clk),
    .source_rst         (mgmt_rst),
    .source_tick        (mgmt_tick),
    .source_valid       (mgmt_answer_valid),
    .source_ready       (mgmt_answer_ready),
    .source_data        (mgmt_answer_data),
    .source_held        (unused_held[5]),
    .destination_clk    (sdram_clk),
    .destination_rst    (sdram_rst),
    .destination_tick   (sdram_tick),
    .destination_valid  (answer_valid),
    .destination_ready  (answer_ready),
    .destination_data   (answer_data),
    .destination_held   (answer_held)
  );

  // one FLASH_DATA message fits, so the message engine never waits for the flash
  cdc_fifo #(.WIDTH(32), .ADDR_WIDTH(8), .BLOCK_RAM(1'b1)) flash_crossing (
    .write_clk   (sdram_clk),
    .write_rst   (sdram_rst),
    .write_tick  (sdram_tick),
    .write_valid (flash_valid),
    .write_ready (flash_ready),
    .write_data  (flash_data),
    .write_held  (flash_held),
    .read_clk    (mgmt_clk),
    .read_rst    (mgmt_rst),
    .read_tick   (mgmt_tick),
    .read_valid  (mgmt_flash_valid),
    .read_ready  (mgmt_flash_ready),
    .read_data   (mgmt_flash_data),
    .read_held   (unused_held[6])
  );

  // receive outcome counts, rx_clk to mgmt_clk
  logic        count_valid, count_ready;
  logic [31:0] count_data;
  logic        counts_valid, counts_ready;
  logic [31:0] counts;

  count_relay relay (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .outcome_valid (outcome_valid),
    .outcome       (outcome),
    .send_valid    (count_valid),
    .send_ready    (count_ready),
    .send_data     (count_data)
  );

  cdc_handshake #(.WIDTH(32)) count_crossing (
    .source_clk         (rx_clk),
    .source_rst         (rx_rst),
    .source_tick        (rx_tick),
    .source_valid       (count_valid),
    .source_ready       (count_ready),
    .source_data        (count_data),
    .source_held        (unused_held[7]),
    .destination_clk    (mgmt_clk),
    .destination_rst    (mgmt_rst),
    .destination_tick   (mgmt_tick),
    .destination_valid  (counts_valid),
    .destination_ready  (counts_ready),
    .destination_data   (counts),
    .destination_held   (unused_held[8])
  );

  step_control message_engine (
    .clk                   (sdram_clk),
    .rst                   (sdram_rst),
    .slot_ready            (slot_ready),
    .slot_length           (slot_length),
    .read_address          (read_address),
    .read_data             (read_data),
    .release_slot          (release_slot),
    .read_held             (read_held),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data),
    .tx_held               (tx_held),
    .store_request_valid   (store_request_valid),
    .store_request_ready   (store_request_ready),
    .store_request_write   (store_request_write),
    .store_request_stream  (store_request_stream),
    .store_request_address (store_request_address),
    .store_request_length  (store_request_length),
    .store_write_valid     (store_write_valid),
    .store_write_ready     (store_write_ready),
    .store_write_data      (store_write_data),
    .fetch_request_valid   (fetch_request_valid),
    .fetch_request_ready   (fetch_request_ready),
    .fetch_request_write   (fetch_request_write),
    .fetch_request_stream  (fetch_request_stream),
    .fetch_request_address (fetch_request_address),
    .fetch_request_length  (fetch_request_length),
    .fetch_read_valid      (fetch_read_valid),
    .fetch_read_data       (fetch_read_data),
    .cell_table_write      (cell_table_write),
    .cell_table_cell       (cell_table_cell),
    .cell_table_first      (cell_table_first),
    .cell_table_count      (cell_table_count),
    .step_start            (step_start),
    .grid_x                (grid_x),
    .grid_y                (grid_y),
    .grid_z                (grid_z),
    .cell_edge_x           (cell_edge_x),
    .cell_edge_y           (cell_edge_y),
    .cell_edge_z           (cell_edge_z),
    .first_missing         (first_missing),
    .step_abort            (step_abort),
    .streamer_busy         (streamer_busy),
    .sweep_done            (sweep_done),
    .cell_final_valid      (cell_final_valid),
    .cell_final            (cell_final),
    .cell_mismatch         (cell_mismatch),
    .out_sat               (out_sat),
    .start_valid           (start_valid),
    .start_ready           (start_ready),
    .setup_rc2             (setup_rc2),
    .setup_filter_rc2      (setup_filter_rc2),
    .setup_table_exp       (setup_table_exp),
    .setup_force_shift     (setup_force_shift),
    .setup_scale14_lj      (setup_scale14_lj),
    .abort_valid           (abort_valid),
    .abort_ready           (abort_ready),
    .finished_valid        (finished_valid),
    .finished_ready        (finished_ready),
    .finished_status       (finished_status),
    .table_valid           (table_valid),
    .table_ready           (table_ready),
    .table_data            (table_data),
    .core_held             (core_held),
    .request_valid         (request_valid),
    .request_ready         (request_ready),
    .request_data          (request_data),
    .answer_valid          (answer_valid),
    .answer_ready          (answer_ready),
    .answer_data           (answer_data),
    .flash_valid           (flash_valid),
    .flash_ready           (flash_ready),
    .flash_data            (flash_data),
    .mgmt_held             (mgmt_held),
    .link_gigabit          (link_gigabit)
  );

  mgmt #(
    .PHY_ADDRESS        (PHY_ADDRESS),
    .DOWNSHIFT_REGISTER (DOWNSHIFT_REGISTER),
    .DOWNSHIFT_MASK     (DOWNSHIFT_MASK)
  ) management (
    .clk              (mgmt_clk),
    .rst              (mgmt_rst),
    .request_valid    (mgmt_request_valid),
    .request_ready    (mgmt_request_ready),
    .request_data     (mgmt_request_data),
    .answer_valid     (mgmt_answer_valid),
    .answer_ready     (mgmt_answer_ready),
    .answer_data      (mgmt_answer_data),
    .flash_valid      (mgmt_flash_valid),
    .flash_ready      (mgmt_flash_ready),
    .flash_data       (mgmt_flash_data),
    .counts_valid     (counts_valid),
    .counts_ready     (counts_ready),
    .counts           (counts),
    .plls_locked      (plls_locked),
    .rx_clock_present (rx_clock_present),
    .domain_resets    (domain_resets),
    .soft_reset       (soft_reset),
    .link_gigabit     (link_gigabit),
    .address_valid    (address_valid),
    .address_ready    (address_ready),
    .address_mac      (address_mac),
    .address_ip       (address_ip),
    .local_port       (local_port),
    .phy_reset        (phy_reset),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_drive       (mdio_drive),
    .mdio_in          (mdio_in),
    .flash_clock      (flash_clock),
    .flash_select     (flash_select),
    .flash_out        (flash_out),
    .flash_drive      (flash_drive),
    .flash_in         (flash_in),
    .leds             (leds)
  );

endmodule
