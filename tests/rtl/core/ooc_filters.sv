module ooc_filters (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0][27:0]   box,
  input  logic [18:0]        filter_rc2,
  input  logic [9:0]         axis_limit,
  input  logic               issue_row,
  input  logic               issue_take,
  input  logic [1:0]         issue_tag,
  input  logic [7:0]         issue_lanes,
  input  logic               issue_own,
  input  logic [2:0]         issue_row_number,
  input  logic [6:0]         issue_slot,
  input  logic [2:0][1:0]    issue_shift,
  input  logic               issue_end,
  input  logic [1:0]         issue_end_tag,
  input  logic               issue_drain,
  input  logic               load_home,
  input  logic [5:0]         load_atom,
  input  logic [143:0]       home_record,
  input  logic [7:0][116:0]  row,
  input  logic [7:0][35:0]   row_fields,
  input  logic [1:0]         credit_return,
  input  logic [7:0]         drain_id,
  input  logic               flag_clear,
  output logic               out_valid,
  output logic [127:0]       out_pair,
  output logic               out_home_end,
  output logic [1:0]         out_home_end_tag,
  output logic               out_drain,
  output logic [7:0]         out_drain_id,
  output logic               block,
  output logic               overflow
);

  logic [2:0][27:0]  box_q;
  logic [18:0]       filter_rc2_q;
  logic [9:0]        axis_limit_q;
  logic              issue_row_q, issue_take_q, issue_own_q, issue_end_q, issue_drain_q, load_home_q, flag_clear_q;
  logic [1:0]        issue_tag_q, issue_end_tag_q, credit_return_q;
  logic [7:0]        issue_lanes_q, drain_id_q;
  logic [2:0]        issue_row_number_q;
  logic [6:0]        issue_slot_q;
  logic [2:0][1:0]   issue_shift_q;
  logic [5:0]        load_atom_q;
  logic [143:0]      home_record_q;
  logic [7:0][116:0] row_q;
  logic [7:0][35:0]  row_fields_q;

  always_ff @(posedge clk) begin
    box_q <= box;
    filter_rc2_q <= filter_rc2;
    axis_limit_q <= axis_limit;
    issue_row_q <= issue_row;
    issue_take_q <= issue_take;
    issue_tag_q <= issue_tag;
    issue_lanes_q <= issue_lanes;
    issue_own_q <= issue_own;
    issue_row_number_q <= issue_row_number;
    issue_slot_q <= issue_slot;
    issue_shift_q <= issue_shift;
    issue_end_q <= issue_end;
    issue_end_tag_q <= issue_end_tag;
    issue_drain_q <= issue_drain;
    load_home_q <= load_home;
    load_atom_q <= load_atom;
    home_record_q <= home_record;
    row_q <= row;
    row_fields_q <= row_fields;
    credit_return_q <= credit_return;
    drain_id_q <= drain_id;
    flag_clear_q <= flag_clear;
  end

  logic [7:0][124:0] head_word;
  logic [7:0]        view_valid, view_marker, view_drain, nearly_full, take;
  logic [7:0][1:0]   view_tag;
  logic              block_next, overflow_next;

  filter_group filters (
    .clk(clk), .rst(rst), .box(box_q), .filter_rc2(filter_rc2_q), .axis_limit(axis_limit_q),
    .issue_row(issue_row_q), .issue_take(issue_take_q), .issue_tag(issue_tag_q), .issue_lanes(issue_lanes_q),
    .issue_own(issue_own_q), .issue_row_number(issue_row_number_q), .issue_slot(issue_slot_q),
    .issue_shift(issue_shift_q), .issue_end(issue_end_q), .issue_end_tag(issue_end_tag_q),
    .issue_drain(issue_drain_q), .load_home(load_home_q), .load_atom(load_atom_q), .home_record(home_record_q),
    .row(row_q), .row_fields(row_fields_q), .take(take), .head_word(head_word), .view_valid(view_valid),
    .view_marker(view_marker), .view_drain(view_drain), .view_tag(view_tag), .nearly_full(nearly_full),
    .block(block_next), .flag_clear(flag_clear_q), .overflow(overflow_next)
  );

  arbiter_group arbiter (
    .clk(clk), .rst(rst), .head_word(head_word), .view_valid(view_valid), .view_marker(view_marker),
    .view_drain(view_drain), .view_tag(view_tag), .nearly_full(nearly_full), .take(take),
    .credit_return(credit_return_q), .drain_id(drain_id_q), .out_valid(out_valid), .out_pair(out_pair),
    .out_home_end(out_home_end), .out_home_end_tag(out_home_end_tag), .out_drain(out_drain),
    .out_drain_id(out_drain_id)
  );

  // the group's block goes to the sequencer, which registers its decision
  always_ff @(posedge clk) begin
    block <= block_next;
    overflow <= overflow_next;
  end

endmodule
