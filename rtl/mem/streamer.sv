module streamer
  import streamer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         table_write,
  input  logic [8:0]   table_cell,
  input  logic [14:0]  table_first,
  input  logic [6:0]   table_count,
  input  logic         step_start,
  input  logic [3:0]   grid_x,
  input  logic [3:0]   grid_y,
  input  logic [3:0]   grid_z,
  input  logic [26:0]  cell_edge_x,
  input  logic [26:0]  cell_edge_y,
  input  logic [26:0]  cell_edge_z,
  input  logic [15:0]  first_missing,
  input  logic         step_abort,
  input  logic         load_held,
  input  logic         return_held,
  output logic         busy,
  output logic         sweep_done,
  output logic         cell_final_valid,
  output logic [8:0]   cell_final,
  output logic         cell_mismatch,
  output logic         out_sat,

  output logic         window_write,
  output logic [12:0]  window_address,
  output logic [127:0] window_data,
  output logic         home_write,
  output logic [8:0]   home_address,
  output logic [143:0] home_data,
  output logic         far_write,
  output logic [10:0]  far_address,
  output logic [17:0]  far_data,

  output logic         load_valid,
  input  logic         load_ready,
  output logic [127:0] load_data,
  input  logic         return_valid,
  output logic         return_ready,
  input  logic [127:0] return_data,

  output logic         window_request_valid,
  input  logic         window_request_ready,
  output logic         window_request_write,
  output logic         window_request_stream,
  output logic [23:0]  window_request_address,
  output logic [15:0]  window_request_length,
  input  logic         window_read_valid,
  input  logic [31:0]  window_read_data,

  output logic         home_request_valid,
  input  logic         home_request_ready,
  output logic         home_request_write,
  output logic         home_request_stream,
  output logic [23:0]  home_request_address,
  output logic [15:0]  home_request_length,
  input  logic         home_read_valid,
  input  logic [31:0]  home_read_data,

  output logic         force_request_valid,
  input  logic         force_request_ready,
  output logic         force_request_write,
  output logic         force_request_stream,
  output logic [23:0]  force_request_address,
  output logic [15:0]  force_request_length,
  output logic         force_write_valid,
  input  logic         force_write_ready,
  output logic [31:0]  force_write_data
);

  // step
  logic        start, aborting, start_pending, halt, core_lost, step_end;
  logic [26:0] edge_x, edge_y, edge_z;
  logic        loader_idle, home_idle, writer_done;

  assign start = step_start && !busy;
  assign halt = aborting || !busy;
  assign window_request_write = 1'b0;
  assign home_request_write = 1'b0;
  assign force_request_write = 1'b1;

  assign step_end = busy && writer_done && loader_idle && home_idle;

  // a reset of the core clears both stream crossings, so the done item will never come. the step
  // is then aborted here, and the writer stops waiting for the done item
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy <= 1'b0;
      aborting <= 1'b0;
      core_lost <= 1'b0;
      start_pending <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        core_lost <= 1'b0;
        start_pending <= 1'b1;
      end else if (busy) begin
        if (step_abort || load_held || return_held)
          aborting <= 1'b1;
        if (load_held || return_held)
          core_lost <= 1'b1;
        if (start_pending && load_ready)
          start_pending <= 1'b0;
        if (step_end) begin
          busy <= 1'b0;
          aborting <= 1'b0;
          start_pending <= 1'b0;
          sweep_done <= !aborting && !step_abort;
        end
      end
    end

  always_ff @(posedge clk)
    if (start) begin
      edge_x <= cell_edge_x;
      edge_y <= cell_edge_y;
      edge_z <= cell_edge_z;
    end

  // cell table: first record and count of each cell, written before the step
  (* no_rw_check *) logic [21:0] cell_table [512];
  logic [21:0] cell_read, cell_entry;
  logic [8:0]  table_read_cell;
  logic [2:0]  table_requests, table_grants, table_read, table_valid;
  logic [8:0]  load_table_cell, home_table_cell, order_table_cell;

  // the read is registered twice, in the memory and after it, and is valid two cycles after its grant
  always_ff @(posedge clk) begin
    if (table_write && !busy)
      cell_table[table_cell] <= {table_first, table_count};
    cell_read <= cell_table[table_read_cell];
    cell_entry <= cell_read;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_read <= '0;
      table_valid <= '0;
    end else begin
      table_read <= table_grants;
      table_valid <= table_read;
    end

  // the loader first, then the home gatherer, then the arrival count
  assign table_grants = table_requests[0] ? 3'b001 : table_requests[1] ? 3'b010 : {table_requests[2], 2'b00};
  assign table_read_cell = table_requests[0] ? load_table_cell : table_requests[1] ? home_table_cell
                         : order_table_cell;

  // slot table: the residence in each slot, for the force writer
  (* no_rw_check *) logic [31:0] slot_table [128];
  logic        slot_write;
  logic [6:0]  slot_write_address, slot_read_address;
  logic [31:0] slot_write_data, slot_read_data;

  always_ff @(posedge clk) begin
    if (slot_write)
      slot_table[slot_write_address] <= slot_write_data;
    slot_read_data <= slot_table[slot_read_address];
  end

  // need order
  logic [6:0] plane_cells;
  logic [9:0] cells, arrived;
  logic       geometry_ready;
  logic       load_start, load_second;
  logic [8:0] load_cell;
  logic [6:0] load_slot;
  logic       free_valid, free_partial;
  logic [6:0] free_slot;
  logic [5:0] free_cell;

  streamer_order order (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .stop           (halt),
    .grid_x         (grid_x),
    .grid_y         (grid_y),
    .grid_z         (grid_z),
    .plane_cells    (plane_cells),
    .cells          (cells),
    .geometry_ready (geometry_ready),
    .first_missing  (first_missing),
    .table_request  (table_requests[2]),
    .table_grant    (table_grants[2]),
    .table_valid    (table_valid[2]),
    .table_cell     (order_table_cell),
    .table_first    (cell_entry[21:7]),
    .table_count    (cell_entry[6:0]),
    .arrived        (arrived),
    .loader_idle    (loader_idle),
    .load_start     (load_start),
    .load_cell      (load_cell),
    .load_second    (load_second),
    .load_slot      (load_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .free_partial   (free_partial),
    .free_cell      (free_cell)
  );

  // residence loads
  logic         load_item_valid, load_item_ready, load_mismatch;
  logic [127:0] load_item_data;
  logic [3:0]   grid_x_q;

  always_ff @(posedge clk)
    if (start)
      grid_x_q <= grid_x;

  streamer_load loader (
    .clk             (clk),
    .rst             (rst),
    .start           (load_start),
    .start_cell      (load_cell),
    .start_second    (load_second),
    .start_slot      (load_slot),
    .stop            (halt),
    .idle            (loader_idle),
    .grid_x          (grid_x_q),
    .plane_cells     (plane_cells),
    .edge_x          (edge_x),
    .edge_y          (edge_y),
    .edge_z          (edge_z),
    .table_request   (table_requests[0]),
    .table_grant     (table_grants[0]),
    .table_valid     (table_valid[0]),
    .table_cell      (load_table_cell),
    .table_first     (cell_entry[21:7]),
    .table_count     (cell_entry[6:0]),
    .slot_write      (slot_write),
    .slot_address    (slot_write_address),
    .slot_data       (slot_write_data),
    .request_valid   (window_request_valid),
    .request_ready   (window_request_ready),
    .request_stream  (window_request_stream),
    .request_address (window_request_address),
    .request_length  (window_request_length),
    .read_valid      (window_read_valid),
    .read_data       (window_read_data),
    .window_write    (window_write),
    .window_address  (window_address),
    .window_data     (window_data),
    .item_valid      (load_item_valid),
    .item_ready      (load_item_ready),
    .item_data       (load_item_data),
    .mismatch        (load_mismatch)
  );

  // home gatherer
  logic         home_item_valid, home_item_ready, home_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] home_item_data;
  /* verilator lint_on UNUSEDSIGNAL */

  streamer_home gatherer (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .stop            (halt),
    .geometry_ready  (geometry_ready),
    .cells           (cells),
    .arrived         (arrived),
    .idle            (home_idle),
    .table_request   (table_requests[1]),
    .table_grant     (table_grants[1]),
    .table_valid     (table_valid[1]),
    .table_cell      (home_table_cell),
    .table_first     (cell_entry[21:7]),
    .table_count     (cell_entry[6:0]),
    .request_valid   (home_request_valid),
    .request_ready   (home_request_ready),
    .request_stream  (home_request_stream),
    .request_address (home_request_address),
    .request_length  (home_request_length),
    .read_valid      (home_read_valid),
    .read_data       (home_read_data),
    .home_write      (home_write),
    .home_address    (home_address),
    .home_data       (home_data),
    .far_write       (far_write),
    .far_address     (far_address),
    .far_data        (far_data),
    .item_valid      (home_item_valid),
    .item_ready      (home_item_ready),
    .item_data       (home_item_data),
    .home_free       (home_free)
  );

  // force writer
  logic writer_saturated;

  streamer_writer writer (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .stop              (halt),
    .core_lost         (core_lost),
    .plane_cells       (plane_cells),
    .done              (writer_done),
    .return_valid      (return_valid),
    .return_ready      (return_ready),
    .return_data       (return_data),
    .slot_read_address (slot_read_address),
    .slot_read_data    (slot_read_data),
    .request_valid     (force_request_valid),
    .request_ready     (force_request_ready),
    .request_stream    (force_request_stream),
    .request_address   (force_request_address),
    .request_length    (force_request_length),
    .write_valid       (force_write_valid),
    .write_ready       (force_write_ready),
    .write_data        (force_write_data),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_partial      (free_partial),
    .free_cell         (free_cell),
    .final_valid       (cell_final_valid),
    .final_cell        (cell_final),
    .home_free         (home_free),
    .saturated         (writer_saturated)
  );

  // load stream: the start item, then loads and home records as they come. only the kind and the
  // low 24 bits are chosen, because the bits above are read only from a preload
  always_comb begin
    load_valid = start_pending || load_item_valid || home_item_valid;
    load_item_ready = !start_pending && load_ready;
    home_item_ready = !start_pending && !load_item_valid && load_ready;
    load_data = load_item_data;
    if (start_pending)
      load_data[127:126] = LOAD_START;
    else if (!load_item_valid) begin
      load_data[127:126] = home_item_data[127:126];
      load_data[23:0] = home_item_data[23:0];
    end
  end

  // flags of the step. they are cleared when the step ends, because step_control takes them from
  // the cycle after its start, before the start has reached this register
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cell_mismatch <= 1'b0;
      out_sat <= 1'b0;
    end else if (step_end) begin
      cell_mismatch <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      if (load_mismatch)
        cell_mismatch <= 1'b1;
      if (writer_saturated)
        out_sat <= 1'b1;
    end

endmodule
