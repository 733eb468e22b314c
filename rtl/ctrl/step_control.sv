module step_control
  import ctrl_pkg::*;
#(
  // ring words ahead of each payload that hold the sender, laid out as transmit words 1 to 4
  parameter int SENDER_WORDS = 4
) (
  input  logic         clk,
  input  logic         rst,

  // receive frame buffer
  input  logic         slot_ready,
  input  logic [10:0]  slot_length,
  output logic [8:0]   read_address,
  input  logic [31:0]  read_data,
  output logic         release_slot,
  input  logic         read_held,

  // transmit payload fifo
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  input  logic         tx_held,

  // sdram client for received frames
  output logic         store_request_valid,
  input  logic         store_request_ready,
  output logic         store_request_write,
  output logic         store_request_stream,
  output logic [23:0]  store_request_address,
  output logic [15:0]  store_request_length,
  output logic         store_write_valid,
  input  logic         store_write_ready,
  output logic [31:0]  store_write_data,

  // sdram client for read-back and force frames
  output logic         fetch_request_valid,
  input  logic         fetch_request_ready,
  output logic         fetch_request_write,
  output logic         fetch_request_stream,
  output logic [23:0]  fetch_request_address,
  output logic [15:0]  fetch_request_length,
  input  logic         fetch_read_valid,
  input  logic [31:0]  fetch_read_data,

  // streamer
  output logic         cell_table_write,
  output logic [8:0]   cell_table_cell,
  output logic [14:0]  cell_table_first,
  output logic [6:0]   cell_table_count,
  output logic         step_start,
  output logic [3:0]   grid_x,
  output logic [3:0]   grid_y,
  output logic [3:0]   grid_z,
  output logic [26:0]  cell_edge_x,
  output logic [26:0]  cell_edge_y,
  output logic [26:0]  cell_edge_z,
  output logic [15:0]  first_missing,
  output logic         step_abort,
  input  logic         streamer_busy,
  input  logic         sweep_done,
  input  logic         cell_final_valid,
  input  logic [8:0]   cell_final,
  input  logic         cell_mismatch,
  input  logic         out_sat,

  // core, through the step crossings
  output logic         start_valid,
  input  logic         start_ready,
  output logic [48:0]  setup_rc2,
  output logic [18:0]  setup_filter_rc2,
  output logic [7:0]   setup_table_exp,
  output logic [11:0]  setup_force_shift,
  output logic [31:0]  setup_scale14_lj,
  output logic         abort_valid,
  input  logic         abort_ready,
  input  logic         finished_valid,
  output logic         finished_ready,
  input  logic [7:0]   finished_status,
  output logic         table_valid,
  input  logic         table_ready,
  output logic [107:0] table_data,
  input  logic         core_held,

  // mgmt, through the register crossings
  output logic         request_valid,
  input  logic         request_ready,
  output logic [48:0]  request_data,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [33:0]  answer_data,
  output logic         flash_valid,
  input  logic         flash_ready,
  output logic [31:0]  flash_data,
  input  logic         mgmt_held,
  input  logic         link_gigabit
);

  localparam int HEAD_WORDS = SENDER_WORDS + 7;
  localparam logic [8:0] MESSAGE = 9'(SENDER_WORDS);

  typedef enum logic [4:0] {
    P_IDLE, P_HEAD, P_LENGTH, P_CHECK, P_DECODE, P_GEOMETRY, P_PASS, P_PASS_END, P_START, P_DIVIDE, P_LOOKUP, P_POSITION,
    P_LOAD, P_STORE, P_STORE_END, P_COMMIT, P_COMMIT_WAIT, P_LOCAL, P_LOCAL_READ, P_REGISTER, P_FLASH_PUSH, P_REQUEST, P_ANSWER,
    P_RELEASE
  } stage_t;

  stage_t stage;

  logic link_up;

  cdc_sync link_sync (
    .clk (clk),
    .rst (rst),
    .d   (link_gigabit),
    .q   (link_up)
  );

  // ring reader for runs of words or of 3-word records, whose words it reverses. It reads
  // ahead because a ring word arrives two cycles after its address.
  logic        ring_go, ring_go_records, ring_pop;
  logic [8:0]  ring_go_word, ring_go_count;
  logic [8:0]  ring_base, ring_left;
  logic [1:0]  ring_part;
  logic        ring_records;
  logic [1:0]  ring_flight;
  logic [31:0] ring_buffer [4];
  logic [1:0]  ring_head, ring_tail;
  logic [2:0]  ring_count;
  logic        ring_issue, ring_valid;
  logic [31:0] ring_word;

  assign ring_issue = ring_left != 0 && 3'(ring_count) + 3'(ring_flight[0]) + 3'(ring_flight[1]) < 3'd4;
  assign read_address = ring_records ? ring_base + 9'd2 - 9'(ring_part) : ring_base;
  assign ring_valid = ring_count != 0 && !ring_go;
  assign ring_word = ring_buffer[ring_head];

  always_ff @(posedge clk)
    if (ring_flight[1])
      ring_buffer[ring_tail] <= read_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_left <= '0;
      ring_flight <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      ring_records <= 1'b0;
      ring_base <= '0;
      ring_part <= '0;
    end else if (ring_go) begin
      ring_base <= ring_go_word;
      ring_part <= '0;
      ring_left <= ring_go_count;
      ring_records <= ring_go_records;
      ring_flight <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
    end else begin
      ring_flight <= {ring_flight[0], ring_issue};
      if (ring_issue) begin
        ring_left <= ring_left - 9'd1;
        if (!ring_records)
          ring_base <= ring_base + 9'd1;
        else if (ring_part == 2'd2) begin
          ring_part <= '0;
          ring_base <= ring_base + 9'd3;
        end else
          ring_part <= ring_part + 2'd1;
      end
      if (ring_flight[1])
        ring_tail <= ring_tail + 2'd1;
      if (ring_pop)
        ring_head <= ring_head + 2'd1;
      ring_count <= ring_count + 3'(ring_flight[1]) - 3'(ring_pop);
    end

  // message header and the first body words, with the sender kept apart below
  logic [31:0] head [SENDER_WORDS:HEAD_WORDS-1];
  logic [7:0]  message_type, message_version;
  logic [23:0] message_label;
  logic [15:0] message_seq;
  logic [31:0] word2, word3, word4, word5, word6;
  logic [10:0] length;

  assign {message_type, message_version} = head[SENDER_WORDS][31:16];
  assign message_label = {head[SENDER_WORDS][15:0], head[SENDER_WORDS + 1][31:24]};
  assign message_seq = head[SENDER_WORDS + 1][15:0];
  assign word2 = head[SENDER_WORDS + 2];
  assign word3 = head[SENDER_WORDS + 3];
  assign word4 = head[SENDER_WORDS + 4];
  assign word5 = head[SENDER_WORDS + 5];
  assign word6 = head[SENDER_WORDS + 6];

  logic [3:0]  head_index;

  always_ff @(posedge clk)
    if (stage == P_HEAD && ring_valid && head_index >= 4'(SENDER_WORDS))
      head[head_index] <= ring_word;

  // the counts of a message have no reset, so that their start values cost no logic
  always_ff @(posedge clk)
    if (stage == P_IDLE)
      head_index <= '0;
    else if (stage == P_HEAD && ring_valid)
      head_index <= head_index + 4'd1;

  // senders in distributed ram, four slots: the message being read, the attempt, the aborter and a
  // spare. A new message takes a slot that neither the attempt nor the aborter holds, so no
  // destination is ever copied.
  logic [31:0] sender_table [16];
  logic [1:0]  head_slot, live_slot, abort_slot, reply_slot, free_slot;
  logic [3:0]  sender_address;
  logic [31:0] sender_word;

  always_comb begin
    free_slot = 2'd3;
    for (int k = 2; k >= 0; k--)
      if (2'(k) != live_slot && 2'(k) != abort_slot)
        free_slot = 2'(k);
  end

  always_ff @(posedge clk)
    if (stage == P_HEAD && ring_valid && head_index < 4'(SENDER_WORDS))
      sender_table[{head_slot, head_index[1:0]}] <= ring_word;

  assign sender_word = sender_table[sender_address];

  logic [15:0] record_count, load_words;
  logic        shape_ok;
  logic [10:0] expected_length;

  assign record_count = word2[15:0];
  assign load_words = word2[15:0];

  // the length that the type calls for, registered a cycle before it is compared
  always_ff @(posedge clk)
    case (message_type)
      MSG_STEP_HEADER: {shape_ok, expected_length} <= {1'b1, 11'd538};
      MSG_POSITIONS:   {shape_ok, expected_length} <= {record_count != 0 && record_count <= 16'd121,
                                                       11'd12 + 11'({record_count[6:0], 3'b000})
                                                       + 11'({record_count[6:0], 2'b00})};
      MSG_QUERY,
      MSG_ABORT:       {shape_ok, expected_length} <= {1'b1, 11'd8};
      MSG_LOAD_DATA:   {shape_ok, expected_length} <= {load_words != 0 && load_words <= 16'd360,
                                                       11'd16 + 11'({load_words[8:0], 2'b00})};
      MSG_LOAD_COMMIT: {shape_ok, expected_length} <= {1'b1, 11'd20};
      MSG_REG_READ:    {shape_ok, expected_length} <= {1'b1, 11'd10};
      MSG_REG_WRITE:   {shape_ok, expected_length} <= {1'b1, 11'd16};
      MSG_FLASH_BEGIN: {shape_ok, expected_length} <= {1'b1, 11'd12};
      MSG_FLASH_DATA:  {shape_ok, expected_length} <= {1'b1, 11'd1036};
      MSG_FLASH_CHECK: {shape_ok, expected_length} <= {1'b1, 11'd16};
      default:         {shape_ok, expected_length} <= {1'b0, 11'd0};
    endcase

  // engine
  logic [2:0]  engine;
  logic        attempt_held;
  logic        own_label;
  logic        live_attempt;
  logic [23:0] live_label;
  logic [4:0]  committed;
  logic        update_open;
  logic [7:0]  reset_domain;
  logic [1:0]  settle;

  assign attempt_held = engine == ENGINE_RUN || engine == ENGINE_ABORT;
  // the checks of a message are registered before it is decoded
  logic message_good, label_match;

  assign own_label = engine == ENGINE_RUN && label_match;

  always_ff @(posedge clk) begin
    message_good <= message_version == 8'd1 && shape_ok && length == expected_length;
    label_match <= message_label == live_label;
  end
  assign step_abort = engine == ENGINE_ABORT;

  // the attempt survives a reset of this domain, so that it can be reported afterwards
  initial begin
    live_attempt = 1'b0;
    live_label = '0;
    live_slot = '0;
    abort_slot = '0;
  end

  // core step handshakes
  typedef enum logic [2:0] {CORE_NONE, CORE_STARTING, CORE_RUNNING, CORE_FINISHED, CORE_ABORT_OFFER,
                            CORE_ABORT_WAIT} core_t;

  core_t core_phase;
  logic  core_start;
  logic  [5:0] core_flags;

  assign start_valid = core_phase == CORE_STARTING;
  assign abort_valid = core_phase == CORE_ABORT_OFFER;
  assign finished_ready = 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_phase <= CORE_NONE;
      core_flags <= '0;
    end else if (core_held)
      core_phase <= CORE_NONE;
    else
      case (core_phase)
        CORE_NONE:
          if (core_start) begin
            core_phase <= CORE_STARTING;
            core_flags <= '0;
          end
        CORE_STARTING:
          if (start_ready)
            core_phase <= CORE_RUNNING;
          else if (engine == ENGINE_ABORT)
            core_phase <= CORE_NONE;
        CORE_RUNNING:
          if (engine == ENGINE_ABORT)
            core_phase <= CORE_ABORT_OFFER;
          else if (finished_valid) begin
            core_flags <= {finished_status[6], 1'b0, finished_status[3:2], 1'b0, finished_status[0]};
            core_phase <= CORE_FINISHED;
          end
        CORE_FINISHED:
          if (engine != ENGINE_RUN)
            core_phase <= CORE_NONE;
        CORE_ABORT_OFFER:
          if (abort_ready)
            core_phase <= CORE_ABORT_WAIT;
        default:
          // a sweep that ended just before the abort reports once more, and only the aborted report ends it
          if (finished_valid && finished_status[5])
            core_phase <= CORE_NONE;
      endcase

  // header check state
  logic [15:0] header_records;
  logic [3:0][7:0]  grid_field;
  logic [3:0][31:0] edge_field;
  logic [9:0]  cell_total;
  logic [3:0]  geometry_index;
  logic [31:0] geometry_edge;
  logic [7:0]  geometry_grid;
  logic        multiply_busy;
  logic [26:0] multiply_a;
  logic [53:0] product;
  logic [4:0]  multiply_count;
  logic [27:0] multiply_sum;
  logic        header_bad;
  logic [7:0]  header_code;
  logic [15:0] header_cell;
  logic [9:0]  pass_cell;
  logic [1:0]  pass_lane;
  logic [16:0] pass_sum;
  logic [8:0]  pass_frame;
  logic [6:0]  pass_offset;
  logic [7:0]  pass_byte, ring_byte;
  logic        pass_step, pass_take;
  logic [16:0] pass_next_sum;
  logic        pass_over;
  logic [7:0]  pass_next_offset;
  logic [8:0]  frame_total;
  logic [6:0]  last_size;

  // operands of the products: n e and e e on each axis, then NX NY and that times NZ, with NX taken
  // into cell_total when the header is decoded
  always_comb
    case (geometry_index[2:1])
      2'd0:    {geometry_edge, geometry_grid} = {edge_field[0], grid_field[0]};
      2'd1:    {geometry_edge, geometry_grid} = {edge_field[1], grid_field[1]};
      2'd2:    {geometry_edge, geometry_grid} = {edge_field[2], grid_field[2]};
      default: {geometry_edge, geometry_grid} = {22'd0, cell_total, geometry_index[0] ? grid_field[2] : grid_field[1]};
    endcase

  // setup values
  logic [48:0] rc2;
  logic [18:0] filter_rc2;
  logic [7:0]  table_exp;
  logic [11:0] force_shift;
  logic [31:0] scale14_lj;
  logic [15:0] setup_atoms;

  assign setup_rc2 = rc2;
  assign setup_filter_rc2 = filter_rc2;
  assign setup_table_exp = table_exp;
  assign setup_force_shift = force_shift;
  assign setup_scale14_lj = scale14_lj;

  // arrival map in block ram, port A for the writes and the frame being checked, port B for
  // FIRST_MISSING
  (* ram_style = "block", no_rw_check *) logic arrival [FRAME_SLOTS];
  logic       arrival_lookup, arrival_missing;
  logic       arrival_landing, arrival_slot, arrival_bit;
  logic [8:0] arrival_target;
  logic       missing_hit, missing_bypass, missing_bypass_bit;
  logic [1:0] missing_phase;
  logic       arrival_write, arrival_value;
  logic [8:0] arrival_address;

  // arrival writes land a cycle late, so that the range of their index is registered
  always_ff @(posedge clk) begin
    arrival_target <= arrival_address;
    arrival_slot <= arrival_address < 9'(FRAME_SLOTS);
    arrival_bit <= arrival_value;
  end
  logic [9:0] missing_frame;
  logic [15:0] missing_first;
  logic [15:0] frames_written;
  logic [9:0] position_frame;
  logic       position_seen;

  assign first_missing = missing_frame >= 10'(frame_total) ? header_records : missing_first;

  // the frame being checked is read in the last cycle of the division, when no write lands
  logic [8:0] arrival_port;

  assign arrival_port = arrival_landing ? arrival_target : position_frame[8:0];

  always_ff @(posedge clk) begin
    if (arrival_landing && arrival_slot)
      arrival[arrival_port] <= arrival_bit;
    arrival_lookup <= arrival[arrival_port];
  end

  // a write that lands on the frame being read is passed on, because the ram would return either bit
  always_ff @(posedge clk) begin
    arrival_missing <= arrival[missing_frame[8:0]];
    missing_bypass <= arrival_landing && arrival_slot && arrival_port == missing_frame[8:0];
    missing_bypass_bit <= arrival_bit;
  end

  // position frame index, FIRST divided by 121 in ten steps
  logic [15:0] divide_remainder;
  logic [3:0]  divide_step;
  logic [15:0] divide_part;
  logic [15:0] position_first, position_left;
  logic        position_beyond, position_bad;


  // replies, one at a time
  logic             reply_pending;
  logic [7:0]       reply_type;
  logic [10:0]      reply_length;
  logic [23:0]      reply_label;
  logic [15:0]      reply_seq;
  logic [1:0]       reply_to;
  logic [1:0][31:0] reply_payload;
  logic             reply_progress;
  logic [3:0]       reply_index;
  logic [3:0]       reply_last_index;
  logic [31:0]      reply_word;
  logic [23:0]      abort_label;
  logic [15:0]      abort_seq;
  logic             abort_answer;

  localparam logic [1:0] TO_SENDER = 2'd0;
  localparam logic [1:0] TO_HOST = 2'd1;
  localparam logic [1:0] TO_ABORTER = 2'd2;

  // step flags
  logic [15:0] frames_sent;
  logic [5:0]  step_flags;
  logic [5:0]  live_flags;

  assign live_flags = step_flags | {1'b0, cell_mismatch, 2'b00, out_sat, 1'b0};

  // commit engine
  logic        commit_start, commit_done;
  logic [2:0]  commit_region;
  logic [19:0] commit_words;
  logic [31:0] commit_crc;
  logic [7:0]  commit_code;
  logic [14:0] commit_atom;
  logic [2:0]  commit_reason;
  logic [2:0]  topo_error;
  logic [19:0] far_words;
  logic        copy_cut;
  logic [14:0] topo_error_id;

  // register requests
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_value;
  logic [1:0]  request_kind;
  logic [8:0]  store_left;
  logic        store_taken;
  logic        slot_lost;
  logic [8:0]  flash_left;

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_FLASH = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  assign request_data = {request_write, request_address, request_value};

  // local registers, answered here because their values live in this domain
  logic        local_write, count_read_host;
  logic [6:0]  abort_reason;
  logic [6:0]  reason_set;
  logic [31:0] count_value;
  logic        bump_malformed, bump_stale, bump_busy, bump_duplicate, bump_discarded, bump_aborts;
  logic        bump_reg_busy;
  logic        local_hit, local_writable;
  logic [31:0] local_value;
  logic [31:0] engine_status;

  assign engine_status = {13'd0, engine, 14'd0, committed[1] && committed[2], attempt_held};

  // the local register is looked up a cycle before the reply is formed, and the counter ram a cycle
  // before that
  logic        local_known;
  logic [31:0] local_read;

  always_ff @(posedge clk) begin
    local_known <= local_hit;
    local_read <= local_value;
  end

  always_comb begin
    local_hit = 1'b1;
    local_writable = 1'b0;
    local_value = '0;
    case (request_address[6:0])
      7'h13: begin local_value = 32'(abort_reason); local_writable = 1'b1; end
      7'h14: local_value = 32'(step_flags);
      7'h20: local_value = 32'(grid_x);
      7'h21: local_value = 32'(grid_y);
      7'h22: local_value = 32'(grid_z);
      7'h23: local_value = 32'(cell_edge_x);
      7'h24: local_value = 32'(cell_edge_y);
      7'h25: local_value = 32'(cell_edge_z);
      7'h26: local_value = 32'(rc2[48:32]);
      7'h27: local_value = rc2[31:0];
      7'h28: local_value = 32'(filter_rc2);
      7'h29: local_value = 32'($signed(table_exp));
      7'h2A: local_value = 32'($signed(force_shift));
      7'h2B: local_value = scale14_lj;
      7'h2C: local_value = 32'(setup_atoms);
      7'h30: local_value = 32'(committed);
      7'h31: local_value = 32'(topo_error);
      7'h32: local_value = 32'(topo_error_id);
      7'h53, 7'h54, 7'h55, 7'h57, 7'h58, 7'h59, 7'h5A: begin
        local_value = count_value;
        local_writable = 1'b1;
      end
      default: local_hit = 1'b0;
    endcase
    if (request_address[15:7] != 0) begin
      local_hit = 1'b0;
      local_writable = 1'b0;
    end
  end

  // message processor
  logic        reply_sent;
  logic [7:0]  load_region;
  logic [20:0] load_end;
  logic [19:0] region_size;
  logic        sender_busy;
  logic        streamer_done;
  logic        header_prepare;
  logic [8:0]  prepare_frame;
  logic [6:0]  prepare_offset;
  logic [6:0]  prepare_count;
  logic        begin_attempt;

  always_comb
    case (load_region)
      REGION_SETUP:     region_size = 20'd8;
      REGION_STATIC:    region_size = 20'h40000;
      REGION_FAR:       region_size = 20'h80000;
      REGION_TYPE_PAIR: region_size = 20'd2048;
      default:          region_size = 20'd6144;
    endcase

  assign load_region = word2[31:24];
  assign load_end = 21'(word3[19:0]) + 21'(load_words);

  // range checks of the load messages, in two registered steps while the header is decoded
  logic        load_beyond, commit_beyond, load_high;
  logic [20:0] load_last;
  logic [19:0] region_limit;

  logic region_bad, part_body, part_bad;

  always_ff @(posedge clk) begin
    region_bad <= load_region > REGION_TABLE;
    part_body <= word2[31:24] == 8'd1;
    part_bad <= word2[31:24] > 8'd1;
    // no region reaches 2^20 words, so an offset above that is out of range whatever the length
    load_high <= word3[31:20] != 0;
    load_last <= load_end;
    region_limit <= region_size;
    load_beyond <= load_high || load_last > 21'(region_limit);
    commit_beyond <= load_high || word3[19:0] > region_limit;
  end

  assign multiply_sum = {1'b0, product[53:27]} + (product[0] ? {1'b0, multiply_a} : 28'd0);

  // the product and the counts of the header checks have no reset, so that clearing the upper half of the
  // product and loading the counts at the start cost no logic
  logic multiply_start, multiply_step;

  assign multiply_start = stage == P_GEOMETRY && !multiply_busy;
  assign multiply_step = stage == P_GEOMETRY && multiply_busy && multiply_count != 0;

  always_ff @(posedge clk)
    if (stage == P_DECODE)
      flash_left <= 9'd256;
    else if (stage == P_FLASH_PUSH && ring_pop && !mgmt_held)
      flash_left <= flash_left - 9'd1;

  always_ff @(posedge clk)
    if (multiply_start)
      multiply_count <= 5'd27;
    else if (multiply_step)
      multiply_count <= multiply_count - 5'd1;

  always_ff @(posedge clk)
    if (multiply_start) begin
      multiply_a <= geometry_edge[26:0];
      product <= 54'(geometry_index[0] && geometry_index[2:1] != 2'd3 ? geometry_edge[26:0]
                                                                      : 27'(geometry_grid[3:0]));
    end else if (multiply_step)
      // the multiplier shifts out of the low half as the product shifts in
      product <= {multiply_sum, product[26:1]};

  // step header checks, registered from the header words and the product of each axis
  logic grid_bad, records_bad, axis_bad, multiply_settled;

  always_ff @(posedge clk) begin
    grid_bad <= word2[15:8] < 8'd3 || word2[15:8] > 8'd8 || word2[7:0] < 8'd3 || word2[7:0] > 8'd8
             || word3[31:24] < 8'd3 || word3[31:24] > 8'd8;
    records_bad <= word2[31:16] == 0 || word2[31:16] > 16'd32768;
    axis_bad <= geometry_index < 4'd6 && (geometry_edge[31:27] != 0
                || (!geometry_index[0] && (product[53:28] != 0 || (product[27] && product[26:0] != 0)))
                || (geometry_index[0] && product < 54'(rc2)));
  end

  // cell counts, one byte a cycle from message byte 26, taken from the ring a cycle before
  // they are checked
  assign ring_byte = ring_word[{~pass_lane, 3'b000} +: 8];
  // no byte is taken after the one of cell 511, whose step ends the pass
  assign pass_take = stage == P_PASS && ring_valid && !(pass_step && pass_cell == 10'd511);
  assign pass_next_sum = pass_sum + 17'(pass_byte);
  assign pass_next_offset = {1'b0, pass_offset} + pass_byte;

  // the running counts of the pass have no reset, so that clearing them costs no logic. They are
  // cleared while the header is checked, which always comes before the pass.
  always_ff @(posedge clk)
    if (stage == P_GEOMETRY) begin
      pass_cell <= '0;
      pass_lane <= 2'd2;
      pass_sum <= '0;
      pass_frame <= '0;
      pass_offset <= '0;
      pass_over <= 1'b0;
    end else if (stage == P_PASS) begin
      pass_byte <= ring_byte;
      if (pass_take)
        pass_lane <= pass_lane + 2'd1;
      if (pass_step) begin
        pass_cell <= pass_cell + 10'd1;
        pass_sum <= pass_next_sum;
        pass_over <= pass_next_sum > 17'(header_records);
        if (pass_next_offset >= 8'(FRAME_RECORDS)) begin
          pass_frame <= pass_frame + 9'd1;
          pass_offset <= 7'(pass_next_offset - 8'(FRAME_RECORDS));
        end else
          pass_offset <= pass_next_offset[6:0];
      end
    end

  always_comb begin
    ring_pop = 1'b0;
    case (stage)
      P_HEAD:       ring_pop = ring_valid;
      P_PASS:       ring_pop = pass_take && pass_lane == 2'd3;
      P_STORE:      ring_pop = ring_valid && store_write_ready;
      P_FLASH_PUSH: ring_pop = ring_valid && flash_ready;
      default: ;
    endcase
  end

  // the frame buffer drops slot_ready in the cycle after the release
  assign release_slot = stage == P_RELEASE && !slot_lost;
  assign store_write_valid = stage == P_STORE && ring_valid;
  assign store_write_data = ring_word;
  assign store_request_valid = stage == P_STORE && !store_taken;
  assign store_request_write = 1'b1;
  assign store_request_stream = 1'b1;
  assign flash_valid = stage == P_FLASH_PUSH && ring_valid;
  assign flash_data = ring_word;
  assign request_valid = stage == P_REQUEST;
  assign answer_ready = stage == P_ANSWER;

  assign header_prepare = pass_step;
  assign cell_table_write = pass_step;
  assign cell_table_cell = pass_cell[8:0];
  assign cell_table_first = pass_sum[14:0];
  assign cell_table_count = pass_byte[6:0];
  assign prepare_frame = pass_frame;
  assign prepare_offset = pass_offset;
  assign prepare_count = pass_byte[6:0];

  always_comb begin
    arrival_write = 1'b0;
    arrival_value = 1'b0;
    arrival_address = pass_cell[8:0];
    if (pass_step)
      arrival_write = 1'b1;
    else if (stage == P_STORE_END && message_type == MSG_POSITIONS && !slot_lost) begin
      arrival_write = 1'b1;
      arrival_value = 1'b1;
      arrival_address = position_frame[8:0];
    end
  end

  logic done_now, abort_end_now, report_now, accept_now;

  // the conditions are registered and only the state is checked again when they are used
  logic done_ready, abort_done, report_ready;

  always_ff @(posedge clk) begin
    done_ready <= core_phase == CORE_FINISHED && streamer_done && frames_sent == 16'(frame_total) && !sender_busy;
    abort_done <= core_phase == CORE_NONE && !streamer_busy && !sender_busy && !core_held;
  end

  // cleared by the reset itself, or its first edge would take the report and end the live attempt
  always_ff @(posedge clk or posedge rst)
    if (rst)
      report_ready <= 1'b0;
    else
      report_ready <= live_attempt && settle == 2'd3 && !tx_held && !(reset_domain == DOMAIN_RX && read_held)
                   && !(reset_domain == DOMAIN_CORE && core_held);

  assign done_now = stage == P_IDLE && !reply_pending && engine == ENGINE_RUN && done_ready;
  assign abort_end_now = stage == P_IDLE && !reply_pending && engine == ENGINE_ABORT && abort_done;
  assign report_now = stage == P_IDLE && !reply_pending && !attempt_held && live_attempt && report_ready && !tx_held;
  assign accept_now = stage == P_START && link_up && !streamer_busy && core_phase == CORE_NONE;

  always_ff @(posedge clk)
    if (accept_now) begin
      live_attempt <= 1'b1;
      live_label <= message_label;
      live_slot <= head_slot;
    end else if (done_now || (abort_end_now && reset_domain == 0) || report_now)
      live_attempt <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage <= P_IDLE;
      engine <= ENGINE_DOWN;
      committed <= '0;
      update_open <= 1'b0;
      reset_domain <= '0;
      settle <= '0;
      ring_go <= 1'b0;
      reply_pending <= 1'b0;
      abort_answer <= 1'b0;
      core_start <= 1'b0;
      step_start <= 1'b0;
      begin_attempt <= 1'b0;
      streamer_done <= 1'b0;
      commit_start <= 1'b0;
      local_write <= 1'b0;
      count_read_host <= 1'b0;
      reason_set <= '0;
      {bump_malformed, bump_stale, bump_busy, bump_duplicate, bump_aborts, bump_reg_busy} <= '0;
      missing_frame <= '0;
      missing_first <= '0;
      frames_written <= '0;
      frame_total <= '0;
      header_records <= '0;
      step_flags <= '0;
      topo_error <= '0;
      topo_error_id <= '0;
      far_words <= '0;
      copy_cut <= 1'b0;
      multiply_busy <= 1'b0;
      grid_x <= '0;
      grid_y <= '0;
      grid_z <= '0;
      cell_edge_x <= '0;
      cell_edge_y <= '0;
      cell_edge_z <= '0;
      abort_label <= '0;
      abort_seq <= '0;
      cell_total <= '0;
      commit_crc <= '0;
      commit_region <= '0;
      commit_words <= '0;
      divide_remainder <= '0;
      divide_step <= '0;
      edge_field <= '0;
      geometry_index <= '0;
      grid_field <= '0;
      head_slot <= '0;
      header_bad <= '0;
      header_cell <= '0;
      header_code <= '0;
      last_size <= '0;
      length <= '0;
      position_first <= '0;
      position_frame <= '0;
      reply_label <= '0;
      reply_length <= '0;
      reply_payload <= '0;
      reply_progress <= 1'b0;
      reply_seq <= '0;
      reply_to <= '0;
      reply_type <= '0;
      request_address <= '0;
      request_kind <= '0;
      request_value <= '0;
      request_write <= '0;
      ring_go_count <= '0;
      ring_go_records <= '0;
      ring_go_word <= '0;
      slot_lost <= '0;
      store_left <= '0;
      store_request_address <= '0;
      store_request_length <= '0;
      store_taken <= '0;
      divide_part <= '0;
      position_bad <= '0;
      position_beyond <= '0;
      position_left <= '0;
      pass_step <= 1'b0;
      missing_hit <= 1'b0;
      missing_phase <= '0;
      position_seen <= 1'b0;
      multiply_settled <= 1'b0;
      arrival_landing <= 1'b0;
    end else begin
      arrival_landing <= arrival_write;
      ring_go <= 1'b0;
      core_start <= 1'b0;
      step_start <= 1'b0;
      begin_attempt <= 1'b0;
      commit_start <= 1'b0;
      local_write <= 1'b0;
      count_read_host <= 1'b0;
      reason_set <= '0;
      {bump_malformed, bump_stale, bump_busy, bump_duplicate, bump_aborts, bump_reg_busy} <= '0;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      if (reply_sent)
        reply_pending <= 1'b0;
      if (read_held && stage != P_IDLE)
        slot_lost <= 1'b1;

      // a header refused NOT_READY can leave the checks in mid-product, so the next one must not find
      // the product running
      if (stage != P_GEOMETRY) begin
        multiply_busy <= 1'b0;
        multiply_settled <= 1'b0;
      end

      // frame index of FIRST_MISSING
      missing_hit <= missing_frame < 10'(frame_total) && (missing_bypass ? missing_bypass_bit : arrival_missing);
      missing_phase <= missing_phase == 2'd2 ? 2'd0 : missing_phase + 2'd1;
      if (attempt_held && missing_phase == 2'd2 && missing_hit) begin
        missing_frame <= missing_frame + 10'd1;
        missing_first <= missing_first + 16'(FRAME_RECORDS);
      end

      if (engine == ENGINE_RUN) begin
        if (sweep_done)
          streamer_done <= 1'b1;
        step_flags <= live_flags | (core_phase == CORE_FINISHED ? core_flags : 6'd0);
      end

      case (stage)
        P_IDLE:
          if (done_now) begin
            reply_pending <= 1'b1;
            reply_type <= MSG_STATUS;
            reply_length <= 11'd22;
            reply_label <= live_label;
            reply_seq <= '0;
            reply_to <= TO_HOST;
            reply_payload <= {32'd0, ST_DONE, 24'd0};
            reply_progress <= 1'b1;
            engine <= ENGINE_IDLE;
          end else if (abort_end_now) begin
            engine <= link_up ? ENGINE_IDLE : ENGINE_DOWN;
            missing_frame <= '0;
            missing_first <= '0;
            missing_hit <= 1'b0;
            missing_phase <= '0;
            frames_written <= '0;
            frame_total <= '0;
            if (abort_answer) begin
              abort_answer <= 1'b0;
              reply_pending <= 1'b1;
              reply_type <= MSG_STATUS;
              reply_length <= 11'd22;
              reply_label <= abort_label;
              reply_seq <= abort_seq;
              reply_to <= TO_ABORTER;
              reply_payload <= {32'd0, ST_ABORTED, 24'd0};
              reply_progress <= 1'b0;
            end
          end else if (report_now) begin
            // a reset of this domain leaves the attempt marked live with reset_domain cleared
            reply_pending <= 1'b1;
            reply_type <= MSG_STATUS;
            reply_length <= 11'd22;
            reply_label <= live_label;
            reply_seq <= '0;
            reply_to <= TO_HOST;
            reply_payload <= {32'd0, ST_RESET, reset_domain == 0 ? DOMAIN_SDRAM : reset_domain, 16'd0};
            reply_progress <= 1'b0;
            reset_domain <= '0;
            if (reset_domain == 0) begin
              reason_set[2] <= 1'b1;
              bump_aborts <= 1'b1;
            end
          end else if (!reply_pending && slot_ready && !read_held) begin
            length <= slot_length;
            slot_lost <= 1'b0;
            head_slot <= free_slot;
            ring_go <= 1'b1;
            ring_go_word <= '0;
            ring_go_count <= 9'(HEAD_WORDS);
            ring_go_records <= 1'b0;
            stage <= P_HEAD;
          end

        P_HEAD:
          if (ring_valid && head_index == 4'(HEAD_WORDS - 1))
            stage <= P_LENGTH;

        P_LENGTH:
          stage <= P_CHECK;

        P_CHECK:
          stage <= P_DECODE;

        P_DECODE: begin
          stage <= P_RELEASE;
          reply_to <= TO_SENDER;
          reply_label <= message_label;
          reply_seq <= message_seq;
          reply_type <= MSG_STATUS;
          reply_length <= 11'd22;
          reply_payload <= '0;
          reply_progress <= 1'b0;
          request_address <= word2[31:16];
          request_value <= word3;
          if (read_held || slot_lost)
            stage <= P_IDLE;
          else if (engine == ENGINE_DOWN)
            stage <= P_RELEASE;
          else if (!message_good)
            bump_malformed <= 1'b1;
          else
            case (message_type)
              MSG_STEP_HEADER:
                case (engine)
                  ENGINE_IDLE: begin
                    header_records <= word2[31:16];
                    grid_field <= {8'd0, word3[31:24], word2[7:0], word2[15:8]};
                    edge_field <= {32'd0, {word5[15:0], word6[31:16]}, {word4[15:0], word5[31:16]},
                                   {word3[15:0], word4[31:16]}};
                    geometry_index <= '0;
                    cell_total <= 10'(word2[11:8]);
                    stage <= P_GEOMETRY;
                  end
                  ENGINE_RUN:
                    if (own_label) begin
                      reply_pending <= 1'b1;
                      reply_payload[0] <= {ST_ACCEPTED, 24'd0};
                    end else begin
                      engine <= ENGINE_ABORT;
                      reason_set[ABORT_NEW_ATTEMPT] <= 1'b1;
                      bump_aborts <= 1'b1;
                    end
                  ENGINE_ABORT:
                    bump_busy <= 1'b1;
                  default: begin
                    reply_pending <= 1'b1;
                    reply_payload[0] <= {ST_BUSY, 24'd0};
                  end
                endcase

              MSG_POSITIONS:
                if (own_label) begin
                  position_first <= word2[31:16];
                  divide_remainder <= word2[31:16];
                  divide_step <= 4'd10;
                  divide_part <= 16'(FRAME_RECORDS) << 9;
                  position_left <= header_records - word2[31:16];
                  position_beyond <= word2[31:16] >= header_records;
                  position_frame <= '0;
                  stage <= P_DIVIDE;
                end else if (engine == ENGINE_ABORT)
                  bump_busy <= 1'b1;
                else
                  bump_stale <= 1'b1;

              MSG_QUERY:
                if (engine == ENGINE_ABORT)
                  bump_busy <= 1'b1;
                else begin
                  reply_pending <= 1'b1;
                  if (own_label) begin
                    reply_payload[0] <= {ST_PROGRESS, 24'd0};
                    reply_progress <= 1'b1;
                  end else
                    reply_payload[0] <= {ST_NOT_RUNNING, 24'd0};
                end

              MSG_ABORT:
                case (engine)
                  ENGINE_RUN: begin
                    engine <= ENGINE_ABORT;
                    reason_set[ABORT_HOST] <= 1'b1;
                    bump_aborts <= 1'b1;
                    abort_answer <= 1'b1;
                    abort_slot <= head_slot;
                    abort_label <= message_label;
                    abort_seq <= message_seq;
                  end
                  ENGINE_ABORT:
                    bump_busy <= 1'b1;
                  ENGINE_UPDATE: begin
                    request_kind <= KIND_CLOSE;
                    request_write <= 1'b1;
                    request_address <= COMMAND_FLASH_CLOSE;
                    stage <= P_REQUEST;
                  end
                  default: begin
                    reply_pending <= 1'b1;
                    reply_payload[0] <= {ST_ABORTED, 24'd0};
                  end
                endcase

              MSG_LOAD_DATA,
              MSG_LOAD_COMMIT: begin
                reply_type <= MSG_LOAD_ACK;
                reply_length <= 11'd12;
                reply_payload[0] <= {LOAD_BUSY, load_region, 16'd0};
                if (engine != ENGINE_IDLE)
                  reply_pending <= 1'b1;
                else if (message_type == MSG_LOAD_DATA)
                  stage <= P_LOAD;
                else
                  stage <= P_COMMIT;
              end

              MSG_REG_READ,
              MSG_REG_WRITE: begin
                reply_type <= MSG_REG_REPLY;
                reply_length <= 11'd16;
                request_write <= message_type == MSG_REG_WRITE;
                request_kind <= KIND_REGISTER;
                count_read_host <= 1'b1;
                stage <= P_LOCAL;
              end

              default: begin
                // flash messages
                reply_type <= MSG_FLASH_ACK;
                reply_length <= 11'd16;
                request_kind <= KIND_FLASH;
                request_write <= 1'b1;
                request_value <= message_type == MSG_FLASH_CHECK ? word3 : word2;
                request_address <= message_type == MSG_FLASH_BEGIN ? COMMAND_FLASH_BEGIN
                                 : message_type == MSG_FLASH_DATA ? COMMAND_FLASH_DATA
                                 : part_body ? COMMAND_FLASH_BODY : COMMAND_FLASH_FIRST;
                if (engine != ENGINE_IDLE && engine != ENGINE_UPDATE) begin
                  reply_pending <= 1'b1;
                  reply_payload[0] <= {FLASH_BUSY, 24'd0};
                end else if (message_type == MSG_FLASH_CHECK && part_bad) begin
                  reply_pending <= 1'b1;
                  reply_payload[0] <= {FLASH_ORDER, 24'd0};
                end else if (message_type == MSG_FLASH_DATA) begin
                  ring_go <= 1'b1;
                  ring_go_word <= MESSAGE + 9'd3;
                  ring_go_count <= 9'd256;
                  ring_go_records <= 1'b0;
                  stage <= P_FLASH_PUSH;
                end else
                  stage <= P_REQUEST;
              end
            endcase
        end

        // step header checks
        P_GEOMETRY:
          if (committed != 5'b11111) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {ST_NOT_READY, 24'd0};
            stage <= P_RELEASE;
          end else if (grid_bad) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {ST_BAD_GRID, 24'd0};
            stage <= P_RELEASE;
          end else if (geometry_index == 4'd8) begin
            if (records_bad) begin
              reply_pending <= 1'b1;
              reply_payload[0] <= {ST_BAD_RECORDS, 24'd0};
              stage <= P_RELEASE;
            end else begin
              pass_step <= 1'b0;
              header_bad <= 1'b0;
              ring_go <= 1'b1;
              ring_go_word <= MESSAGE + 9'd6;
              ring_go_count <= 9'd129;
              ring_go_records <= 1'b0;
              stage <= P_PASS;
            end
          end else if (!multiply_busy) begin
            // box edge n e, then e squared, on each axis
            multiply_busy <= 1'b1;
          end else if (multiply_count == 0 && !multiply_settled)
            multiply_settled <= 1'b1;
          else if (multiply_count == 0) begin
            multiply_busy <= 1'b0;
            multiply_settled <= 1'b0;
            geometry_index <= geometry_index + 4'd1;
            if (geometry_index[2:1] == 2'd3)
              cell_total <= product[9:0];
            if (axis_bad) begin
              reply_pending <= 1'b1;
              reply_payload[0] <= {ST_BAD_GEOMETRY, 24'd0};
              stage <= P_RELEASE;
            end
          end

        P_PASS: begin
          pass_step <= pass_take;
          if (pass_step) begin
            // a sum beyond RECORDS is taken a step late, so it comes first and names the cell before
            if (!header_bad) begin
              if (pass_over) begin
                header_bad <= 1'b1;
                header_code <= ST_COUNT_MISMATCH;
              end else begin
                header_cell <= 16'(pass_cell);
                if (pass_byte > 8'd64) begin
                  header_bad <= 1'b1;
                  header_code <= ST_CELL_OVERFULL;
                end else if (pass_cell >= cell_total && pass_byte != 0) begin
                  header_bad <= 1'b1;
                  header_code <= ST_CELL_OUTSIDE;
                end
              end
            end
            if (pass_cell == 10'd511)
              stage <= P_PASS_END;
          end
        end

        P_PASS_END: begin
          stage <= P_RELEASE;
          reply_pending <= 1'b1;
          // a core reset during the pass clears the table commits after their check. One that starts
          // later is still running at the start, and the step it meets is aborted.
          if (committed != 5'b11111)
            reply_payload[0] <= {ST_NOT_READY, 24'd0};
          else if (header_bad)
            reply_payload[0] <= {header_code, 8'd0, header_cell};
          else if (pass_over)
            reply_payload[0] <= {ST_COUNT_MISMATCH, 8'd0, header_cell};
          else if (pass_sum != 17'(header_records))
            reply_payload[0] <= {ST_COUNT_MISMATCH, 8'd0, 6'd0, cell_total};
          else begin
            reply_pending <= 1'b0;
            frame_total <= pass_offset != 0 ? pass_frame + 9'd1 : pass_frame;
            last_size <= pass_offset != 0 ? pass_offset : 7'(FRAME_RECORDS);
            stage <= P_START;
          end
        end

        P_START:
          if (!link_up)
            stage <= P_RELEASE;
          else if (accept_now) begin
            step_start <= 1'b1;
            core_start <= 1'b1;
            begin_attempt <= 1'b1;
            grid_x <= grid_field[0][3:0];
            grid_y <= grid_field[1][3:0];
            grid_z <= grid_field[2][3:0];
            cell_edge_x <= edge_field[0][26:0];
            cell_edge_y <= edge_field[1][26:0];
            cell_edge_z <= edge_field[2][26:0];
            engine <= ENGINE_RUN;
            reset_domain <= '0;
            streamer_done <= 1'b0;
            step_flags <= '0;
            missing_frame <= '0;
            missing_first <= '0;
            missing_hit <= 1'b0;
            missing_phase <= '0;
            frames_written <= '0;
            reply_pending <= 1'b1;
            reply_payload[0] <= {ST_ACCEPTED, 24'd0};
            stage <= P_RELEASE;
          end

        // position frame checks
        P_DIVIDE: begin
          position_bad <= position_beyond || record_count != (position_left > 16'd121 ? 16'd121 : position_left);
          if (divide_step != 0) begin
            divide_step <= divide_step - 4'd1;
            divide_part <= divide_part >> 1;
            position_frame <= position_frame << 1;
            if (divide_remainder >= divide_part) begin
              divide_remainder <= divide_remainder - divide_part;
              position_frame[0] <= 1'b1;
            end
          end else
            stage <= P_LOOKUP;
        end

        P_LOOKUP: begin
          position_seen <= arrival_lookup;
          stage <= P_POSITION;
        end

        P_POSITION: begin
          stage <= P_RELEASE;
          if (divide_remainder != 0 || position_bad)
            bump_malformed <= 1'b1;
          else if (position_seen)
            bump_duplicate <= 1'b1;
          else begin
            ring_go <= 1'b1;
            ring_go_word <= MESSAGE + 9'd3;
            ring_go_count <= 9'(times3(24'(record_count)));
            ring_go_records <= 1'b1;
            store_left <= 9'(times3(24'(record_count)));
            store_taken <= 1'b0;
            store_request_address <= POSITION_BASE + times3(24'(position_first));
            store_request_length <= 16'(times3(24'(record_count)));
            stage <= P_STORE;
          end
        end

        // LOAD_DATA and position frames go to sdram from the ring
        P_LOAD:
          if (region_bad) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_BAD_REGION, load_region, 16'd0};
            stage <= P_RELEASE;
          end else if (load_beyond) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_BAD_RANGE, load_region, 16'd0};
            stage <= P_RELEASE;
          end else begin
            // STATIC was checked against SETUP and FAR, so a change to either undoes it
            committed[load_region[2:0]] <= 1'b0;
            if (load_region == REGION_SETUP || load_region == REGION_FAR)
              committed[REGION_STATIC[2:0]] <= 1'b0;
            ring_go <= 1'b1;
            ring_go_word <= MESSAGE + 9'd4;
            ring_go_count <= load_words[8:0];
            ring_go_records <= 1'b0;
            store_left <= load_words[8:0];
            store_taken <= 1'b0;
            store_request_address <= (load_region == REGION_SETUP ? SETUP_BASE
                                     : load_region == REGION_STATIC ? STATIC_BASE
                                     : load_region == REGION_FAR ? FAR_BASE
                                     : load_region == REGION_TYPE_PAIR ? TYPE_PAIR_BASE : TABLE_BASE)
                                     + word3[23:0];
            store_request_length <= load_words;
            stage <= P_STORE;
          end

        P_STORE: begin
          if (store_request_valid && store_request_ready)
            store_taken <= 1'b1;
          if (store_write_valid && store_write_ready) begin
            store_left <= store_left - 9'd1;
            if (store_left == 9'd1)
              stage <= P_STORE_END;
          end
        end

        P_STORE_END: begin
          stage <= P_RELEASE;
          if (slot_lost)
            stage <= P_IDLE;
          else if (message_type == MSG_LOAD_DATA) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_OK, load_region, 16'd0};
          end else
            frames_written <= frames_written + 16'd1;
        end

        P_COMMIT:
          if (region_bad) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_BAD_REGION, load_region, 16'd0};
            stage <= P_RELEASE;
          end else if (commit_beyond) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_BAD_RANGE, load_region, 16'd0};
            stage <= P_RELEASE;
          end else if (load_region == REGION_STATIC && !(committed[0] && committed[2])) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {LOAD_ORDER, load_region, 16'd0};
            stage <= P_RELEASE;
          end else begin
            commit_start <= 1'b1;
            commit_region <= load_region[2:0];
            commit_words <= word3[19:0];
            commit_crc <= word4;
            copy_cut <= 1'b0;
            committed[load_region[2:0]] <= 1'b0;
            if (load_region == REGION_STATIC) begin
              topo_error <= '0;
              topo_error_id <= '0;
            end
            stage <= P_COMMIT_WAIT;
          end

        P_COMMIT_WAIT:
          if (commit_done) begin
            reply_pending <= 1'b1;
            reply_payload[0] <= {commit_code, load_region, 1'b0, commit_atom};
            if (commit_code == LOAD_OK && !copy_cut)
              committed[commit_region] <= 1'b1;
            if (copy_cut)
              reply_payload[0] <= {LOAD_BUSY, load_region, 16'd0};
            if (commit_region == REGION_FAR[2:0])
              far_words <= commit_words;
            if (commit_code == LOAD_TOPO_ERROR) begin
              topo_error <= commit_reason;
              topo_error_id <= commit_atom;
            end
            stage <= P_RELEASE;
          end

        // register requests
        P_LOCAL:
          stage <= P_LOCAL_READ;

        P_LOCAL_READ:
          stage <= P_REGISTER;

        P_REGISTER: begin
          reply_payload[0] <= {6'd0, REG_OK, 8'd0, request_address};
          reply_payload[1] <= request_write ? request_value : local_read;
          stage <= P_RELEASE;
          reply_pending <= 1'b1;
          if (request_address >= COMMAND_SPACE) begin
            reply_payload[0][25:24] <= REG_BAD_ADDRESS;
            reply_payload[1] <= '0;
          end else if (request_write && engine != ENGINE_IDLE) begin
            reply_payload[0][25:24] <= REG_BUSY;
            bump_reg_busy <= 1'b1;
          end else if (local_known) begin
            if (request_write && !local_writable)
              reply_payload[0][25:24] <= REG_READ_ONLY;
            else if (request_write)
              local_write <= 1'b1;
          end else begin
            reply_pending <= 1'b0;
            stage <= P_REQUEST;
          end
        end

        P_FLASH_PUSH:
          if (mgmt_held)
            stage <= P_RELEASE;
          else if (ring_pop && flash_left == 9'd1)
            stage <= P_REQUEST;

        P_REQUEST:
          if (mgmt_held)
            stage <= P_RELEASE;
          else if (request_ready)
            stage <= P_ANSWER;

        P_ANSWER:
          if (mgmt_held)
            stage <= P_RELEASE;
          else if (answer_valid) begin
            stage <= P_RELEASE;
            reply_pending <= 1'b1;
            case (request_kind)
              KIND_REGISTER: begin
                reply_payload[0] <= {6'd0, answer_data[33:32], 8'd0, request_address};
                reply_payload[1] <= answer_data[31:0]
                                  | (request_address == 16'h011 && !request_write ? engine_status : 32'd0);
              end
              KIND_FLASH: begin
                reply_payload[0] <= {answer_data[31:24], 24'd0};
                reply_payload[1] <= {8'd0, answer_data[23:0]};
                update_open <= answer_data[32];
                if (answer_data[32] && engine == ENGINE_IDLE)
                  engine <= ENGINE_UPDATE;
                if (!answer_data[32] && engine == ENGINE_UPDATE)
                  engine <= ENGINE_IDLE;
              end
              default: begin
                reply_payload[0] <= {ST_ABORTED, 24'd0};
                update_open <= 1'b0;
                if (engine == ENGINE_UPDATE)
                  engine <= ENGINE_IDLE;
              end
            endcase
          end

        default:
          stage <= P_IDLE;
      endcase

      // the core loses its tables in a reset, even one that cuts their copy
      if (core_held) begin
        committed[REGION_TYPE_PAIR[2:0]] <= 1'b0;
        committed[REGION_TABLE[2:0]] <= 1'b0;
        if (stage == P_COMMIT_WAIT
            && (commit_region == REGION_TYPE_PAIR[2:0] || commit_region == REGION_TABLE[2:0]))
          copy_cut <= 1'b1;
      end

      // link and resets
      if (mgmt_held) begin
        update_open <= 1'b0;
        if (engine == ENGINE_UPDATE)
          engine <= ENGINE_IDLE;
      end
      if (attempt_held) begin
        if (read_held || tx_held || core_held) begin
          if (reset_domain == 0)
            reset_domain <= read_held ? DOMAIN_RX : tx_held ? DOMAIN_TX : DOMAIN_CORE;
          reason_set[0] <= read_held;
          reason_set[1] <= tx_held;
          reason_set[3] <= core_held;
        end
        if (engine == ENGINE_RUN && (read_held || tx_held || core_held || !link_up)) begin
          engine <= ENGINE_ABORT;
          reason_set[ABORT_LINK_LOST] <= !link_up;
          bump_aborts <= 1'b1;
        end
      end else if (engine != ENGINE_DOWN && !link_up)
        engine <= ENGINE_DOWN;
      else if (engine == ENGINE_DOWN && link_up)
        engine <= update_open ? ENGINE_UPDATE : ENGINE_IDLE;
    end

  // reply words. The progress fields of DONE and PROGRESS are read as the words leave, which is safe
  // because no message is taken and no attempt starts or ends while a reply waits.
  logic [5:0] progress_flags;

  assign progress_flags = engine == ENGINE_RUN ? live_flags : step_flags;

  assign reply_slot = reply_to == TO_HOST ? live_slot : reply_to == TO_ABORTER ? abort_slot : head_slot;
  assign reply_last_index = 4'd6 + 4'((reply_length - 11'd5) >> 2);

  always_comb
    case (reply_index)
      4'd7:    reply_word = reply_payload[0];
      4'd8:    reply_word = reply_progress ? 32'(progress_flags) : reply_payload[1];
      4'd9:    reply_word = reply_progress ? {first_missing, frames_written} : 32'd0;
      default: reply_word = reply_progress ? {frames_sent, 16'd0} : 32'd0;
    endcase

  // transmit, one message at a time and replies first. While the link is down or the fifo is
  // being reset, messages are taken and dropped, so no source waits for the transmitter.
  logic        force_valid, force_ready, force_last;
  logic [31:0] force_data;
  logic [3:0]  force_index;
  logic [6:0]  force_records;
  logic [1:0]  owner;
  logic        dropping;
  logic        owner_valid, owner_last, owner_fire;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_REPLY = 2'd1;
  localparam logic [1:0] OWNER_FORCES = 2'd2;

  // words 0 to 6, the length, the destination and the message header, are formed here for replies and
  // force frames alike
  logic        owner_reply;
  logic [3:0]  header_index;
  logic [10:0] header_length;
  logic [7:0]  header_type;
  logic [23:0] header_label;

  assign owner_reply = owner == OWNER_REPLY;
  assign header_index = owner_reply ? reply_index : force_index;
  assign header_length = owner_reply ? reply_length
                       : 11'd12 + 11'({force_records, 3'b000}) + 11'({force_records, 2'b00});
  assign header_type = owner_reply ? reply_type : MSG_FORCES;
  assign header_label = owner_reply ? reply_label : live_label;

  always_comb
    case (header_index)
      4'd0:    tx_data = 32'(header_length);
      4'd1,
      4'd2,
      4'd3,
      4'd4:    tx_data = sender_word;
      4'd5:    tx_data = {header_type, 8'd1, header_label[23:8]};
      4'd6:    tx_data = {header_label[7:0], 8'd0, owner_reply ? reply_seq : 16'd0};
      default: tx_data = owner_reply ? reply_word : force_data;
    endcase

  assign sender_address = {owner_reply ? reply_slot : live_slot, header_index[1:0] - 2'd1};
  assign owner_valid = owner == OWNER_REPLY ? reply_pending : owner == OWNER_FORCES && force_valid;
  assign owner_last = owner == OWNER_REPLY ? reply_index == reply_last_index : force_last;
  assign tx_valid = owner_valid && !dropping && !tx_held;
  assign owner_fire = owner_valid && (dropping || tx_held || tx_ready);
  assign force_ready = owner == OWNER_FORCES && (dropping || tx_held || tx_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner <= OWNER_NONE;
      dropping <= 1'b0;
      reply_index <= '0;
      bump_discarded <= 1'b0;
    end else begin
      bump_discarded <= 1'b0;
      if (owner == OWNER_NONE) begin
        dropping <= !link_up || tx_held;
        reply_index <= '0;
        if (reply_pending)
          owner <= OWNER_REPLY;
        else if (force_valid)
          owner <= OWNER_FORCES;
      end else if (owner_fire) begin
        if (tx_held)
          dropping <= 1'b1;
        if (owner == OWNER_REPLY)
          reply_index <= reply_index + 4'd1;
        if (owner_last) begin
          owner <= OWNER_NONE;
          bump_discarded <= dropping || tx_held;
        end
      end else if (tx_held)
        dropping <= 1'b1;
    end

  assign reply_sent = owner == OWNER_REPLY && owner_fire && owner_last;

  // counters and ABORT_REASON keep their values through a reset of this domain
  initial abort_reason = '0;

  always_ff @(posedge clk)
    abort_reason <= local_write && request_address == 16'h013 ? request_value[6:0] : abort_reason | reason_set;

  // counters at bits 2:0 of their address, so 0x058 is entry 0 and entry 6 is unused
  logic [7:0] count_bump;
  logic       count_host;

  assign count_bump = {bump_duplicate, 1'b0, bump_busy, bump_stale, bump_malformed, bump_reg_busy, bump_aborts,
                       bump_discarded};
  assign count_host = local_write && request_address[15:4] == 12'h005 && local_writable;

  event_counters counters (
    .clk        (clk),
    .bump       (count_bump),
    .host_read  (count_read_host),
    .host_write (count_host),
    .host_index (request_address[2:0]),
    .host_value (request_value),
    .read_value (count_value)
  );

  // read client, shared by the commit read-back and the force frames
  logic        commit_request_valid, sender_request_valid;
  logic [23:0] commit_request_address, sender_request_address;
  logic [15:0] commit_request_length, sender_request_length;

  assign fetch_request_valid = attempt_held ? sender_request_valid : commit_request_valid;
  assign fetch_request_address = attempt_held ? sender_request_address : commit_request_address;
  assign fetch_request_length = attempt_held ? sender_request_length : commit_request_length;
  assign fetch_request_write = 1'b0;
  assign fetch_request_stream = 1'b1;

  force_sender sender (
    .clk              (clk),
    .rst              (rst),
    .prepare          (header_prepare),
    .prepare_index    (pass_cell[8:0]),
    .prepare_frame    (prepare_frame),
    .prepare_offset   (prepare_offset),
    .prepare_count    (prepare_count),
    .begin_attempt    (begin_attempt),
    .frame_total      (frame_total),
    .last_size        (last_size),
    .enable           (engine == ENGINE_RUN),
    .header_index     (force_index),
    .header_records   (force_records),
    .cell_final_valid (cell_final_valid),
    .cell_final       (cell_final),
    .request_valid    (sender_request_valid),
    .request_ready    (fetch_request_ready && attempt_held),
    .request_address  (sender_request_address),
    .request_length   (sender_request_length),
    .read_valid       (fetch_read_valid && attempt_held),
    .read_data        (fetch_read_data),
    .source_valid     (force_valid),
    .source_ready     (force_ready),
    .source_data      (force_data),
    .source_last      (force_last),
    .busy             (sender_busy),
    .frames_sent      (frames_sent)
  );

  region_commit commit (
    .clk             (clk),
    .rst             (rst),
    .start           (commit_start),
    .region          (commit_region),
    .words           (commit_words),
    .expected_crc    (commit_crc),
    .atoms           (setup_atoms),
    .far_words       (far_words),
    .done            (commit_done),
    .code            (commit_code),
    .atom            (commit_atom),
    .topo_reason     (commit_reason),
    .rc2             (rc2),
    .filter_rc2      (filter_rc2),
    .table_exp       (table_exp),
    .force_shift     (force_shift),
    .scale14_lj      (scale14_lj),
    .setup_atoms     (setup_atoms),
    .request_valid   (commit_request_valid),
    .request_ready   (fetch_request_ready && !attempt_held),
    .request_address (commit_request_address),
    .request_length  (commit_request_length),
    .read_valid      (fetch_read_valid && !attempt_held),
    .read_data       (fetch_read_data),
    .table_valid     (table_valid),
    .table_ready     (table_ready),
    .table_data      (table_data)
  );

endmodule
