module force_cache #(
  parameter int CREDITS = 96
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [2:0]        pipe_valid,
  input  logic [2:0]        pipe_write,
  input  logic [2:0][1:0]   pipe_tag,
  input  logic [2:0][12:0]  pipe_address,
  input  logic [2:0][24:0]  pipe_cx,
  input  logic [2:0][24:0]  pipe_cy,
  input  logic [2:0][24:0]  pipe_cz,
  input  logic [2:0]        pipe_home_end,
  input  logic [2:0][1:0]   pipe_home_end_tag,
  input  logic [2:0]        pipe_drain,
  input  logic [2:0][7:0]   pipe_drain_id,
  output logic [2:0][1:0]   credit_return,

  input  logic              claim_valid,
  input  logic [1:0]        claim_group,
  input  logic [1:0]        claim_tag,
  input  logic [12:0]       claim_address,
  output logic [11:0]       tag_free,

  output logic              drain_done,
  output logic [7:0]        drain_done_id,

  input  logic              clear,
  input  logic              flag_clear,
  output logic              busy,
  output logic              protocol_error,

  input  logic              readout_request_valid,
  output logic              readout_request_ready,
  input  logic [6:0]        readout_slot,
  output logic              readout_valid,
  input  logic              readout_ready,
  output logic [12:0]       readout_address,
  output logic [107:0]      readout_data,
  output logic              readout_last,

  input  logic              preload_valid,
  output logic              preload_ready,
  input  logic [12:0]       preload_address,
  input  logic [107:0]      preload_data
);

  localparam logic [10:0] CREDIT_LIMIT = 11'(CREDITS);

  genvar p, l, g;

  function automatic logic [9:0] lane_word(input logic [12:3] address);
    return {address[6], address[12:7], address[5:3]};
  endfunction

  // stage I
  logic [2:0]   in_valid, in_write, in_home_end, in_drain;
  logic [5:0]   in_tag, in_home_end_tag;
  logic [38:0]  in_address;
  logic [224:0] in_c;
  logic [23:0]  in_drain_id;

  for (p = 0; p < 3; p++) begin : inputs
    always_ff @(posedge clk) begin
      in_write[p] <= pipe_write[p];
      in_tag[2*p +: 2] <= pipe_tag[p];
      in_address[13*p +: 13] <= pipe_address[p];
      in_c[75*p +: 75] <= {pipe_cz[p], pipe_cy[p], pipe_cx[p]};
      in_home_end_tag[2*p +: 2] <= pipe_home_end_tag[p];
      in_drain_id[8*p +: 8] <= pipe_drain_id[p];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= '0;
      in_home_end <= '0;
      in_drain <= '0;
    end else begin
      in_valid <= pipe_valid;
      in_home_end <= pipe_home_end;
      in_drain <= pipe_drain;
    end

  logic clear_pending, sweeping, sweep_active, clear_all;
  logic [9:0] sweep_word;
  logic [2:0] push, beat, home_end, drain_token;

  assign beat = in_valid & in_write & {3{!busy}};
  assign push = beat;
  assign home_end = in_home_end & {3{!busy}};
  assign drain_token = in_drain & {3{!busy}};

  // update queues
  logic [2:0]   pop;
  // the lane bits of the heads travel as head_lanes instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]  head_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]  head_lanes;
  logic [26:0]  occupancy, write_pointer_next, pop_pointer;
  logic [29:0]  head_word;
  logic [2:0]   head_match;
  logic [224:0] picked_c;

  for (p = 0; p < 3; p++) begin : queues
    force_cache_queue queue (
      .clk(clk),
      .rst(rst),
      .push(push[p]),
      .push_address(in_address[13*p +: 13]),
      .push_c(in_c[75*p +: 75]),
      .pop(pop[p]),
      .head_address(head_address[13*p +: 13]),
      .head_lanes(head_lanes[8*p +: 8]),
      .picked_c(picked_c[75*p +: 75]),
      .write_pointer_next(write_pointer_next[9*p +: 9]),
      .pop_pointer(pop_pointer[9*p +: 9]),
      .occupancy(occupancy[9*p +: 9])
    );

    assign head_word[10*p +: 10] = lane_word(head_address[13*p + 3 +: 10]);
  end

  // wide operation register
  logic         wide_valid;
  logic [7:0]   wide_lanes;
  logic [2:0]   wide_turn;
  logic [9:0]   wide_word;
  logic [107:0] wide_value;

  // readout unit
  logic         take_s0_valid, take_s1_valid, take_s2_valid, take_s3_valid;
  logic         readout_active;
  logic [6:0]   readout_slot_q;
  logic [6:0]   readout_index;
  logic         take_pending;
  logic [9:0]   take_word;
  logic [7:0]   take_grant;

  assign take_pending = readout_active && !readout_index[6] && !take_s0_valid && !take_s1_valid
                      && !take_s2_valid && !take_s3_valid && !readout_valid;
  assign take_word = {readout_slot_q[0], readout_slot_q[6:1], readout_index[5:3]};

  // words that equal the take word of the next cycle, so that a lane can tell from a register
  // whether its s0 operation has the word of the take; a take issued now leaves no take pending
  // in the next cycle, so only the start of a readout changes that word
  logic [9:0] take_word_next, other_word;
  logic       other_match;

  assign take_word_next = readout_request_valid && readout_request_ready
                        ? {readout_slot[0], readout_slot[6:1], 3'b000} : take_word;
  assign other_word = sweep_active ? sweep_word : wide_word;
  assign other_match = other_word == take_word_next;

  for (p = 0; p < 3; p++) begin : word_matches
    assign head_match[p] = head_word[10*p +: 10] == take_word_next;
  end

  // lane engines, which take the increments in S1 of the operation
  logic [224:0] issued_c;
  logic [107:0] picked_value, issued_value;

  always_ff @(posedge clk) begin
    picked_value <= wide_value;
    issued_c <= picked_c;
    issued_value <= picked_value;
  end

  logic [7:0]   lane_busy;
  logic [863:0] lane_take_data;

  for (l = 0; l < 8; l++) begin : lanes
    logic [2:0]   head_request;
    logic [107:0] take_data;

    assign head_request = {head_lanes[16 + l], head_lanes[8 + l], head_lanes[l]};

    force_cache_lane engine (
      .clk(clk),
      .rst(rst),
      .sweep(sweeping),
      .sweep_start(clear_all),
      .wide_request(wide_lanes[l]),
      .other_word(other_word),
      .other_match(other_match),
      .head_first(wide_turn),
      .head_request(head_request),
      .head_word(head_word),
      .head_match(head_match),
      .issued_c(issued_c),
      .issued_value(issued_value),
      .take_request(take_pending && readout_index[2:0] == l),
      .take_word(take_word),
      .take_grant(take_grant[l]),
      .busy(lane_busy[l]),
      .take_data(take_data)
    );

    assign lane_take_data[108*l +: 108] = take_data;
  end

  // the pops are formed beside the queues from the same registers as the lane picks, because an
  // or of the eight lanes' grants crosses the die twice
  logic [2:0] head_any, head_wide;
  logic       lane_shared_01, lane_shared_12, lane_shared_20;

  for (p = 0; p < 3; p++) begin : pops
    assign head_any[p] = head_lanes[8*p +: 8] != 8'd0;
    assign head_wide[p] = (head_lanes[8*p +: 8] & wide_lanes) != 8'd0;
  end

  assign lane_shared_01 = (head_lanes[7:0] & head_lanes[15:8]) != 8'd0;
  assign lane_shared_12 = (head_lanes[15:8] & head_lanes[23:16]) != 8'd0;
  assign lane_shared_20 = (head_lanes[23:16] & head_lanes[7:0]) != 8'd0;

  // head q beats head p in a shared lane when q comes first in the order that starts at wide_turn
  assign pop[0] = head_any[0] && !sweeping && !head_wide[0]
               && !(lane_shared_01 && wide_turn[1]) && !(lane_shared_20 && !wide_turn[0]);
  assign pop[1] = head_any[1] && !sweeping && !head_wide[1]
               && !(lane_shared_12 && wide_turn[2]) && !(lane_shared_01 && !wide_turn[1]);
  assign pop[2] = head_any[2] && !sweeping && !head_wide[2]
               && !(lane_shared_20 && wide_turn[0]) && !(lane_shared_12 && !wide_turn[2]);

  // home accumulators
  logic         home_candidate;
  logic         home_pick_valid, home_s0_valid, home_s1_valid, home_s2_valid;
  logic [1:0]   home_pick_group, home_s0_group, home_s1_group, home_s2_group;
  logic [1:0]   home_pick_tag, home_s0_tag, home_s1_tag, home_s2_tag;
  logic [2:0]   claim_group_hit, load_group;
  logic [5:0]   load_tag;
  logic [323:0] load_sum;
  logic [5:0]   load_tag_next;
  logic [2:0]   home_written;
  logic [1:0]   written_tag;
  logic [11:0]  home_free, home_closed, home_adding, home_pending_next;
  logic [2:0]   home_loadable, home_error, load_kept;

  for (g = 0; g < 3; g++) begin : homes
    force_cache_home home (
      .clk(clk),
      .rst(rst),
      .clear_all(clear_all),
      .claim(claim_group_hit[g]),
      .claim_tag(claim_tag),
      .beat(beat[g]),
      .beat_tag(in_tag[2*g +: 2]),
      .beat_c(in_c[75*g +: 75]),
      .beat_next(pipe_valid[g] && pipe_write[g]),
      .beat_next_tag(pipe_tag[g]),
      .home_end(home_end[g]),
      .home_end_tag(in_home_end_tag[2*g +: 2]),
      .load(load_group[g]),
      .load_tag(load_tag[2*g +: 2]),
      .load_sum(load_sum[108*g +: 108]),
      .load_kept(load_kept[g]),
      .load_tag_next(load_tag_next[2*g +: 2]),
      .written(home_written[g]),
      .written_tag(written_tag),
      .free(home_free[4*g +: 4]),
      .closed(home_closed[4*g +: 4]),
      .adding(home_adding[4*g +: 4]),
      .pending_next(home_pending_next[4*g +: 4]),
      .error(home_error[g])
    );

    assign claim_group_hit[g] = claim_valid && !busy && claim_group == g;
    assign home_loadable[g] = home_closed[4*g +: 4] != 4'b0000 && !(in_valid[g] && in_write[g]) && !sweeping;
    assign home_written[g] = home_s2_valid && home_s2_group == g;
  end

  assign tag_free = home_free;

  // w loading: the groups take turns, one per cycle and group 0 first after a sweep, and the
  // preload fills a cycle that no accumulator uses
  assign load_group = home_loadable & wide_turn;

  assign home_candidate = load_group != 3'b000;

  logic         preload_held;
  logic [12:0]  preload_address_q;
  logic [107:0] preload_data_q;
  logic         preload_move;

  assign preload_move = preload_held && !home_candidate && !sweeping;

  // the home addresses of all groups share one distributed ram, because claims come one at a time
  // and only the group whose turn it is can load w; its read index is registered a cycle ahead
  (* no_rw_check *)
  logic [12:0]  home_address [0:15];
  logic [3:0]   home_address_index;
  logic [2:0]   turn_next;
  logic [12:0]  wide_address_next;

  assign turn_next = sweeping ? 3'b001 : {wide_turn[1:0], wide_turn[2]};

  always_ff @(posedge clk) begin
    if (claim_valid && !busy && claim_group != 2'd3 && home_free[{claim_group, claim_tag}])
      home_address[{claim_group, claim_tag}] <= claim_address;
    home_address_index <= {turn_next[2], turn_next[1],
                           turn_next[2] ? load_tag_next[5:4] : turn_next[1] ? load_tag_next[3:2] : load_tag_next[1:0]};
  end

  assign wide_address_next = home_candidate ? home_address[home_address_index] : preload_address_q;

  // the w value is held as one register per source, zero unless that source was loaded, so that
  // w is their or and no select sits in front of the registers
  logic [431:0] wide_parts;

  assign wide_value = wide_parts[0 +: 108] | wide_parts[108 +: 108] | wide_parts[216 +: 108]
                    | wide_parts[324 +: 108];

  always_ff @(posedge clk) begin
    wide_word <= lane_word(wide_address_next[12:3]);
    for (int group = 0; group < 3; group++)
      wide_parts[108*group +: 108] <= load_group[group] && load_kept[group] ? load_sum[108*group +: 108] : '0;
    wide_parts[324 +: 108] <= preload_move ? preload_data_q : '0;
    if (preload_valid && preload_ready) begin
      preload_address_q <= preload_address;
      preload_data_q <= preload_data;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wide_valid <= 1'b0;
      wide_lanes <= '0;
      wide_turn <= 3'b001;
      preload_held <= 1'b0;
      home_pick_valid <= 1'b0;
      home_s0_valid <= 1'b0;
      home_s1_valid <= 1'b0;
      home_s2_valid <= 1'b0;
    end else begin
      wide_valid <= home_candidate || preload_move;
      wide_lanes <= '0;
      wide_lanes[wide_address_next[2:0]] <= home_candidate || preload_move;
      wide_turn <= turn_next;
      preload_held <= (preload_held && !preload_move) || (preload_valid && preload_ready);
      home_pick_valid <= home_candidate;
      home_s0_valid <= home_pick_valid;
      home_s1_valid <= home_s0_valid;
      home_s2_valid <= home_s1_valid;
    end

  // home add written four cycles after w is loaded
  always_ff @(posedge clk) begin
    home_pick_group <= {load_group[2], load_group[1]};
    home_pick_tag <= load_group[2] ? load_tag[5:4] : load_group[1] ? load_tag[3:2] : load_tag[1:0];
    home_s0_group <= home_pick_group;
    home_s0_tag <= home_pick_tag;
    home_s1_group <= home_s0_group;
    home_s1_tag <= home_s0_tag;
    home_s2_group <= home_s1_group;
    home_s2_tag <= home_s1_tag;
  end

  assign written_tag = home_s2_tag;

  // credits
  for (p = 0; p < 3; p++) begin : credits
    always_ff @(posedge clk or posedge rst)
      if (rst)
        credit_return[p] <= '0;
      else
        credit_return[p] <= {1'b0, pop[p]} + {1'b0, in_valid[p] && !in_write[p]};
  end

  // drain
  // the updates of pipeline p written to memory are the pops of three cycles before, so the drain
  // waits until that count reaches the pushes counted at its token
  logic [26:0] pop_pointer_s0, pop_pointer_s1, written_pointer, drain_target;
  logic [2:0]  seen, ahead_zero, drain_reached, drain_met;
  logic [11:0] home_pending;
  logic [7:0]  drain_id;
  logic        drain_passed;
  logic        drain_error;
  logic [7:0]  reference_id;
  logic [2:0]  id_mismatch;

  assign reference_id = seen != 3'b000 ? drain_id
                      : drain_token[0] ? in_drain_id[7:0] : drain_token[1] ? in_drain_id[15:8] : in_drain_id[23:16];

  assign drain_error = (drain_token & (seen | id_mismatch)) != 3'b000;
  assign drain_passed = seen == 3'b111 && ahead_zero == 3'b111 && home_pending == 12'd0;

  always_ff @(posedge clk) begin
    pop_pointer_s0 <= pop_pointer;
    pop_pointer_s1 <= pop_pointer_s0;
    written_pointer <= pop_pointer_s1;
  end

  for (p = 0; p < 3; p++) begin : drains
    assign id_mismatch[p] = in_drain_id[8*p +: 8] != reference_id;
    assign drain_met[p] = written_pointer[9*p +: 9] == drain_target[9*p +: 9];
    assign ahead_zero[p] = drain_met[p] || drain_reached[p];

    always_ff @(posedge clk)
      if (drain_token[p] && !seen[p]) begin
        drain_target[9*p +: 9] <= write_pointer_next[9*p +: 9];
        drain_reached[p] <= 1'b0;
      end else
        drain_reached[p] <= ahead_zero[p];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        seen[p] <= 1'b0;
        home_pending[4*p +: 4] <= '0;
      end else begin
        if (drain_passed) begin
          seen[p] <= 1'b0;
        end else if (drain_token[p] && !seen[p]) begin
          seen[p] <= 1'b1;
          home_pending[4*p +: 4] <= home_pending_next[4*p +: 4];
        end else
          home_pending[4*p +: 4] <= home_pending[4*p +: 4] & home_pending_next[4*p +: 4];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drain_id <= '0;
      drain_done <= 1'b0;
      drain_done_id <= '0;
    end else begin
      drain_done <= drain_passed;
      if (drain_passed)
        drain_done_id <= drain_id;
      if (drain_token != 3'b000)
        drain_id <= reference_id;
    end

  // readout
  logic [5:0] take_s0_atom, take_s1_atom, take_s2_atom, take_s3_atom;
  logic       take_issued;
  logic       readout_active_next;

  assign take_issued = take_grant != 8'd0;
  assign readout_active_next = readout_active
    ? !(readout_valid && readout_ready && readout_last)
    : readout_request_valid && readout_request_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      readout_active <= 1'b0;
      readout_index <= '0;
      take_s0_valid <= 1'b0;
      take_s1_valid <= 1'b0;
      take_s2_valid <= 1'b0;
      take_s3_valid <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      readout_active <= readout_active_next;
      if (readout_request_valid && readout_request_ready)
        readout_index <= '0;
      else if (take_issued)
        readout_index <= readout_index + 7'd1;
      take_s0_valid <= take_issued;
      take_s1_valid <= take_s0_valid;
      take_s2_valid <= take_s1_valid;
      take_s3_valid <= take_s2_valid;
      if (take_s3_valid)
        readout_valid <= 1'b1;
      else if (readout_ready)
        readout_valid <= 1'b0;
    end

  logic [107:0] take_any;

  always_comb begin
    take_any = '0;
    for (int lane = 0; lane < 8; lane++)
      take_any |= lane_take_data[108*lane +: 108];
  end

  always_ff @(posedge clk) begin
    if (readout_request_valid && readout_request_ready)
      readout_slot_q <= readout_slot;
    take_s0_atom <= readout_index[5:0];
    take_s1_atom <= take_s0_atom;
    take_s2_atom <= take_s1_atom;
    take_s3_atom <= take_s2_atom;
    if (take_s3_valid) begin
      readout_data <= take_any;
      readout_address <= {readout_slot_q, take_s3_atom};
      readout_last <= take_s3_atom == 6'd63;
    end
  end

  // clear sweep
  // the sweep waits for a cycle in which no work was held or started, registered to keep this wide
  // AND off the timing paths; nothing new is accepted while busy, so the state still holds a cycle
  // later, and only a preload or readout request taken at that edge is checked directly
  logic idle_before;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      idle_before <= 1'b0;
    else
      idle_before <= !wide_valid && !home_candidate && !preload_move && seen == 3'b000
                   && lane_busy == 8'd0 && occupancy == 27'd0 && home_closed == 12'd0
                   && home_adding == 12'd0 && push == 3'b000 && home_end == 3'b000
                   && drain_token == 3'b000;

  assign clear_all = clear_pending && idle_before && !preload_held && !readout_active && !sweeping;

  // the lanes clear word 0 in the cycle of clear_all, which is the first cycle of the sweep
  assign sweep_active = sweeping || clear_all;

  logic clear_pending_next, sweeping_next;

  always_comb begin
    clear_pending_next = (clear_pending && !clear_all) || clear;
    sweeping_next = clear_all || (sweeping && sweep_word != 10'd1023);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_pending <= 1'b1;
      sweeping <= 1'b0;
      sweep_word <= '0;
      busy <= 1'b1;
      preload_ready <= 1'b0;
      readout_request_ready <= 1'b0;
    end else begin
      clear_pending <= clear_pending_next;
      sweeping <= sweeping_next;
      sweep_word <= sweep_active ? sweep_word + 10'd1 : 10'd0;
      busy <= clear_pending_next || sweeping_next;
      preload_ready <= !(clear_pending_next || sweeping_next)
                     && !((preload_held && !preload_move) || (preload_valid && preload_ready));
      readout_request_ready <= !(clear_pending_next || sweeping_next) && !readout_active_next;
    end

  // protocol errors
  logic [2:0] overflow;

  // the occupancy comes from the queue pointers, so the error shows one cycle after the beat
  for (p = 0; p < 3; p++) begin : overflows
    assign overflow[p] = {2'b0, occupancy[9*p +: 9]} > CREDIT_LIMIT;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      protocol_error <= 1'b0;
    else if (flag_clear)
      protocol_error <= 1'b0;
    else if (overflow != 3'b000 || home_error != 3'b000 || drain_error
             || (busy && (in_valid & in_write) != 3'b000)
             || (busy && (in_home_end | in_drain) != 3'b000)
             || (claim_valid && (busy || claim_group == 2'd3)))
      protocol_error <= 1'b1;

endmodule
