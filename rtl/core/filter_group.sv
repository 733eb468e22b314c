module filter_group #(
  parameter int NEARLY_FULL = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [2:0][27:0]     box,
  input  logic [18:0]          filter_rc2,
  input  logic [9:0]           axis_limit,

  // issue register of the sequencer
  input  logic                 issue_row,
  input  logic                 issue_take,
  input  logic [1:0]           issue_tag,
  input  logic [7:0]           issue_lanes,
  input  logic                 issue_own,
  input  logic [2:0]           issue_row_number,
  input  logic [6:0]           issue_slot,
  input  logic [2:0][1:0]      issue_shift,
  input  logic                 issue_end,
  input  logic [1:0]           issue_end_tag,
  input  logic                 issue_drain,

  // home atom, loaded three cycles after its claim
  input  logic                 load_home,
  input  logic [5:0]           load_atom,
  input  logic [143:0]         home_record,

  input  logic [7:0][116:0]    row,
  input  logic [7:0][35:0]     row_fields,

  input  logic [7:0]           take,
  output logic [7:0][124:0]    head_word,
  output logic [7:0]           view_valid,
  output logic [7:0]           view_marker,
  output logic [7:0]           view_drain,
  output logic [7:0][1:0]      view_tag,
  output logic [7:0]           nearly_full,
  output logic                 block,
  input  logic                 flag_clear,
  output logic                 overflow
);

  // home atom
  logic [2:0][26:0] home_position;
  logic [14:0]      home_id;
  logic [127:0]     codes;
  logic [5:0]       home_atom;
  logic [116:0]     home_entry;

  assign home_entry = row[load_atom[2:0]];

  always_ff @(posedge clk)
    if (load_home) begin
      home_position <= {home_entry[80:54], home_entry[53:27], home_entry[26:0]};
      home_id <= home_entry[95:81];
      codes <= home_record[127:0];
      home_atom <= load_atom;
    end

  // class codes into the lanes' code RAMs, 32 bits a cycle from the load on: the first word straight
  // from the home record, the other three from the register. Slot s of a lane is the ID offset
  // s mod 64, with slot 0 for -32, and the record holds offset o at index o + 32 below 0 and o + 31 above.
  logic [2:0]       code_phase;
  logic [3:0][31:0] code_words;
  logic [31:0]      code_data;
  logic [1:0]       code_address;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      code_phase <= '0;
    else
      code_phase <= {code_phase[1:0], load_home};

  function automatic int record_index(int slot);
    if (slot == 0)
      return 0;
    else if (slot <= 31)
      return slot + 31;
    else if (slot == 32)
      return 63;
    else
      return slot - 32;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : code_phases
    for (genvar k = 0; k < 8; k++) begin : rams
      for (genvar h = 0; h < 2; h++) begin : halves
        localparam int INDEX = record_index(8 * k + 4 * h + p);

        if (p == 0) begin : direct
          assign code_words[p][4 * k + 2 * h +: 2] = home_record[2 * INDEX +: 2];
        end else begin : held
          assign code_words[p][4 * k + 2 * h +: 2] = codes[2 * INDEX +: 2];
        end
      end
    end
  end

  always_comb begin
    code_data = '0;
    for (int p = 0; p < 4; p++)
      if (p == 0 ? load_home : code_phase[p - 1])
        code_data |= code_words[p];
  end

  assign code_address = {code_phase[1] || code_phase[2], code_phase[0] || code_phase[2]};

  // FILTER_RC2 for the truncated bound of filter_square, as the one's complement of (FILTER_RC2 - 1) >> 11
  logic [9:0]  bound_limit;
  logic [18:0] rc2_less;

  assign rc2_less = filter_rc2 - 19'd1;

  always_ff @(posedge clk)
    bound_limit <= ~{2'd0, rc2_less[18:11]};

  // home position less the row's periodic shift, ready with the row register
  logic [2:0][28:0] home_minus;
  logic [2:0][1:0]  shift;

  always_ff @(posedge clk)
    shift <= issue_shift;

  for (genvar axis = 0; axis < 3; axis++) begin : shifts
    logic [28:0] offset;

    always_comb
      case (shift[axis])
        2'b01: offset = -{1'b0, box[axis]};
        2'b11: offset = {1'b0, box[axis]};
        default: offset = '0;
      endcase

    always_ff @(posedge clk)
      home_minus[axis] <= {2'd0, home_position[axis]} + offset;
  end

  // lanes that can push, counted against their fifo from this cycle on
  logic [7:0] candidate, reserve;

  for (genvar lane = 0; lane < 8; lane++) begin : candidates
    assign candidate[lane] = issue_row && issue_take && issue_lanes[lane]
                           && !(issue_own && {issue_row_number, 3'(lane)} <= home_atom);
  end

  assign reserve = candidate | {8{issue_end || issue_drain}};

  // group side band through the filter stages
  logic [7:0] candidate_1, candidate_2;
  logic [4:0] marker, marker_drain;
  logic [4:0][1:0] marker_tag, pair_tag;
  logic [4:0][9:0] word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      candidate_1 <= '0;
      candidate_2 <= '0;
      marker <= '0;
    end else begin
      candidate_1 <= candidate;
      candidate_2 <= candidate_1;
      marker <= {marker[3:0], issue_end || issue_drain};
    end

  always_ff @(posedge clk) begin
    marker_drain <= {marker_drain[3:0], issue_drain};
    marker_tag <= {marker_tag[3:0], issue_end_tag};
    pair_tag <= {pair_tag[3:0], issue_tag};
    word <= {word[3:0], issue_slot, issue_row_number};
  end

  // the eight filters
  logic [7:0] lane_block, lane_overflow;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    filter_lane #(.NEARLY_FULL(NEARLY_FULL)) filter (
      .clk(clk),
      .rst(rst),
      .partner_position({row[lane][80:54], row[lane][53:27], row[lane][26:0]}),
      .partner_id(row[lane][95:81]),
      .home_minus(home_minus),
      .home_id(home_id),
      .candidate(candidate_2[lane]),
      .code_write(load_home || code_phase != 3'd0),
      .code_address(code_address),
      .code_data(code_data),
      .axis_limit(axis_limit),
      .bound_limit(bound_limit),
      .marker(marker[4]),
      .marker_drain(marker_drain[4]),
      .marker_tag(marker_tag[4]),
      .pair_tag(pair_tag[4]),
      .partner_fields(row_fields[lane]),
      .partner_word(word[4]),
      .reserve(reserve[lane]),
      .take(take[lane]),
      .head_word(head_word[lane]),
      .view_valid(view_valid[lane]),
      .view_marker(view_marker[lane]),
      .view_drain(view_drain[lane]),
      .view_tag(view_tag[lane]),
      .nearly_full(nearly_full[lane]),
      .block(lane_block[lane]),
      .overflow(lane_overflow[lane])
    );
  end

  assign block = |lane_block;

  // each lane flags an overflowing push for one cycle, and the group keeps it for the step
  always_ff @(posedge clk or posedge rst)
    if (rst)
      overflow <= 1'b0;
    else if (flag_clear)
      overflow <= 1'b0;
    else if (lane_overflow != 8'd0)
      overflow <= 1'b1;

endmodule
