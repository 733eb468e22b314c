module flash_engine
  import ctrl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // commands from the register bus, answered with a flash code and NEXT
  input  logic        command_valid,
  input  logic [15:0] command,
  input  logic [31:0] argument,
  output logic        command_done,
  output logic [7:0]  answer_code,
  output logic [23:0] answer_next,

  // FLASH_DATA words, 256 for every data command
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [31:0] data,

  output logic [1:0]  update_state,
  output logic [23:0] update_length,
  output logic [23:0] update_next,
  output logic [7:0]  result,
  output logic [23:0] flash_id,

  output logic        spi_clock,
  output logic        spi_select,
  output logic        spi_out,
  input  logic        spi_in
);

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] ERASING = 2'd1;
  localparam logic [1:0] BODY = 2'd2;
  localparam logic [1:0] FIRST = 2'd3;

  localparam logic [23:0] SECTOR = 24'h01_0000;

  // spi transactions: opcode, an optional address, then data bytes in or out
  typedef enum logic [1:0] {T_IDLE, T_HEADER, T_DATA, T_GAP} transaction_t;

  transaction_t transaction;
  logic        transaction_start;
  logic [7:0]  transaction_opcode;
  logic        transaction_addressed;
  logic [21:0] transaction_count;
  logic        transaction_program;
  logic        transaction_done;
  logic [31:0] header;
  logic [2:0]  header_left;
  logic [21:0] data_left;
  logic [6:0]  shift_in;
  logic [3:0]  bit_step;
  logic [1:0]  byte_lane;
  logic        byte_done;
  logic [7:0]  byte_received, byte_sent;
  logic [31:0] crc;
  logic [7:0]  crc_pending;
  logic [3:0]  crc_bits;
  logic [23:0] last_read;

  // LENGTH and NEXT are multiples of 1 KiB within the 2 MiB slot, and program addresses multiples of a
  // page, so only those bits are kept
  logic [11:0] length_blocks, next_blocks;
  logic [12:0] page_address;

  assign update_length = {2'b00, length_blocks, 10'd0};
  assign update_next = {2'b00, next_blocks, 10'd0};

  // one bit every two cycles, MOSI set while SCK is low and MISO taken as SCK rises
  assign byte_done = bit_step == 4'd15;
  assign byte_received = {shift_in, spi_in};
  assign byte_sent = transaction == T_HEADER ? header[31:24]
                   : transaction_program ? data[{~byte_lane, 3'b000} +: 8] : 8'h00;

  // no address can leave the 2 MiB primary slot, which keeps the golden image out of reach
  logic [23:0] slot_address;
  assign slot_address = {3'b000, page_address, 8'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      transaction <= T_IDLE;
      transaction_done <= 1'b0;
      spi_clock <= 1'b0;
      spi_select <= 1'b0;
      spi_out <= 1'b0;
      header <= '0;
      header_left <= '0;
      data_left <= '0;
      shift_in <= '0;
      bit_step <= '0;
      byte_lane <= '0;
      crc_pending <= '0;
      crc_bits <= '0;
      last_read <= '0;
    end else begin
      transaction_done <= 1'b0;

      if (crc_bits != 0) begin
        crc_pending <= crc_pending >> 1;
        crc_bits <= crc_bits - 4'd1;
      end

      case (transaction)
        T_IDLE:
          if (transaction_start) begin
            header <= {transaction_opcode, slot_address};
            header_left <= transaction_addressed ? 3'd4 : 3'd1;
            data_left <= transaction_count;
            byte_lane <= '0;
            bit_step <= '0;
            spi_select <= 1'b1;
            transaction <= T_HEADER;
          end
        T_HEADER, T_DATA: begin
          bit_step <= bit_step + 4'd1;
          if (!bit_step[0]) begin
            spi_clock <= 1'b0;
            spi_out <= byte_sent[~bit_step[3:1]];
          end else begin
            spi_clock <= 1'b1;
            shift_in <= byte_received[6:0];
          end
          if (byte_done) begin
            if (transaction == T_HEADER) begin
              header <= {header[23:0], 8'd0};
              header_left <= header_left - 3'd1;
              if (header_left == 3'd1 && data_left == 0)
                transaction <= T_GAP;
              else if (header_left == 3'd1)
                transaction <= T_DATA;
            end else begin
              data_left <= data_left - 22'd1;
              crc_pending <= byte_received;
              crc_bits <= 4'd8;
              last_read <= {last_read[15:0], byte_received};
              byte_lane <= byte_lane + 2'd1;
              if (data_left == 22'd1)
                transaction <= T_GAP;
            end
          end
        end
        default: begin
          // deselected for eight cycles between commands
          spi_clock <= 1'b0;
          spi_select <= 1'b0;
          bit_step <= bit_step + 4'd1;
          if (bit_step == 4'd7) begin
            transaction <= T_IDLE;
            transaction_done <= 1'b1;
          end
        end
      endcase
    end

  // crc one bit a cycle, least significant first, in the eight cycles after each byte. The last byte is
  // done by the end of the gap, when the transaction is reported done. The crc has no reset, so that
  // setting it at the start of a transaction costs no logic.
  always_ff @(posedge clk)
    if (transaction == T_IDLE && transaction_start)
      crc <= 32'hFFFF_FFFF;
    else if (crc_bits != 0)
      crc <= {1'b0, crc[31:1]} ^ ((crc[0] ^ crc_pending[0]) ? 32'hEDB88320 : 32'h0);

  // a program takes the next word of the data fifo after every fourth byte
  logic program_pop;

  assign program_pop = transaction == T_DATA && transaction_program && byte_done && byte_lane == 2'd3;

  // update control
  typedef enum logic [3:0] {S_IDENT, S_IDLE, S_POLL, S_WRITE_ENABLE, S_ERASE, S_PROGRAM, S_READ, S_DRAIN,
                            S_ANSWER} state_t;

  state_t      state;
  logic [1:0]  purpose;
  logic [7:0]  code;
  logic [8:0]  drain_left;
  logic [1:0]  page;
  logic [31:0] expected_crc;
  logic        check_first;
  logic [15:0] pending_command;
  logic [31:0] pending_argument;
  logic [5:0]  erase_sector;
  logic        identified;

  localparam logic [1:0] FOR_ERASE = 2'd0;
  localparam logic [1:0] FOR_PROGRAM = 2'd1;
  localparam logic [1:0] FOR_READ = 2'd2;
  localparam logic [1:0] FOR_IDENT = 2'd3;

  // bounds against the sector and the slot, both powers of two, taken from the address bits
  logic length_ok, above_sector, within_slot;
  assign above_sector = argument[31:17] != 0 || (argument[16] && argument[15:0] != 0);
  assign within_slot = argument[31:22] == 0 && (!argument[21] || argument[20:0] == 0);
  assign length_ok = argument[9:0] == 0 && above_sector && within_slot;

  assign data_ready = state == S_DRAIN || program_pop;

  // the offset of FLASH_DATA against NEXT, and NEXT against LENGTH, each through one subtraction
  logic [14:0] offset_difference;
  logic [12:0] next_difference;
  logic        offset_at_next, offset_below_next, next_below_length, next_at_length;

  assign offset_difference = {1'b0, argument[23:10]} - {3'b000, next_blocks};
  assign next_difference = {1'b0, next_blocks} - {1'b0, length_blocks};
  assign offset_at_next = offset_difference == 0;
  assign offset_below_next = offset_difference[14];
  assign next_below_length = next_difference[12];
  assign next_at_length = next_difference == 0;

  // the state that saw a transaction end moves on before it can start another
  logic engine_free;
  assign engine_free = transaction == T_IDLE && !transaction_done;

  always_comb begin
    transaction_start = 1'b0;
    transaction_opcode = 8'h05;
    transaction_addressed = 1'b0;
    transaction_count = 22'd0;
    transaction_program = 1'b0;
    case (state)
      S_IDENT: begin
        transaction_start = engine_free;
        transaction_opcode = 8'h9F;
        transaction_count = 22'd3;
      end
      S_POLL: begin
        transaction_start = engine_free;
        transaction_count = 22'd1;
      end
      S_WRITE_ENABLE: begin
        transaction_start = engine_free;
        transaction_opcode = 8'h06;
      end
      S_ERASE: begin
        transaction_start = engine_free;
        transaction_opcode = 8'hD8;
        transaction_addressed = 1'b1;
      end
      S_PROGRAM: begin
        // the words of the page were pushed before the command, so the first one is enough
        transaction_start = engine_free && data_valid;
        transaction_opcode = 8'h02;
        transaction_addressed = 1'b1;
        transaction_count = 22'd256;
        transaction_program = 1'b1;
      end
      S_READ: begin
        transaction_start = engine_free;
        transaction_opcode = 8'h03;
        transaction_addressed = 1'b1;
        transaction_count = check_first ? 22'(SECTOR) : {length_blocks - 12'd64, 10'd0};
      end
      default: ;
    endcase
  end

  // counts without a reset, each started in the state or update phase that comes before its use
  always_ff @(posedge clk) begin
    if (update_state != ERASING)
      erase_sector <= '0;
    else if (state == S_ERASE && transaction_done)
      erase_sector <= erase_sector + 6'd1;
    if (state == S_IDLE) begin
      drain_left <= 9'd256;
      page <= '0;
    end else begin
      if (state == S_DRAIN && data_valid)
        drain_left <= drain_left - 9'd1;
      if (state == S_PROGRAM && transaction_done)
        page <= page + 2'd1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= S_POLL;
      identified <= 1'b0;
      update_state <= CLOSED;
      length_blocks <= '0;
      next_blocks <= '0;
      result <= FLASH_NO_UPDATE;
      flash_id <= '0;
      command_done <= 1'b0;
      answer_code <= '0;
      answer_next <= '0;
      purpose <= FOR_IDENT;
      code <= '0;
      page_address <= '0;
      expected_crc <= '0;
      check_first <= 1'b0;
      pending_command <= '0;
      pending_argument <= '0;
    end else begin
      command_done <= 1'b0;
      case (state)
        S_IDENT:
          if (transaction_done) begin
            flash_id <= last_read;
            identified <= 1'b1;
            state <= S_IDLE;
          end

        S_IDLE:
          if (command_valid) begin
            pending_command <= command;
            pending_argument <= argument;
            code <= FLASH_OK;
            state <= S_ANSWER;
            case (command)
              COMMAND_FLASH_BEGIN:
                if (!length_ok)
                  code <= FLASH_BAD_LENGTH;
                else if (update_state == ERASING)
                  code <= FLASH_ERASING;
                else if (update_state == CLOSED || argument[21:10] != length_blocks) begin
                  update_state <= ERASING;
                  length_blocks <= argument[21:10];
                  next_blocks <= '0;
                  code <= FLASH_ERASING;
                end
              COMMAND_FLASH_DATA: begin
                state <= S_DRAIN;
                if (update_state == CLOSED)
                  code <= result;
                else if (update_state == ERASING)
                  code <= FLASH_ERASING;
                else if (argument[9:0] != 0)
                  code <= FLASH_ORDER;
                else if (offset_at_next && (update_state == BODY ? next_below_length : next_blocks[11:6] == 0)) begin
                  page_address <= {next_blocks[10:0], 2'b00};
                  purpose <= FOR_PROGRAM;
                  state <= S_POLL;
                end else if (!(offset_below_next && (update_state == FIRST || argument[23:16] != 0)))
                  code <= FLASH_ORDER;
              end
              COMMAND_FLASH_BODY,
              COMMAND_FLASH_FIRST: begin
                check_first <= command == COMMAND_FLASH_FIRST;
                expected_crc <= argument;
                page_address <= command == COMMAND_FLASH_FIRST ? 13'd0 : 13'h100;
                if (update_state == CLOSED)
                  code <= result;
                else if (update_state == ERASING)
                  code <= FLASH_ERASING;
                else if ((command == COMMAND_FLASH_FIRST) != (update_state == FIRST)
                         || (update_state == FIRST ? next_blocks != 12'd64 : !next_at_length))
                  code <= FLASH_ORDER;
                else begin
                  purpose <= FOR_READ;
                  state <= S_POLL;
                end
              end
              COMMAND_FLASH_CLOSE:
                update_state <= CLOSED;
              default:
                code <= FLASH_ORDER;
            endcase
          end else if (!identified) begin
            purpose <= FOR_IDENT;
            state <= S_POLL;
          end else if (update_state == ERASING) begin
            // the erase runs between commands, sector 0 first
            purpose <= FOR_ERASE;
            page_address <= {erase_sector[4:0], 8'd0};
            state <= S_POLL;
          end

        S_POLL:
          if (transaction_done) begin
            if (last_read[0]) begin
              // a reset can fall in the middle of an erase, so the identification waits between
              // messages as the erase does
              if (purpose == FOR_ERASE || purpose == FOR_IDENT)
                state <= S_IDLE;
            end else if (purpose == FOR_IDENT)
              state <= S_IDENT;
            else if (purpose == FOR_ERASE && {erase_sector, 6'd0} >= length_blocks) begin
              update_state <= BODY;
              next_blocks <= 12'd64;
              state <= S_IDLE;
            end else if (purpose == FOR_PROGRAM && page == 2'd0 && page_address[12:2] != next_blocks[10:0]) begin
              next_blocks <= next_blocks + 12'd1;
              state <= S_ANSWER;
            end else if (purpose == FOR_READ)
              state <= S_READ;
            else
              state <= S_WRITE_ENABLE;
          end

        S_WRITE_ENABLE:
          if (transaction_done) begin
            if (purpose == FOR_ERASE)
              state <= S_ERASE;
            else
              state <= S_PROGRAM;
          end

        S_ERASE:
          if (transaction_done)
            state <= S_IDLE;

        S_PROGRAM:
          if (transaction_done) begin
            page_address <= page_address + 13'd1;
            state <= S_POLL;
          end

        S_READ:
          if (transaction_done) begin
            if (check_first) begin
              code <= ~crc == expected_crc ? FLASH_DONE : FLASH_BAD_CRC;
              result <= ~crc == expected_crc ? FLASH_DONE : FLASH_BAD_CRC;
              update_state <= CLOSED;
            end else if (~crc == expected_crc) begin
              update_state <= FIRST;
              next_blocks <= '0;
            end else
              code <= FLASH_BAD_CRC;
            state <= S_ANSWER;
          end

        S_DRAIN:
          if (data_valid && drain_left == 9'd1)
            state <= S_ANSWER;

        default: begin
          command_done <= 1'b1;
          answer_code <= code;
          answer_next <= update_next;
          state <= S_IDLE;
        end
      endcase
    end

endmodule
