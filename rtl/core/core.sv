module core #(
  parameter int CREDITS = 96,
  parameter int NEARLY_FULL = 12
) (
  // streamer side, on sdram_clk
  input  logic               sdram_clk,
  input  logic               window_write,
  input  logic [12:0]        window_address,
  input  logic [127:0]       window_data,
  input  logic               home_write,
  input  logic [8:0]         home_address,
  input  logic [143:0]       home_data,
  input  logic               far_write,
  input  logic [10:0]        far_address,
  input  logic [17:0]        far_data,

  input  logic               clk,
  input  logic               rst,

  // step control
  input  logic               start_valid,
  output logic               start_ready,
  input  logic [2:0][3:0]    start_grid,
  input  logic [2:0][26:0]   start_cell_edge,
  input  logic [48:0]        start_rc2,
  input  logic [18:0]        start_filter_rc2,
  input  logic [7:0]         start_table_exp,
  input  logic [11:0]        start_force_shift,
  input  logic [31:0]        start_scale14_lj,
  input  logic               abort_valid,
  output logic               abort_ready,
  output logic               finished_valid,
  input  logic               finished_ready,
  output logic [7:0]         finished_status,
  input  logic               crossing_held,

  input  logic               table_valid,
  output logic               table_ready,
  input  logic [107:0]       table_data,

  input  logic               load_valid,
  output logic               load_ready,
  input  logic [127:0]       load_data,

  output logic               return_valid,
  input  logic               return_ready,
  output logic [127:0]       return_data
);

  // sequencing side: step control, slot map, preparer, window, home store and sequencer
  logic [2:0][27:0]  box;
  logic [48:0]       rc2;
  logic [18:0]       filter_rc2;
  logic [9:0]        axis_limit;
  logic [7:0]        table_exp;
  logic [11:0]       force_shift;
  logic [31:0]       scale14_lj;

  logic              table_write;
  logic [1:0]        table_select;
  logic [9:0]        table_address;
  logic [94:0]       table_entry;
  logic              flag_clear;
  logic [2:0]        contrib_sat, fp_overflow, close_contact;

  logic              issue_row, issue_own, issue_drain;
  logic [2:0]        issue_take, issue_end;
  logic [2:0][1:0]   issue_tag;
  logic [7:0]        issue_lanes;
  logic [2:0]        issue_row_number;
  logic [6:0]        issue_slot;
  logic [2:0][1:0]   issue_shift;
  logic [1:0]        issue_end_tag;
  logic [2:0]        load_home;
  logic [5:0]        load_atom;
  logic [143:0]      home_word;
  logic [7:0][116:0] row;
  logic [7:0][35:0]  fields_4;
  logic [2:0]        block, overflow;

  logic [2:0]        pipe_home_write;
  logic [1:0]        pipe_home_tag;
  logic [14:0]       pipe_home_id;
  logic [4:0]        pipe_home_type;
  logic [15:0]       pipe_home_charge;
  logic [4:0]        pipe_home_far_length;
  logic [15:0][16:0] pipe_home_far;

  logic [11:0]       tag_free;
  logic              claim_valid;
  logic [1:0]        claim_group, claim_tag;
  logic [12:0]       claim_address;
  logic              drain_done;
  logic [7:0]        drain_done_id, drain_id;
  logic              readout_request_valid, readout_request_ready;
  logic [6:0]        readout_slot;
  logic              readout_valid, readout_ready, readout_last;
  logic [12:0]       readout_address;
  logic [107:0]      readout_data;
  logic              preload_valid, preload_ready;
  logic [12:0]       preload_address;
  logic [107:0]      preload_data;
  logic              cache_clear, cache_busy, protocol_error;

  sweep_side sweep (
    .*,
    .flags({|close_contact, |fp_overflow, |contrib_sat}),
    .row_fields(fields_4)
  );

  // three filter groups, each with its arbiter and force pipeline
  logic [2:0]         pipe_valid, pipe_write, pipe_home_end, pipe_drain;
  logic [2:0][1:0]    pipe_tag, pipe_home_end_tag, credit_return;
  logic [2:0][12:0]   pipe_address;
  logic [2:0][24:0]   pipe_cx, pipe_cy, pipe_cz;
  logic [2:0][7:0]    pipe_drain_id;

  for (genvar g = 0; g < 3; g++) begin : groups
    logic [7:0][124:0] head_word;
    logic [7:0]        view_valid, view_marker, view_drain, nearly_full, taken;
    logic [7:0][1:0]   view_tag;
    logic              pair_valid, home_end, drain;
    logic [127:0]      pair;
    logic [1:0]        home_end_tag;
    logic [7:0]        pair_drain_id;

    filter_group #(.NEARLY_FULL(NEARLY_FULL)) filters (
      .clk(clk),
      .rst(rst),
      .box(box),
      .filter_rc2(filter_rc2),
      .axis_limit(axis_limit),
      .issue_row(issue_row),
      .issue_take(issue_take[g]),
      .issue_tag(issue_tag[g]),
      .issue_lanes(issue_lanes),
      .issue_own(issue_own),
      .issue_row_number(issue_row_number),
      .issue_slot(issue_slot),
      .issue_shift(issue_shift),
      .issue_end(issue_end[g]),
      .issue_end_tag(issue_end_tag),
      .issue_drain(issue_drain),
      .load_home(load_home[g]),
      .load_atom(load_atom),
      .home_record(home_word),
      .row(row),
      .row_fields(fields_4),
      .take(taken),
      .head_word(head_word),
      .view_valid(view_valid),
      .view_marker(view_marker),
      .view_drain(view_drain),
      .view_tag(view_tag),
      .nearly_full(nearly_full),
      .block(block[g]),
      .flag_clear(flag_clear),
      .overflow(overflow[g])
    );

    arbiter_group #(.CREDITS(CREDITS)) arbiter (
      .clk(clk),
      .rst(rst),
      .head_word(head_word),
      .view_valid(view_valid),
      .view_marker(view_marker),
      .view_drain(view_drain),
      .view_tag(view_tag),
      .nearly_full(nearly_full),
      .take(taken),
      .credit_return(credit_return[g]),
      .drain_id(drain_id),
      .out_valid(pair_valid),
      .out_pair(pair),
      .out_home_end(home_end),
      .out_home_end_tag(home_end_tag),
      .out_drain(drain),
      .out_drain_id(pair_drain_id)
    );

    force_pipeline #(.DRAIN_ID_WIDTH(8)) pipeline (
      .clk(clk),
      .rst(rst),
      .rc2(rc2),
      .table_exp(table_exp),
      .force_shift(force_shift),
      .scale14_lj(scale14_lj),
      .table_write(table_write),
      .table_select(table_select),
      .table_address(table_address),
      .table_data(table_entry),
      .home_write(pipe_home_write[g]),
      .home_write_tag(pipe_home_tag),
      .home_id(pipe_home_id),
      .home_type(pipe_home_type),
      .home_charge(pipe_home_charge),
      .home_far_length(pipe_home_far_length),
      .home_far(pipe_home_far),
      .in_valid(pair_valid),
      .in_pair(pair),
      .in_home_end(home_end),
      .in_home_end_tag(home_end_tag),
      .in_drain(drain),
      .in_drain_id(pair_drain_id),
      .out_valid(pipe_valid[g]),
      .out_write(pipe_write[g]),
      .out_tag(pipe_tag[g]),
      .out_address(pipe_address[g]),
      .out_cx(pipe_cx[g]),
      .out_cy(pipe_cy[g]),
      .out_cz(pipe_cz[g]),
      .out_home_end(pipe_home_end[g]),
      .out_home_end_tag(pipe_home_end_tag[g]),
      .out_drain(pipe_drain[g]),
      .out_drain_id(pipe_drain_id[g]),
      .flag_clear(flag_clear),
      .contrib_sat(contrib_sat[g]),
      .fp_overflow(fp_overflow[g]),
      .close_contact(close_contact[g])
    );
  end

  force_cache #(.CREDITS(CREDITS)) cache (
    .clk(clk),
    .rst(rst),
    .pipe_valid(pipe_valid),
    .pipe_write(pipe_write),
    .pipe_tag(pipe_tag),
    .pipe_address(pipe_address),
    .pipe_cx(pipe_cx),
    .pipe_cy(pipe_cy),
    .pipe_cz(pipe_cz),
    .pipe_home_end(pipe_home_end),
    .pipe_home_end_tag(pipe_home_end_tag),
    .pipe_drain(pipe_drain),
    .pipe_drain_id(pipe_drain_id),
    .credit_return(credit_return),
    .claim_valid(claim_valid),
    .claim_group(claim_group),
    .claim_tag(claim_tag),
    .claim_address(claim_address),
    .tag_free(tag_free),
    .drain_done(drain_done),
    .drain_done_id(drain_done_id),
    .clear(cache_clear),
    .flag_clear(flag_clear),
    .busy(cache_busy),
    .protocol_error(protocol_error),
    .readout_request_valid(readout_request_valid),
    .readout_request_ready(readout_request_ready),
    .readout_slot(readout_slot),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_address(readout_address),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .preload_valid(preload_valid),
    .preload_ready(preload_ready),
    .preload_address(preload_address),
    .preload_data(preload_data)
  );

endmodule
