module streamer_load
  import streamer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [8:0]   start_cell,
  input  logic         start_second,
  input  logic [6:0]   start_slot,
  input  logic         stop,
  output logic         idle,

  input  logic [3:0]   grid_x,
  input  logic [6:0]   plane_cells,
  input  logic [26:0]  edge_x,
  input  logic [26:0]  edge_y,
  input  logic [26:0]  edge_z,

  output logic         table_request,
  input  logic         table_grant,
  input  logic         table_valid,
  output logic [8:0]   table_cell,
  input  logic [14:0]  table_first,
  input  logic [6:0]   table_count,

  output logic         slot_write,
  output logic [6:0]   slot_address,
  output logic [31:0]  slot_data,

  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_stream,
  output logic [23:0]  request_address,
  output logic [15:0]  request_length,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  output logic         window_write,
  output logic [12:0]  window_address,
  output logic [127:0] window_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [127:0] item_data,

  output logic         mismatch
);

  // the residence being loaded
  typedef enum logic [2:0] {IDLE, TABLE, PLACE_Z, PLACE_Y, PLACE_X, RUN, LOADED, DRAIN} phase_t;

  phase_t      phase;
  logic [8:0]  cell_number;
  logic        second;
  logic [6:0]  slot;
  logic [14:0] first;
  logic [6:0]  count;
  logic [8:0]  remainder;
  logic [2:0]  steps;
  logic [27:0] lower_x, lower_y, lower_z;
  logic        table_pending;
  logic        all_loaded;
  logic [9:0]  outstanding;
  logic [8:0]  count3, count4;

  assign idle = phase == IDLE;
  assign table_request = phase == TABLE && !table_pending;
  assign table_cell = cell_number;

  // cell coordinates by repeated subtraction, and their lower bounds by repeated addition. the z and y
  // places share one subtraction, whose borrow ends each
  logic [9:0] place_less;
  logic       place_more;

  assign place_less = {1'b0, remainder} - (phase == PLACE_Z ? 10'(plane_cells) : 10'(grid_x));
  assign place_more = !place_less[9];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= IDLE;
      table_pending <= 1'b0;
    end else begin
      if (table_request && table_grant)
        table_pending <= 1'b1;
      else if (table_valid)
        table_pending <= 1'b0;
      case (phase)
        IDLE:
          if (start)
            phase <= TABLE;
        TABLE:
          if (table_valid)
            phase <= PLACE_Z;
        PLACE_Z:
          if (!place_more)
            phase <= PLACE_Y;
        PLACE_Y:
          if (!place_more)
            phase <= PLACE_X;
        PLACE_X:
          if (steps == remainder[2:0])
            phase <= RUN;
        RUN:
          if (stop)
            phase <= DRAIN;
          else if (all_loaded)
            phase <= LOADED;
        LOADED:
          if (stop || item_ready)
            phase <= IDLE;
        default:
          if (outstanding == 0)
            phase <= IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      cell_number <= start_cell;
      second <= start_second;
      slot <= start_slot;
      remainder <= start_cell;
      lower_x <= '0;
      lower_y <= '0;
      lower_z <= '0;
      steps <= '0;
    end
    if (table_valid) begin
      first <= table_first;
      count <= table_count;
      count3 <= {1'b0, table_count, 1'b0} + {2'd0, table_count};
      count4 <= {table_count, 2'b00};
    end
    if (phase == PLACE_Z && place_more) begin
      remainder <= place_less[8:0];
      lower_z <= lower_z + 28'(edge_z);
    end
    if (phase == PLACE_Y && place_more) begin
      remainder <= place_less[8:0];
      lower_y <= lower_y + 28'(edge_y);
    end
    if (phase == PLACE_X && steps != remainder[2:0]) begin
      steps <= steps + 3'd1;
      lower_x <= lower_x + 28'(edge_x);
    end
  end

  // the slot table tells the force writer where the sums of this slot go
  assign slot_write = phase == PLACE_X && steps == remainder[2:0];
  assign slot_address = slot;
  assign slot_data = {second, cell_number, first, count};

  // staging: position words at 3k, static words at 192 + k, partial words at 256 + 4k
  (* no_rw_check *) logic [31:0] staging [512];
  logic [8:0]  stage_write_address;
  logic [8:0]  stage_read_address;
  logic [8:0]  static_address, partial_address;
  logic [31:0] stage_data;

  always_ff @(posedge clk) begin
    if (read_valid)
      staging[stage_write_address] <= read_data;
    stage_data <= staging[stage_read_address];
  end

  // read words arrive in request order: positions, then gathers, then partial sums
  logic [6:0] ids_received;
  logic [1:0] position_part;
  logic [6:0] gathers_received, gathers_next;
  logic [8:0] partials_received;
  logic       in_positions, in_gathers;
  logic       positions_last, gathers_last;

  // the staging address of the next word is a register that jumps to the next area after the last word
  // of each kind, and the kind is a register as well
  assign positions_last = position_part == 2'd2 && ids_received == count;
  assign gathers_next = gathers_received + 7'd1;
  assign gathers_last = gathers_next == count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ids_received <= '0;
      position_part <= '0;
      gathers_received <= '0;
      partials_received <= '0;
      stage_write_address <= '0;
      in_positions <= 1'b1;
      in_gathers <= 1'b0;
    end else if (phase != RUN && phase != LOADED && phase != DRAIN) begin
      ids_received <= '0;
      position_part <= '0;
      gathers_received <= '0;
      partials_received <= '0;
      stage_write_address <= '0;
      in_positions <= 1'b1;
      in_gathers <= 1'b0;
    end else if (read_valid) begin
      if (in_positions) begin
        if (position_part == 2'd0)
          ids_received <= ids_received + 7'd1;
        position_part <= position_part == 2'd2 ? 2'd0 : position_part + 2'd1;
        stage_write_address <= positions_last ? 9'd192 : stage_write_address + 9'd1;
        if (positions_last) begin
          in_positions <= 1'b0;
          in_gathers <= 1'b1;
        end
      end else if (in_gathers) begin
        gathers_received <= gathers_next;
        stage_write_address <= gathers_last ? 9'd256 : stage_write_address + 9'd1;
        if (gathers_last)
          in_gathers <= 1'b0;
      end else begin
        partials_received <= partials_received + 9'd1;
        stage_write_address <= stage_write_address + 9'd1;
      end
    end

  // requests: the position stream, one gather of static word 0 per atom, then the partial sums
  typedef enum logic [2:0] {ASK_POSITIONS, ASK_WAIT, ASK_ID, ASK_GATHER, ASK_PARTIALS, ASK_DONE} ask_t;

  ask_t       ask;
  logic [6:0] gather_index;
  logic [8:0] gather_word;
  logic [14:0] gather_id;
  logic        id_read;
  logic        requested;

  assign requested = request_valid && request_ready;

  always_comb begin
    request_valid = 1'b0;
    request_stream = 1'b1;
    request_address = POSITION_BASE + 24'({first, 1'b0}) + 24'(first);
    request_length = 16'(count3);
    case (ask)
      ASK_POSITIONS: request_valid = phase == RUN && count != 0 && !stop;
      ASK_GATHER: begin
        request_valid = !stop;
        request_stream = 1'b0;
        request_address = STATIC_BASE + {6'd0, gather_id, 3'd0};
        request_length = 16'd1;
      end
      ASK_PARTIALS: begin
        request_valid = !stop;
        request_address = PARTIAL_BASE + 24'({first, 2'b00});
        request_length = 16'(count4);
      end
      default: ;
    endcase
  end

  // the ID of the next gather has arrived; registered from the next gather word, so never early
  logic id_available;

  assign id_read = ask == ASK_WAIT && gather_index != count && id_available;

  logic this_id_in, next_id_in;

  // no consumer index below passes the count of words that have arrived, so each test is an inequality
  assign this_id_in = ids_received != gather_index;
  assign next_id_in = ids_received != gather_index + 7'd1;

  always_ff @(posedge clk)
    id_available <= phase == RUN && (ask == ASK_GATHER && requested ? next_id_in : this_id_in);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ask <= ASK_POSITIONS;
      gather_index <= '0;
      gather_word <= '0;
    end else if (phase != RUN) begin
      ask <= ASK_POSITIONS;
      gather_index <= '0;
      gather_word <= '0;
    end else begin
      case (ask)
        ASK_POSITIONS:
          if (count == 0)
            ask <= ASK_DONE;
          else if (requested)
            ask <= ASK_WAIT;
        ASK_WAIT:
          if (gather_index == count)
            if (second)
              ask <= ASK_PARTIALS;
            else
              ask <= ASK_DONE;
          else if (id_read)
            ask <= ASK_ID;
        ASK_ID:
          ask <= ASK_GATHER;
        ASK_GATHER:
          if (requested) begin
            gather_index <= gather_index + 7'd1;
            gather_word <= gather_word + 9'd3;
            ask <= ASK_WAIT;
          end
        ASK_PARTIALS:
          if (requested)
            ask <= ASK_DONE;
        default: ;
      endcase
    end

  always_ff @(posedge clk)
    if (ask == ASK_ID)
      gather_id <= stage_data[14:0];

  // words asked for and not yet read; the handshake only chooses between two sums formed ahead
  logic [9:0] outstanding_same, outstanding_more;

  assign outstanding_same = outstanding - {9'd0, read_valid};
  assign outstanding_more = outstanding_same + 10'(request_length);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      outstanding <= '0;
    else
      outstanding <= requested ? outstanding_more : outstanding_same;

  // window entries: three position words and the static word of each atom, read in turn
  logic [6:0]  assemble_index;
  logic [1:0]  assemble_part;
  logic        assemble_read, assemble_data;
  logic [1:0]  assemble_data_part;
  logic [95:0] record;
  logic [20:0] window_static;
  logic        assembled_last;
  logic [27:0] atom_x, atom_y, atom_z;

  assign atom_x = {1'b0, record[95:69]};
  assign atom_y = {1'b0, record[68:42]};
  assign atom_z = {1'b0, record[41:15]};

  // the gather of the atom being assembled has arrived; registered from the next index, so it is late
  // by a cycle at most and never early
  logic gather_arrived;

  logic this_gather_in, next_gather_in;

  assign assemble_read = phase == RUN && !id_read && assemble_index != count && gather_arrived;
  assign this_gather_in = gathers_received != assemble_index;
  assign next_gather_in = gathers_received != assemble_index + 7'd1;

  logic [8:0] assemble_address, assemble_next;

  assign static_address = {3'b011, assemble_index[5:0]};

  always_ff @(posedge clk)
    if (assemble_read && assemble_part == 2'd2)
      assemble_next <= assemble_address + 9'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      assemble_index <= '0;
      assemble_address <= '0;
      assemble_part <= '0;
      assemble_data <= 1'b0;
      assemble_data_part <= '0;
      gather_arrived <= 1'b0;
      window_write <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      assemble_data <= assemble_read;
      assemble_data_part <= assemble_part;
      gather_arrived <= assemble_read && assemble_part == 2'd3 ? next_gather_in : this_gather_in;
      window_write <= 1'b0;
      mismatch <= 1'b0;
      if (phase != RUN) begin
        assemble_index <= '0;
        assemble_address <= '0;
        assemble_part <= '0;
      end else if (assemble_read) begin
        assemble_part <= assemble_part + 2'd1;
        case (assemble_part)
          2'd2: assemble_address <= static_address;
          2'd3: assemble_address <= assemble_next;
          default: assemble_address <= assemble_address + 9'd1;
        endcase
        if (assemble_part == 2'd3)
          assemble_index <= assemble_index + 7'd1;
      end
      if (assemble_data && assemble_data_part == 2'd3) begin
        window_write <= 1'b1;
        mismatch <= atom_x < lower_x || atom_x >= lower_x + 28'(edge_x)
                 || atom_y < lower_y || atom_y >= lower_y + 28'(edge_y)
                 || atom_z < lower_z || atom_z >= lower_z + 28'(edge_z);
      end
    end

  always_ff @(posedge clk) begin
    if (assemble_data)
      case (assemble_data_part)
        2'd0: record[31:0] <= stage_data;
        2'd1: record[63:32] <= stage_data;
        2'd2: record[95:64] <= stage_data;
        default: begin
          window_address <= {slot, 6'(assemble_index - 7'd1)};
          window_static <= {stage_data[15:0], stage_data[20:16]};
        end
      endcase
  end

  // the position bits go out straight from the record. the first word of the next atom is stored at the
  // earliest on the edge that takes the window write
  assign window_data = {11'd0, window_static, record[14:0], record[41:15], record[68:42], record[95:69]};

  assign assembled_last = assemble_index == count && !assemble_data && !window_write;

  // preloads of a residence B, four partial words to one item
  logic [6:0]   preload_index;
  logic [1:0]   preload_part;
  logic         preload_read, preload_data;
  logic [1:0]   preload_data_part;
  logic [107:0] partial;
  logic         preload_full;

  // the next partial word has arrived; registered from the next offset, so never early
  logic [8:0] preload_offset;
  logic       partial_available;

  assign preload_read = phase == RUN && second && !id_read && !assemble_read && !preload_full
                      && preload_index != count && partial_available;

  logic this_partial_in, next_partial_in;

  assign this_partial_in = partials_received != preload_offset;
  assign next_partial_in = partials_received != preload_offset + 9'd1;

  always_ff @(posedge clk)
    partial_available <= phase == RUN && (preload_read ? next_partial_in : this_partial_in);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      preload_index <= '0;
      preload_offset <= '0;
      preload_part <= '0;
      preload_data <= 1'b0;
      preload_data_part <= '0;
      preload_full <= 1'b0;
    end else begin
      preload_data <= preload_read;
      preload_data_part <= preload_part;
      if (phase != RUN) begin
        preload_index <= '0;
        preload_offset <= '0;
        preload_part <= '0;
        preload_full <= 1'b0;
      end else begin
        if (preload_read) begin
          preload_offset <= preload_offset + 9'd1;
          preload_part <= preload_part + 2'd1;
          if (preload_part == 2'd3) begin
            preload_index <= preload_index + 7'd1;
            preload_full <= 1'b1;
          end
        end
        if (preload_full && item_valid && item_ready)
          preload_full <= 1'b0;
      end
    end

  logic preload_ready_item;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      preload_ready_item <= 1'b0;
    else if (phase != RUN)
      preload_ready_item <= 1'b0;
    else if (preload_data && preload_data_part == 2'd3)
      preload_ready_item <= 1'b1;
    else if (item_valid && item_ready)
      preload_ready_item <= 1'b0;

  always_ff @(posedge clk)
    if (preload_data)
      case (preload_data_part)
        2'd0: partial[31:0] <= stage_data;
        2'd1: partial[67:36] <= stage_data;
        2'd2: partial[103:72] <= stage_data;
        default: {partial[107:104], partial[71:68], partial[35:32]} <= stage_data[11:0];
      endcase

  assign partial_address = {1'b1, preload_offset[7:0]};

  always_comb
    if (id_read)
      stage_read_address = gather_word;
    else if (assemble_read)
      stage_read_address = assemble_address;
    else
      stage_read_address = partial_address;

  assign all_loaded = ask == ASK_DONE && assembled_last && outstanding == 0
                    && (!second || (preload_index == count && !preload_full && !preload_data));

  // items: a preload in RUN, the loaded event at the end. the sum and the window address go out
  // ungated, because only the low 24 bits of a loaded item have a meaning
  logic preload_item;

  assign preload_item = phase == RUN && preload_ready_item;
  assign item_valid = (preload_item || phase == LOADED) && !stop;
  assign item_data[127:24] = {preload_item ? LOAD_PRELOAD : LOAD_LOADED, 5'd0, slot, 6'(preload_index - 7'd1),
                              partial[107:24]};
  assign item_data[23:0] = preload_item ? partial[23:0] : {count, second, cell_number, slot};

endmodule
