module filter_lane #(
  parameter int NEARLY_FULL = 12
) (
  input  logic              clk,
  input  logic              rst,

  // first stage, with the row register
  input  logic [2:0][26:0]  partner_position,
  input  logic [14:0]       partner_id,
  input  logic [2:0][28:0]  home_minus,
  input  logic [14:0]       home_id,
  input  logic              candidate,

  // class codes of the home atom, written into the lane's code RAM in the four cycles after load_home:
  // word code_address of code RAM k holds the codes of index 8k + code_address and 8k + 4 + code_address
  input  logic              code_write,
  input  logic [1:0]        code_address,
  input  logic [7:0][3:0]   code_data,

  // second stage
  input  logic [9:0]        axis_limit,
  input  logic [9:0]        bound_limit,

  // fourth stage
  input  logic              marker,
  input  logic              marker_drain,
  input  logic [1:0]        marker_tag,
  input  logic [1:0]        pair_tag,
  input  logic [35:0]       partner_fields,
  input  logic [9:0]        partner_word,

  input  logic              reserve,
  input  logic              take,
  output logic [124:0]      head_word,
  output logic              view_valid,
  output logic              view_marker,
  output logic              view_drain,
  output logic [1:0]        view_tag,
  output logic              nearly_full,
  output logic              block,
  output logic              overflow
);

  // displacement and its coarse magnitude. The one's complement of a negative d is |d| - 1, a lower
  // bound of |d|, so one carry chain an axis is enough; d = -2^24 passes as near, and the pipeline
  // finds it out of range.
  logic [2:0][7:0]  coarse_1;
  logic [2:0][24:0] delta_1;
  logic             near_1, candidate_1;
  logic [2:0]       near_axis;
  logic [2:0][7:0]  coarse_next;

  for (genvar axis = 0; axis < 3; axis++) begin : axes
    logic [29:0] difference, magnitude;

    assign difference = {3'd0, partner_position[axis]} - {home_minus[axis][28], home_minus[axis]};
    assign magnitude = difference ^ {30{difference[29]}};
    assign coarse_next[axis] = magnitude[23:16];
    assign near_axis[axis] = magnitude[29:24] == 6'd0;

    always_ff @(posedge clk)
      delta_1[axis] <= difference[24:0];
  end

  // ID offset o, in reach for -32 <= o <= 32 and o != 0. The lane's code RAMs are addressed by o mod 64,
  // with -32 moved to slot 0, which no pair uses (see filter_group for the order).
  logic [15:0] offset;
  logic [5:0]  code_index_1;
  logic        in_reach_1, low_zero, ones_high, zeros_high;

  assign offset = {1'b0, partner_id} - {1'b0, home_id};
  assign low_zero = offset[4:0] == 5'd0;
  assign ones_high = &offset[15:6];
  assign zeros_high = offset[15:6] == 10'd0;

  always_ff @(posedge clk) begin
    coarse_1 <= coarse_next;
    near_1 <= &near_axis;
    code_index_1 <= {offset[5] && !(offset[15] && low_zero), offset[4:0]};
    in_reach_1 <= (ones_high && offset[5]) || (zeros_high && offset[5] == low_zero);
  end

  // class code from eight 16 x 4 LUT RAMs, four words of each written. The codes of the next home atom
  // are written from the cycle of its load, after the last lookup of the one before and before the
  // first of its own.
  logic [7:0][3:0]  code_word;
  logic [15:0][1:0] code_choice;
  logic [1:0]       code;

  for (genvar k = 0; k < 8; k++) begin : code_rams
    (* no_rw_check, ram_style = "distributed" *)
    logic [3:0] words [0:15];

    always_ff @(posedge clk)
      if (code_write)
        words[{2'd0, code_address}] <= code_data[k];

    assign code_word[k] = words[{2'd0, code_index_1[1:0]}];
    assign code_choice[2 * k] = code_word[k][1:0];
    assign code_choice[2 * k + 1] = code_word[k][3:2];
  end

  assign code = code_choice[code_index_1[5:2]];

  // stage 2: class code, and a pair with one axis alone at or past the bound is released here,
  // a cycle before a failed bound is, which shortens the reservation of most lanes.
  logic [2:0][24:0] delta_2;
  logic             excluded_2, pair14_2, candidate_2, released_2;
  logic             far_axis;

  // axis_limit is counted in steps of 2^15, the coarse magnitude in steps of 2^16
  assign far_axis = {1'b0, coarse_1[0], 1'b0} >= axis_limit || {1'b0, coarse_1[1], 1'b0} >= axis_limit
                 || {1'b0, coarse_1[2], 1'b0} >= axis_limit;

  always_ff @(posedge clk) begin
    delta_2 <= delta_1;
    excluded_2 <= in_reach_1 && code == 2'd1;
    pair14_2 <= in_reach_1 && code == 2'd2;
  end

  // truncated sum of squares against FILTER_RC2, over stages 2 and 3
  logic             below_3;
  logic             pass_3, drop_3, pair14_3;
  logic [2:0][24:0] delta_3;

  filter_square bound (.clk(clk), .a(coarse_1), .limit(bound_limit), .below(below_3));

  always_ff @(posedge clk) begin
    delta_3 <= delta_2;
    pair14_3 <= pair14_2;
  end

  // push, one cycle after the bound so that the fifo is driven from flip-flops
  logic         push;
  logic [124:0] push_word;

  assign push = pass_3 || marker;

  // a marker keeps whatever the pair fields hold, since only its top bits are read
  assign push_word = {marker, marker ? {marker_tag, marker_drain} : {pair_tag, pair14_3},
                      partner_fields[14:0], partner_word, partner_fields[35:20], partner_fields[19:15],
                      delta_3[2], delta_3[1], delta_3[0]};

  logic full, popping;

  filter_fifo fifo (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_word(push_word),
    .take(take),
    .popping(popping),
    .head_word(head_word),
    .view_valid(view_valid),
    .view_marker(view_marker),
    .view_drain(view_drain),
    .view_tag(view_tag),
    .full(full)
  );

  // held entries plus candidates still in the stages; the stream stops before it can reach 16.
  // Releases, drops and pops are taken off as they leave their flip-flops.
  logic [4:0] committed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      candidate_1 <= 1'b0;
      candidate_2 <= 1'b0;
      released_2 <= 1'b0;
      pass_3 <= 1'b0;
      drop_3 <= 1'b0;
      committed <= '0;
      block <= 1'b0;
      nearly_full <= 1'b0;
      overflow <= 1'b0;
    end else begin
      candidate_1 <= candidate;
      candidate_2 <= candidate_1 && near_1 && !far_axis;
      released_2 <= candidate_1 && !(near_1 && !far_axis);
      pass_3 <= candidate_2 && !excluded_2 && below_3;
      drop_3 <= candidate_2 && !(!excluded_2 && below_3);
      committed <= committed + {4'd0, reserve} - {4'd0, released_2} - {4'd0, drop_3} - {4'd0, popping};
      block <= committed + {4'd0, reserve} >= 5'd15;
      nearly_full <= committed + {4'd0, reserve} >= 5'(NEARLY_FULL);
      overflow <= push && full && !popping;
    end

endmodule
