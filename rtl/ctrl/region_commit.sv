module region_commit
  import ctrl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [2:0]   region,
  input  logic [19:0]  words,
  input  logic [31:0]  expected_crc,
  input  logic [15:0]  atoms,
  input  logic [19:0]  far_words,
  output logic         done,
  output logic [7:0]   code,
  output logic [14:0]  atom,
  output logic [2:0]   topo_reason,

  // values of the last SETUP commit that passed
  output logic [48:0]  rc2,
  output logic [18:0]  filter_rc2,
  output logic [7:0]   table_exp,
  output logic [11:0]  force_shift,
  output logic [31:0]  scale14_lj,
  output logic [15:0]  setup_atoms,

  output logic         request_valid,
  input  logic         request_ready,
  output logic [23:0]  request_address,
  output logic [15:0]  request_length,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  output logic         table_valid,
  input  logic         table_ready,
  output logic [107:0] table_data
);

  typedef enum logic [3:0] {IDLE, CRC_REQUEST, CRC_READ, CRC_BYTES, CRC_CHECK, ITEM_REQUEST, ITEM_READ,
                            SETUP_LIMIT, SETUP_CHECK, SETUP_TAKE, RECORD_CHECK, FAR_REQUEST, FAR_READ, ITEM_NEXT, FINISH} state_t;

  state_t      state;
  logic [2:0]  job;
  logic [19:0] crc_done;
  logic [3:0]  chunk_words, chunk_received;
  logic [4:0]  chunk_byte;
  logic [31:0] chunk [8];
  logic [31:0] crc;
  logic [23:0] item_address;
  logic [15:0] item, item_count;
  logic [3:0]  item_words, item_received;
  logic [2:0][31:0] entry;
  logic [4:0]  far_length, far_received;
  logic [18:0] far_pointer;
  logic        codes_bad, far_bad, far_beyond;

  function automatic logic [23:0] region_base(input logic [2:0] number);
    case (number)
      3'(REGION_SETUP):     return SETUP_BASE;
      3'(REGION_STATIC):    return STATIC_BASE;
      3'(REGION_FAR):       return FAR_BASE;
      3'(REGION_TYPE_PAIR): return TYPE_PAIR_BASE;
      default:              return TABLE_BASE;
    endcase
  endfunction

  // read-back crc, eight words at a time and one byte a cycle
  logic [19:0] crc_left;
  logic [7:0]  crc_byte;

  assign crc_byte = chunk[chunk_byte[4:2]][{~chunk_byte[1:0], 3'b000} +: 8];

  always_ff @(posedge clk)
    if (state == CRC_READ && read_valid)
      chunk[chunk_received[2:0]] <= read_data;

  // the end of a far list, settled long before the record is checked. The words left above the pointer are
  // compared with the length, which is below 32, so only their low five bits need a compare.
  logic [20:0] far_room;

  always_ff @(posedge clk) begin
    far_room <= {1'b0, far_words} - 21'(far_pointer);
    far_beyond <= far_length != 0 && (far_room[20] || (far_room[19:5] == 0 && far_room[4:0] < far_length));
  end

  // setup block, taken word by word as it is read back
  logic [48:0] new_rc2;
  logic [7:0]  new_table_exp;
  logic [11:0] new_force_shift;
  logic [31:0] new_scale14_lj;
  logic [15:0] new_atoms;
  logic        rc2_too_large, rc2_above_table, table_exp_bad, force_shift_bad, setup_bad;
  logic [8:0]  table_octave;

  // RC2 is above the top of the table, 2^octave, when a bit above the octave is set or the octave bit
  // and one below it are. The bits are looked at one a cycle, lowest first.
  logic [5:0]  limit_bit;
  logic        limit_here, limit_passed, limit_at, limit_lower, limit_upper, rc2_bit;
  logic [63:0] rc2_bits;

  assign table_octave = 9'($signed(new_table_exp)) + 9'd8;
  assign rc2_too_large = new_rc2[48] && new_rc2[47:0] != 0;
  assign rc2_bits = 64'(new_rc2);
  assign rc2_bit = rc2_bits[limit_bit];
  assign limit_here = table_octave[8:6] == 3'd0 && limit_bit == table_octave[5:0];
  assign rc2_above_table = table_octave[8] || limit_upper || (limit_at && limit_lower);

  // table entries: T12, T6 and Tq in the function region, C12 and C6 in the type-pair region
  logic [1:0] table_select;
  logic [9:0] table_address;

  always_comb begin
    table_select = 2'd3;
    table_address = item[9:0];
    if (job == 3'(REGION_TABLE)) begin
      if (item[11:9] == 3'd0)
        table_select = 2'd0;
      else if (item[11:9] == 3'd1)
        table_select = 2'd1;
      else
        table_select = 2'd2;
      table_address = item[10] ? item[9:0] : {1'b0, item[8:0]};
    end
  end

  assign table_valid = state == ITEM_NEXT && (job == 3'(REGION_TABLE) || job == 3'(REGION_TYPE_PAIR));
  assign table_data = job == 3'(REGION_TABLE) ? {table_select, table_address, 1'b0, entry[2][30:0], entry[1], entry[0]}
                                              : {table_select, table_address, 32'd0, entry[1], entry[0]};

  always_comb begin
    request_valid = 1'b0;
    request_address = item_address;
    request_length = 16'(item_words);
    case (state)
      // the words of a commit never exceed its region, which the message engine checks, so every offset
      // lies below the lowest set bit of the region base and is merged by an or
      CRC_REQUEST: begin
        request_valid = 1'b1;
        request_address = region_base(job) | 24'(crc_done);
        request_length = 16'(chunk_words);
      end
      ITEM_REQUEST:
        request_valid = 1'b1;
      FAR_REQUEST: begin
        request_valid = 1'b1;
        request_address = FAR_BASE | 24'(far_pointer);
        request_length = 16'(far_length);
      end
      default: ;
    endcase
  end

  // the crc and the running counts have no reset, so that clearing them costs no logic. Each is cleared
  // in a state that comes before its use.
  always_ff @(posedge clk)
    case (state)
      IDLE: begin
        crc <= 32'hFFFF_FFFF;
        crc_done <= '0;
        crc_left <= words;
      end
      CRC_REQUEST: begin
        chunk_received <= '0;
        chunk_byte <= '0;
      end
      CRC_READ:
        if (read_valid)
          chunk_received <= chunk_received + 4'd1;
      CRC_BYTES: begin
        crc <= crc32_byte(crc, crc_byte);
        chunk_byte <= chunk_byte + 5'd1;
        if (chunk_byte == {chunk_words[2:0] - 3'd1, 2'd3}) begin
          crc_done <= crc_done + 20'(chunk_words);
          crc_left <= crc_left - 20'(chunk_words);
        end
      end
      CRC_CHECK: begin
        item <= '0;
        item_received <= '0;
        limit_bit <= '0;
      end
      ITEM_READ:
        if (read_valid)
          item_received <= item_received == item_words - 4'd1 ? 4'd0 : item_received + 4'd1;
      SETUP_LIMIT:
        limit_bit <= limit_bit + 6'd1;
      RECORD_CHECK:
        far_received <= '0;
      FAR_READ:
        if (read_valid)
          far_received <= far_received + 5'd1;
      ITEM_NEXT:
        if (table_ready || !table_valid)
          item <= item + 16'd1;
      default: ;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      code <= LOAD_OK;
      atom <= '0;
      topo_reason <= '0;
      job <= '0;
      chunk_words <= '0;
      item_count <= '0;
      item_address <= '0;
      item_words <= '0;
      entry <= '0;
      far_length <= '0;
      far_pointer <= '0;
      codes_bad <= 1'b0;
      far_bad <= 1'b0;
      new_rc2 <= '0;
      new_table_exp <= '0;
      table_exp_bad <= 1'b0;
      setup_bad <= 1'b0;
      force_shift_bad <= 1'b0;
      new_force_shift <= '0;
      new_scale14_lj <= '0;
      new_atoms <= '0;
      rc2 <= '0;
      filter_rc2 <= '0;
      table_exp <= '0;
      force_shift <= '0;
      scale14_lj <= '0;
      setup_atoms <= '0;
      limit_passed <= 1'b0;
      limit_at <= 1'b0;
      limit_lower <= 1'b0;
      limit_upper <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            job <= region;
            code <= LOAD_OK;
            atom <= '0;
            topo_reason <= '0;
            state <= CRC_CHECK;
          end

        CRC_REQUEST:
          if (request_ready)
            state <= CRC_READ;

        CRC_READ:
          if (read_valid && chunk_received == chunk_words - 4'd1)
            state <= CRC_BYTES;

        CRC_BYTES:
          if (chunk_byte == {chunk_words[2:0] - 3'd1, 2'd3})
            state <= CRC_CHECK;

        CRC_CHECK: begin
          codes_bad <= 1'b0;
          far_bad <= 1'b0;
          limit_passed <= 1'b0;
          limit_at <= 1'b0;
          limit_lower <= 1'b0;
          limit_upper <= 1'b0;
          case (job)
            3'(REGION_SETUP): begin
              item_address <= SETUP_BASE;
              item_words <= 4'd8;
              item_count <= 16'd1;
            end
            3'(REGION_STATIC): begin
              item_address <= STATIC_BASE;
              item_words <= 4'd8;
              item_count <= atoms;
            end
            3'(REGION_TYPE_PAIR): begin
              item_address <= TYPE_PAIR_BASE;
              item_words <= 4'd2;
              item_count <= 16'd1024;
            end
            default: begin
              item_address <= TABLE_BASE;
              item_words <= 4'd3;
              item_count <= 16'd2048;
            end
          endcase
          if (crc_left != 0) begin
            chunk_words <= crc_left > 20'd8 ? 4'd8 : 4'(crc_left);
            state <= CRC_REQUEST;
          end else if (~crc != expected_crc) begin
            code <= LOAD_BAD_CRC;
            state <= FINISH;
          end else if (job == 3'(REGION_FAR) || (job == 3'(REGION_STATIC) && atoms == 0))
            state <= FINISH;
          else
            state <= ITEM_REQUEST;
        end

        ITEM_REQUEST:
          if (request_ready)
            state <= ITEM_READ;

        // each word is checked or kept as it arrives
        ITEM_READ:
          if (read_valid) begin
            if (item_received < 4'd3)
              entry[item_received[1:0]] <= read_data;
            case (item_received)
              4'd0: begin
                new_rc2[48:32] <= read_data[16:0];
                far_length <= read_data[25:21];
              end
              4'd1: begin
                new_rc2[31:0] <= read_data;
                far_pointer <= read_data[18:0];
              end
              4'd2: begin
                new_table_exp <= read_data[7:0];
                table_exp_bad <= read_data[31:6] != '0 && read_data[31:6] != '1;
              end
              4'd3: begin
                new_force_shift <= read_data[11:0];
                force_shift_bad <= read_data[31:10] != '0 && read_data[31:10] != '1 && read_data != 32'd1024;
              end
              4'd4: new_scale14_lj <= read_data;
              4'd5: new_atoms <= read_data[15:0];
              default: ;
            endcase
            if (item_received >= 4'd2 && item_received < 4'd6
                && (read_data & (read_data >> 1) & 32'h5555_5555) != 0)
              codes_bad <= 1'b1;
            if (item_received == item_words - 4'd1) begin
              if (job == 3'(REGION_SETUP))
                state <= SETUP_LIMIT;
              else if (job == 3'(REGION_STATIC))
                state <= RECORD_CHECK;
              else
                state <= ITEM_NEXT;
            end
          end

        SETUP_LIMIT: begin
          if (limit_passed)
            limit_upper <= limit_upper || rc2_bit;
          else if (limit_here) begin
            limit_at <= rc2_bit;
            limit_passed <= 1'b1;
          end else
            limit_lower <= limit_lower || rc2_bit;
          if (limit_bit == 6'd48)
            state <= SETUP_CHECK;
        end

        SETUP_CHECK: begin
          setup_bad <= rc2_too_large || rc2_above_table || table_exp_bad || force_shift_bad || new_atoms > 16'd32768;
          state <= SETUP_TAKE;
        end

        SETUP_TAKE: begin
          if (setup_bad)
            code <= LOAD_BAD_SETUP;
          else begin
            rc2 <= new_rc2;
            filter_rc2 <= new_rc2[48:30] + 19'(new_rc2[29:0] != 0);
            table_exp <= new_table_exp;
            force_shift <= new_force_shift;
            scale14_lj <= new_scale14_lj;
            setup_atoms <= new_atoms;
          end
          state <= FINISH;
        end

        // static record checks, the far length first, then the offset codes and the far entries
        RECORD_CHECK: begin
          far_bad <= 1'b0;
          codes_bad <= 1'b0;
          if (far_length > 5'd16 || codes_bad || far_beyond) begin
            code <= LOAD_TOPO_ERROR;
            topo_reason <= far_length > 5'd16 ? 3'd1 : codes_bad ? 3'd3 : 3'd4;
            atom <= item[14:0];
            state <= FINISH;
          end else if (far_length != 0)
            state <= FAR_REQUEST;
          else
            state <= ITEM_NEXT;
        end

        FAR_REQUEST:
          if (request_ready)
            state <= FAR_READ;

        FAR_READ:
          if (read_valid) begin
            if (read_data[16:15] == 2'd0 || read_data[16:15] == 2'd3)
              far_bad <= 1'b1;
            if (far_received == far_length - 5'd1) begin
              if (far_bad || read_data[16:15] == 2'd0 || read_data[16:15] == 2'd3) begin
                code <= LOAD_TOPO_ERROR;
                topo_reason <= 3'd2;
                atom <= item[14:0];
                state <= FINISH;
              end else
                state <= ITEM_NEXT;
            end
          end

        ITEM_NEXT:
          if (table_ready || !table_valid) begin
            item_address <= item_address + 24'(item_words);
            if (item + 16'd1 == item_count)
              state <= FINISH;
            else
              state <= ITEM_REQUEST;
          end

        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end

endmodule
