module streamer_home
  import streamer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         stop,
  input  logic         geometry_ready,
  input  logic [9:0]   cells,
  input  logic [9:0]   arrived,
  output logic         idle,

  output logic         table_request,
  input  logic         table_grant,
  input  logic         table_valid,
  output logic [8:0]   table_cell,
  input  logic [14:0]  table_first,
  input  logic [6:0]   table_count,

  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_stream,
  output logic [23:0]  request_address,
  output logic [15:0]  request_length,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  output logic         home_write,
  output logic [8:0]   home_address,
  output logic [143:0] home_data,
  output logic         far_write,
  output logic [10:0]  far_address,
  output logic [17:0]  far_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [127:0] item_data,

  input  logic         home_free
);

  // one home cell at a time, into the ring record of its cell number
  typedef enum logic [2:0] {WAIT, TABLE, IDS, STATICS, HOMES, FINISH, DRAIN} phase_t;

  phase_t      phase;
  logic [9:0]  home_cell;
  logic [9:0]  freed;
  logic [2:0]  record;
  logic [6:0]  count;
  logic        table_pending;
  logic [9:0]  outstanding;
  logic [6:0]  ask_index;
  logic        requested;

  assign record = home_cell[2:0];
  assign idle = phase == WAIT;
  assign table_request = phase == TABLE && !table_pending;
  assign table_cell = home_cell[8:0];
  assign requested = request_valid && request_ready;

  // staging: static words 0 to 5 of atom k at 6k, position word 0 of atom k at 384 + k. the kind of
  // the next read word and its staging address are registers, moved on after the last word of a kind
  (* no_rw_check *) logic [31:0] staging [512];
  logic [8:0]  stage_read_address;
  logic [8:0]  stage_write_address;
  logic [31:0] stage_data;
  logic [6:0]  ids_received, ids_next;
  logic [2:0]  static_part;
  logic [6:0]  statics_done, statics_next;
  logic        in_ids, in_statics, ids_last, statics_last;

  assign ids_next = ids_received + 7'd1;
  assign ids_last = ids_next == count;

  // statics_done counts the atoms whose six static words have all arrived
  assign statics_next = statics_done + 7'd1;
  assign statics_last = static_part == 3'd5 && statics_next == count;

  always_ff @(posedge clk) begin
    if (read_valid && (in_ids || in_statics))
      staging[stage_write_address] <= read_data;
    stage_data <= staging[stage_read_address];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ids_received <= '0;
      static_part <= '0;
      statics_done <= '0;
      stage_write_address <= 9'd384;
      in_ids <= 1'b0;
      in_statics <= 1'b0;
    end else if (phase == WAIT || phase == TABLE) begin
      ids_received <= '0;
      static_part <= '0;
      statics_done <= '0;
      stage_write_address <= 9'd384;
      in_ids <= 1'b1;
      in_statics <= 1'b0;
    end else if (phase == IDS && ask_index == 7'd0 && !read_valid) begin
      // the count is known from here on; a cell without atoms reads nothing
      in_ids <= count != 0;
    end else if (read_valid) begin
      if (in_ids) begin
        ids_received <= ids_next;
        stage_write_address <= ids_last ? 9'd0 : stage_write_address + 9'd1;
        if (ids_last) begin
          in_ids <= 1'b0;
          in_statics <= 1'b1;
        end
      end else if (in_statics) begin
        static_part <= static_part == 3'd5 ? 3'd0 : static_part + 3'd1;
        if (static_part == 3'd5)
          statics_done <= statics_next;
        stage_write_address <= stage_write_address + 9'd1;
        if (statics_last)
          in_statics <= 1'b0;
      end
    end

  // requests: the ID of every atom, then words 0 to 5 of every static record, then the far lists
  logic [16:0] ask_word;
  logic        id_pending;
  logic        id_loaded;
  logic [14:0] id;

  // words asked for and not yet read; the handshake only chooses between two sums formed ahead
  logic [9:0] outstanding_same, outstanding_more;

  assign outstanding_same = outstanding - {9'd0, read_valid};
  assign outstanding_more = outstanding_same + 10'(request_length);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      outstanding <= '0;
    else
      outstanding <= requested ? outstanding_more : outstanding_same;

  // far lists, appended to the pool ring in the order they are asked for
  logic [11:0]  pool_used;
  logic         pool_space;
  logic [11:0]  released;
  logic [10:0]  pool_tail;
  logic [10:0]  pool_fill;
  logic [10:0]  record_far [8];
  logic [10:0]  gather_far;
  logic [6:0]   atom;
  logic [8:0]   home_read;
  logic [2:0]   home_index;
  logic         reading, start_atom;
  logic         home_data_valid;
  logic [2:0]   home_data_part;
  logic [127:0] codes;
  logic [10:0]  home_pool;
  logic         home_ready;
  logic         far_asked;
  logic [4:0]   far_length;
  logic [18:0]  far_pointer;
  logic [18:0]  far_pointer_q;
  logic [4:0]   far_length_q;
  logic         allocate;
  logic         id_capture;

  assign allocate = phase == HOMES && home_ready && !far_asked && pool_space;
  assign start_atom = phase == HOMES && !reading && !home_ready && home_index == 3'd0 && atom != count
                    && statics_done != atom;
  // the static requests never pass the IDs that have arrived, so inequality is enough
  assign id_pending = phase == STATICS && !id_loaded && !id_capture && ask_index != count
                    && ids_received != ask_index;

  always_comb begin
    request_valid = 1'b0;
    request_stream = 1'b0;
    request_address = POSITION_BASE + 24'(ask_word);
    request_length = 16'd1;
    case (phase)
      IDS: request_valid = ask_index != count && !stop;
      STATICS: begin
        request_valid = id_loaded && !stop;
        request_address = STATIC_BASE + {6'd0, id, 3'd0};
        request_length = 16'd6;
      end
      HOMES, FINISH: begin
        request_valid = far_asked && !stop;
        request_stream = 1'b1;
        request_address = FAR_BASE + 24'(far_pointer_q);
        request_length = 16'(far_length_q);
      end
      default: ;
    endcase
  end

  always_comb
    if (phase == STATICS)
      stage_read_address = {2'b11, ask_index};
    else
      stage_read_address = home_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= WAIT;
      home_cell <= '0;
      table_pending <= 1'b0;
      ask_index <= '0;
      ask_word <= '0;
      id_loaded <= 1'b0;
      id_capture <= 1'b0;
      atom <= '0;
      home_read <= '0;
      home_index <= '0;
      reading <= 1'b0;
      home_ready <= 1'b0;
      home_data_valid <= 1'b0;
      home_data_part <= '0;
      far_asked <= 1'b0;
    end else if (start) begin
      phase <= WAIT;
      home_cell <= '0;
      table_pending <= 1'b0;
      id_loaded <= 1'b0;
      id_capture <= 1'b0;
      reading <= 1'b0;
      home_ready <= 1'b0;
      home_data_valid <= 1'b0;
      far_asked <= 1'b0;
    end else begin
      if (table_request && table_grant)
        table_pending <= 1'b1;
      else if (table_valid)
        table_pending <= 1'b0;
      id_capture <= id_pending;
      home_data_valid <= start_atom || reading;
      home_data_part <= home_index;

      case (phase)
        WAIT:
          if (geometry_ready && home_cell != cells && home_cell != arrived && home_cell - freed < 10'd8 && !stop)
            phase <= TABLE;
        TABLE:
          if (table_valid) begin
            phase <= IDS;
            ask_index <= '0;
            ask_word <= {table_first, 1'b0} + 17'(table_first);
          end
        IDS:
          if (stop)
            phase <= DRAIN;
          else if (ask_index == count) begin
            phase <= STATICS;
            ask_index <= '0;
          end else if (requested) begin
            ask_index <= ask_index + 7'd1;
            ask_word <= ask_word + 17'd3;
          end
        STATICS: begin
          if (id_capture)
            id_loaded <= 1'b1;
          if (requested) begin
            id_loaded <= 1'b0;
            ask_index <= ask_index + 7'd1;
          end
          if (stop)
            phase <= DRAIN;
          else if (ask_index == count && !id_capture) begin
            phase <= HOMES;
            atom <= '0;
            home_read <= '0;
            home_index <= '0;
          end
        end
        HOMES: begin
          if (start_atom || reading)
            home_read <= home_read + 9'd1;
          if (start_atom) begin
            reading <= 1'b1;
            home_index <= 3'd1;
          end else if (reading) begin
            reading <= home_index != 3'd5;
            home_index <= home_index + 3'd1;
          end
          if (home_data_valid && home_data_part == 3'd5)
            home_ready <= 1'b1;
          if (requested)
            far_asked <= 1'b0;
          if (allocate) begin
            home_ready <= 1'b0;
            home_index <= '0;
            far_asked <= far_length != 0;
            atom <= atom + 7'd1;
          end
          if (stop)
            phase <= DRAIN;
          else if (atom == count && !home_ready && !reading && !home_data_valid)
            phase <= FINISH;
        end
        FINISH:
          if (stop)
            phase <= DRAIN;
          else if (requested)
            far_asked <= 1'b0;
          else if (!far_asked && outstanding == 0 && item_ready) begin
            phase <= WAIT;
            home_cell <= home_cell + 10'd1;
          end
        default:
          if (outstanding == 0) begin
            phase <= WAIT;
            far_asked <= 1'b0;
            home_ready <= 1'b0;
            reading <= 1'b0;
            id_loaded <= 1'b0;
          end
      endcase
    end

  always_ff @(posedge clk) begin
    if (table_valid)
      count <= table_count;
    if (id_capture)
      id <= stage_data[14:0];
    if (home_data_valid)
      case (home_data_part)
        3'd0: far_length <= stage_data[25:21];
        3'd1: far_pointer <= stage_data[18:0];
        3'd2: codes[31:0] <= stage_data;
        3'd3: codes[63:32] <= stage_data;
        3'd4: codes[95:64] <= stage_data;
        default: codes[127:96] <= stage_data;
      endcase
    if (allocate) begin
      far_pointer_q <= far_pointer;
      far_length_q <= far_length;
    end
  end

  // home word: class codes in 127:0, far list length in 132:128, pool offset in 143:133
  always_ff @(posedge clk or posedge rst)
    if (rst)
      home_write <= 1'b0;
    else
      home_write <= allocate;

  always_ff @(posedge clk)
    if (allocate) begin
      home_address <= {record, atom[5:0]};
      home_pool <= pool_tail;
    end

  // the codes and the list length go out straight from their registers. the words of the next atom are
  // stored from the cycle after the home write on
  assign home_data = {home_pool, far_length, codes};

  // an atom waits until the pool has room for the longest far list, whatever its own length. the
  // entries of a freed record are returned to the pool a cycle after its free. the entries of the
  // cell being gathered are counted apart and stored with its home item, which always comes before
  // the free of its record
  logic [2:0]  free_record;
  logic [11:0] pool_same, pool_more;

  // at most 2,032 entries in use, compared bit by bit on 0x7f0 to keep it off a carry chain
  function automatic logic fits(input logic [11:0] used);
    return !used[11] && (used[10:4] != 7'h7f || used[3:0] == 4'h0);
  endfunction

  assign free_record = freed[2:0];
  assign pool_same = pool_used - released;
  assign pool_more = pool_same + 12'(far_length);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      freed <= '0;
      pool_used <= '0;
      pool_space <= 1'b1;
      released <= '0;
      pool_tail <= '0;
      pool_fill <= '0;
      far_write <= 1'b0;
    end else if (start) begin
      freed <= '0;
      pool_used <= '0;
      pool_space <= 1'b1;
      released <= '0;
      pool_tail <= '0;
      pool_fill <= '0;
      far_write <= 1'b0;
    end else begin
      far_write <= 1'b0;
      if (home_free)
        freed <= freed + 10'd1;
      pool_used <= allocate ? pool_more : pool_same;
      pool_space <= allocate ? fits(pool_more) : fits(pool_same);
      released <= home_free ? {1'b0, record_far[free_record]} : 12'd0;
      if (allocate)
        pool_tail <= pool_tail + 11'(far_length);
      if (read_valid && !in_ids && !in_statics && phase != WAIT) begin
        far_write <= 1'b1;
        pool_fill <= pool_fill + 11'd1;
      end
    end

  always_ff @(posedge clk) begin
    if (phase == TABLE)
      gather_far <= '0;
    else if (allocate)
      gather_far <= gather_far + 11'(far_length);
    if (item_valid && item_ready)
      record_far[record] <= gather_far;
  end

  always_ff @(posedge clk)
    if (read_valid) begin
      far_address <= pool_fill;
      far_data <= {1'b1, read_data[16:0]};
    end

  assign item_valid = phase == FINISH && !far_asked && outstanding == 0 && !stop;
  assign item_data = {LOAD_HOME, 107'd0, count, home_cell[8:0], record};

endmodule
