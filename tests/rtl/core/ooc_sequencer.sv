module ooc_sequencer (
  // streamer and step ports, as on the core
  input  logic               sdram_clk, clk, rst,
  input  logic               window_write, home_write, far_write,
  input  logic [12:0]        window_address,
  input  logic [8:0]         home_address,
  input  logic [10:0]        far_address,
  input  logic [127:0]       window_data, load_data,
  input  logic [143:0]       home_data,
  input  logic [17:0]        far_data,
  input  logic               start_valid, abort_valid, finished_ready, crossing_held, table_valid, load_valid,
                             return_ready,
  output logic               start_ready, abort_ready, finished_valid, table_ready, load_ready, return_valid,
  input  logic [2:0][3:0]    start_grid,
  input  logic [2:0][26:0]   start_cell_edge,
  input  logic [48:0]        start_rc2,
  input  logic [18:0]        start_filter_rc2,
  input  logic [7:0]         start_table_exp,
  input  logic [11:0]        start_force_shift,
  input  logic [31:0]        start_scale14_lj,
  output logic [7:0]         finished_status,
  input  logic [107:0]       table_data,
  output logic [127:0]       return_data,

  // filter groups and force cache, registered here as they are in the core
  input  logic [2:0]         block_in,
  output logic [2:0][38:0]   issue_out,
  output logic [2:0]         load_home_out,
  output logic [5:0]         load_atom_out,
  output logic [7:0][116:0]  row_out,
  output logic [7:0][35:0]   fields_out,
  output logic [143:0]       home_record_out,
  output logic [2:0]         home_write_out,
  output logic [314:0]       home_data_out,
  input  logic [11:0]        tag_free_in,
  output logic               claim_valid_out,
  output logic [16:0]        claim_out,
  input  logic               drain_done_in,
  input  logic [7:0]         drain_done_id_in,
  output logic [7:0]         drain_id_out,
  input  logic               readout_request_ready_in,
  output logic               readout_request_valid_out,
  output logic [6:0]         readout_slot_out,
  input  logic               readout_valid_in,
  output logic               readout_ready_out,
  input  logic [121:0]       readout_in,
  output logic               preload_valid_out,
  input  logic               preload_ready_in,
  output logic [120:0]       preload_out,
  input  logic               cache_busy_in,
  output logic               cache_clear_out,
  input  logic [2:0]         flags_in,
  output logic               flag_clear_out,
  output logic               table_write_out,
  output logic [106:0]       table_out,
  output logic [212:0]       step_out
);

  // registered boundary
  logic [2:0]   block, flags;
  logic [11:0]  tag_free;
  logic         drain_done, readout_request_ready, readout_valid, preload_ready, cache_busy;
  logic [7:0]   drain_done_id;
  logic [121:0] readout;

  always_ff @(posedge clk) begin
    block <= block_in;
    tag_free <= tag_free_in;
    drain_done <= drain_done_in;
    drain_done_id <= drain_done_id_in;
    readout_request_ready <= readout_request_ready_in;
    readout_valid <= readout_valid_in;
    readout <= readout_in;
    preload_ready <= preload_ready_in;
    cache_busy <= cache_busy_in;
    flags <= flags_in;
  end

  // outputs of the sequencing side, registered below as the filter groups, pipelines and force
  // cache take them
  logic              table_write, flag_clear, issue_row, issue_own, issue_drain, claim_valid,
                     readout_request_valid, readout_ready, preload_valid, cache_clear;
  logic [1:0]        table_select, issue_end_tag, pipe_home_tag, claim_group, claim_tag;
  logic [2:0]        issue_take, issue_end, issue_row_number, load_home, pipe_home_write;
  logic [4:0]        pipe_home_type, pipe_home_far_length;
  logic [5:0]        load_atom;
  logic [6:0]        issue_slot, readout_slot;
  logic [7:0]        table_exp, issue_lanes, drain_id;
  logic [9:0]        axis_limit, table_address;
  logic [11:0]       force_shift;
  logic [12:0]       claim_address, preload_address;
  logic [14:0]       pipe_home_id;
  logic [15:0]       pipe_home_charge;
  logic [18:0]       filter_rc2;
  logic [31:0]       scale14_lj;
  logic [48:0]       rc2;
  logic [94:0]       table_entry;
  logic [107:0]      preload_data;
  logic [143:0]      home_word;
  logic [2:0][1:0]   issue_tag, issue_shift;
  logic [2:0][27:0]  box;
  logic [7:0][35:0]  row_fields;
  logic [7:0][116:0] row;
  logic [15:0][16:0] pipe_home_far;

  sweep_side sweep (
    .*,
    .overflow(3'd0),
    .readout_address(readout[120:108]),
    .readout_data(readout[107:0]),
    .readout_last(readout[121]),
    .protocol_error(1'b0)
  );

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      issue_out[g] <= {issue_row, issue_take[g], issue_tag[g], issue_lanes, issue_own, issue_row_number,
                       issue_slot, issue_shift, issue_end[g], issue_end_tag, issue_drain, 6'd0};
    load_home_out <= load_home;
    load_atom_out <= load_atom;
    row_out <= row;
    fields_out <= row_fields;
    home_record_out <= home_word;
    home_write_out <= pipe_home_write;
    home_data_out <= {pipe_home_tag, pipe_home_id, pipe_home_type, pipe_home_charge, pipe_home_far_length,
                      pipe_home_far};
    claim_valid_out <= claim_valid;
    claim_out <= {claim_group, claim_tag, claim_address};
    drain_id_out <= drain_id;
    readout_request_valid_out <= readout_request_valid;
    readout_slot_out <= readout_slot;
    readout_ready_out <= readout_ready;
    preload_valid_out <= preload_valid;
    preload_out <= {preload_address, preload_data};
    cache_clear_out <= cache_clear;
    flag_clear_out <= flag_clear;
    table_write_out <= table_write;
    table_out <= {table_select, table_address, table_entry};
    step_out <= {rc2, table_exp, force_shift, scale14_lj, box[0], box[1], box[2][26:0], filter_rc2, axis_limit};
  end

endmodule
