module tb_streamer_top #(
  parameter int POWER_UP_WAIT = 300
) (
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
  input  logic         core_held,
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

  // client 0 stands for the received-frame writes
  input  logic         host_request_valid,
  output logic         host_request_ready,
  input  logic [23:0]  host_request_address,
  input  logic [15:0]  host_request_length,
  input  logic         host_write_valid,
  output logic         host_write_ready,
  input  logic [31:0]  host_write_data,

  // clients 1 to 3 seen from outside, to time the loads
  output logic [3:0]   request_taken,
  output logic [3:0][23:0] request_address_seen,
  output logic [3:0][15:0] request_length_seen,

  output logic         ready,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in
);

  logic [3:0]       request_valid, request_ready, request_write, request_stream;
  logic [3:0][23:0] request_address;
  logic [3:0][15:0] request_length;
  logic [3:0]       write_valid, write_ready, read_valid;
  logic [3:0][31:0] write_data;
  logic [31:0]      read_data;

  assign request_taken = request_valid & request_ready;
  assign request_address_seen = request_address;
  assign request_length_seen = request_length;

  assign request_valid[0] = host_request_valid;
  assign request_write[0] = 1'b1;
  assign request_stream[0] = 1'b1;
  assign request_address[0] = host_request_address;
  assign request_length[0] = host_request_length;
  assign host_request_ready = request_ready[0];
  assign write_valid[0] = host_write_valid;
  assign write_data[0] = host_write_data;
  assign host_write_ready = write_ready[0];
  assign write_valid[1] = 1'b0;
  assign write_valid[2] = 1'b0;
  assign write_data[1] = '0;
  assign write_data[2] = '0;

  // the write client does not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] write_ready_unused;
  logic       force_read_unused;
  logic [31:0] dq_tristate_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign write_ready_unused = write_ready;
  assign force_read_unused = read_valid[3] | read_valid[0];

  sdram_ctrl #(
    .CLIENTS       (4),
    .POWER_UP_WAIT (POWER_UP_WAIT)
  ) controller (
    .clk               (clk),
    .rst               (rst),
    .ready             (ready),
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
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_dq_tristate (dq_tristate_unused),
    .sdram_dq_in       (sdram_dq_in)
  );

  streamer dut (
    .clk                    (clk),
    .rst                    (rst),
    .table_write            (table_write),
    .table_cell             (table_cell),
    .table_first            (table_first),
    .table_count            (table_count),
    .step_start             (step_start),
    .grid_x                 (grid_x),
    .grid_y                 (grid_y),
    .grid_z                 (grid_z),
    .cell_edge_x            (cell_edge_x),
    .cell_edge_y            (cell_edge_y),
    .cell_edge_z            (cell_edge_z),
    .first_missing          (first_missing),
    .step_abort             (step_abort),
    .load_held              (core_held),
    .return_held            (core_held),
    .busy                   (busy),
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
    .load_valid             (load_valid),
    .load_ready             (load_ready),
    .load_data              (load_data),
    .return_valid           (return_valid),
    .return_ready           (return_ready),
    .return_data            (return_data),
    .window_request_valid   (request_valid[1]),
    .window_request_ready   (request_ready[1]),
    .window_request_write   (request_write[1]),
    .window_request_stream  (request_stream[1]),
    .window_request_address (request_address[1]),
    .window_request_length  (request_length[1]),
    .window_read_valid      (read_valid[1]),
    .window_read_data       (read_data),
    .home_request_valid     (request_valid[2]),
    .home_request_ready     (request_ready[2]),
    .home_request_write     (request_write[2]),
    .home_request_stream    (request_stream[2]),
    .home_request_address   (request_address[2]),
    .home_request_length    (request_length[2]),
    .home_read_valid        (read_valid[2]),
    .home_read_data         (read_data),
    .force_request_valid    (request_valid[3]),
    .force_request_ready    (request_ready[3]),
    .force_request_write    (request_write[3]),
    .force_request_stream   (request_stream[3]),
    .force_request_address  (request_address[3]),
    .force_request_length   (request_length[3]),
    .force_write_valid      (write_valid[3]),
    .force_write_ready      (write_ready[3]),
    .force_write_data       (write_data[3])
  );

endmodule
