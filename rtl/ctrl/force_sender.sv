module force_sender
  import ctrl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // header pass, one cell and one frame to clear a cycle
  input  logic             prepare,
  input  logic [8:0]       prepare_index,
  input  logic [8:0]       prepare_frame,
  input  logic [6:0]       prepare_offset,
  input  logic [6:0]       prepare_count,

  input  logic             begin_attempt,
  input  logic [8:0]       frame_total,
  input  logic [6:0]       last_size,
  input  logic             enable,

  // words 0 to 6 of a force frame are formed by the reply builder of step_control
  output logic [3:0]       header_index,
  output logic [6:0]       header_records,

  input  logic             cell_final_valid,
  input  logic [8:0]       cell_final,

  output logic             request_valid,
  input  logic             request_ready,
  output logic [23:0]      request_address,
  output logic [15:0]      request_length,
  input  logic             read_valid,
  input  logic [31:0]      read_data,

  output logic             source_valid,
  input  logic             source_ready,
  output logic [31:0]      source_data,
  output logic             source_last,
  output logic             busy,
  output logic [15:0]      frames_sent
);

  // cell table with the frame and offset of the first record and the record count
  logic [22:0] cell_info [512];
  logic [22:0] info, info_held;
  logic [8:0]  info_address;

  typedef enum logic [2:0] {EVENT_IDLE, EVENT_READ, EVENT_HOLD, EVENT_SPLIT, EVENT_FETCH, EVENT_LATCH, EVENT_ADD,
                            EVENT_WRITE} event_t;

  event_t     event_state;
  logic [8:0] event_frame;

  // the header pass is taken a cycle late, so that the range of its index is registered
  logic       prepared, prepared_frame_slot;
  logic [8:0] prepared_index;
  logic [22:0] prepared_entry;

  always_ff @(posedge clk) begin
    prepared_index <= prepare_index;
    prepared_frame_slot <= prepare_index < 9'(FRAME_SLOTS);
    prepared_entry <= {prepare_frame, prepare_offset, prepare_count};
  end

  always_ff @(posedge clk) begin
    if (prepared)
      cell_info[prepared_index] <= prepared_entry;
    if (event_state == EVENT_IDLE)
      info <= cell_info[info_address];
    info_held <= info;
  end

  // final records counted per frame in block ram, port A for the header pass and the cell events,
  // port B for the frame scan. A sent frame is marked by a count that no frame can reach.
  localparam logic [6:0] COUNT_SENT = 7'h7F;

  (* ram_style = "block", no_rw_check *) logic [6:0] final_count [FRAME_SLOTS];
  logic       count_write, count_clear, sent_landing;
  logic [8:0] count_address, scan;
  logic [6:0] count_data, count_read, scan_read;
  logic [6:0] count_event, count_scan, count_sum;

  assign count_clear = prepared && prepared_frame_slot;
  assign count_write = event_state == EVENT_WRITE;
  assign count_address = prepared ? prepared_index : event_frame;
  assign count_data = count_clear ? 7'd0 : count_sum;

  always_ff @(posedge clk) begin
    if (count_clear || count_write)
      final_count[count_address] <= count_data;
    count_read <= final_count[count_address];
  end

  // the sent mark lands a cycle later, while the frame is still being sent and scan still names it
  always_ff @(posedge clk) begin
    if (sent_landing)
      final_count[scan] <= COUNT_SENT;
    scan_read <= final_count[scan];
  end

  // a count written by port A to the frame that port B reads is passed on, because the ram would
  // return either value
  logic       scan_bypass;
  logic [6:0] scan_bypass_data;

  always_ff @(posedge clk) begin
    scan_bypass <= (count_clear || count_write) && count_address == scan;
    scan_bypass_data <= count_data;
    count_event <= count_read;
    count_scan <= scan_bypass ? scan_bypass_data : scan_read;
  end

  // finished cells wait here, because the streamer does not wait for them
  logic [3:0][8:0] final_queue;
  logic [2:0]      queue_head, queue_tail;
  logic            queue_empty;

  assign queue_empty = queue_head == queue_tail;

  always_ff @(posedge clk)
    if (cell_final_valid)
      final_queue[queue_tail[1:0]] <= cell_final;

  // cell events: add the records of a finished cell to one or two frames, each a read and a write
  logic [8:0] info_frame;
  logic [6:0] info_offset, info_count, first_part, event_part, event_second;
  logic [7:0] room;

  assign {info_frame, info_offset, info_count} = info_held;
  assign info_address = final_queue[queue_head[1:0]];
  assign room = 8'(FRAME_RECORDS) - {1'b0, info_offset};
  assign first_part = {1'b0, info_count} < room ? info_count : room[6:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_state <= EVENT_IDLE;
      prepared <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      event_frame <= '0;
      event_part <= '0;
      event_second <= '0;
      count_sum <= '0;
    end else begin
      prepared <= prepare;
      if (cell_final_valid)
        queue_tail <= queue_tail + 3'd1;
      case (event_state)
        EVENT_IDLE:
          if (!queue_empty && !prepare && !prepared)
            event_state <= EVENT_READ;
        EVENT_READ: begin
          queue_head <= queue_head + 3'd1;
          event_state <= EVENT_HOLD;
        end
        EVENT_HOLD:
          event_state <= EVENT_SPLIT;
        EVENT_SPLIT: begin
          event_frame <= info_frame;
          event_part <= first_part;
          event_second <= info_count - first_part;
          event_state <= EVENT_FETCH;
        end
        EVENT_FETCH:
          event_state <= EVENT_LATCH;
        EVENT_LATCH:
          event_state <= EVENT_ADD;
        EVENT_ADD: begin
          count_sum <= count_event + event_part;
          event_state <= EVENT_WRITE;
        end
        default: begin
          event_frame <= event_frame + 9'd1;
          event_part <= event_second;
          event_second <= '0;
          if (event_second != 0)
            event_state <= EVENT_FETCH;
          else
            event_state <= EVENT_IDLE;
        end
      endcase
    end

  // frame scan and send
  typedef enum logic [1:0] {SCAN, HEADER, RECORDS} send_t;

  send_t       send_state;
  logic [14:0] scan_first;
  logic [6:0]  scan_size;
  logic [8:0]  frame_last;
  logic        scan_hit, sent_write;
  logic [1:0]  scan_phase;
  logic [3:0]  header_word;
  logic [14:0] frame_first;
  logic [6:0]  frame_size;
  logic [6:0]  requested, arrived, sent_records;
  logic [1:0]  arrived_part, sent_part;
  logic [3:0]  chunk;
  (* ram_style = "block", no_rw_check *) logic [31:0] record_buffer [64];
  logic [31:0] record_word;
  logic [6:0]  arrived_settled, sent_next;
  logic [1:0]  part_next;
  logic        source_fire;

  assign header_index = header_word;
  assign header_records = frame_size;

  // a frame is looked up in four cycles: ram, its output register, the compare, and the decision
  assign scan_size = scan == frame_last ? last_size : 7'(FRAME_RECORDS);
  assign sent_write = send_state == SCAN && enable && scan_phase == 2'd3 && scan_hit;

  always_ff @(posedge clk) begin
    frame_last <= frame_total - 9'd1;
    scan_hit <= scan < frame_total && count_scan == scan_size;
  end
  assign busy = send_state != SCAN;

  // reads in chunks of up to eight records, and never more than the 16 records of the buffer. The
  // chunk is registered, so no request is made in the cycle after one is taken or a frame starts.
  logic request_gap;

  always_ff @(posedge clk)
    chunk <= frame_size - requested < 7'd8 ? 4'(frame_size - requested) : 4'd8;

  assign request_valid = send_state != SCAN && !request_gap && requested != frame_size
                       && requested - sent_records <= 7'd8;
  assign request_address = FINAL_BASE + 24'({frame_first + 15'(requested), 1'b0}) + 24'(frame_first)
                         + 24'(requested);
  assign request_length = 16'(times3(24'(chunk)));

  always_ff @(posedge clk)
    if (read_valid)
      record_buffer[{arrived[3:0], arrived_part}] <= read_data;

  // the buffer is read every cycle at the word to be sent next. A record is offered a cycle after its
  // last word is written, so that no read meets the write of its own word.
  assign source_fire = send_state == RECORDS && source_valid && source_ready;
  assign part_next = !source_fire ? sent_part : sent_part == 2'd2 ? 2'd0 : sent_part + 2'd1;
  assign sent_next = source_fire && sent_part == 2'd2 ? sent_records + 7'd1 : sent_records;

  // records leave most significant word first, which is the last word in sdram
  always_ff @(posedge clk) begin
    record_word <= record_buffer[{sent_next[3:0], 2'd2 - part_next}];
    arrived_settled <= arrived;
  end

  always_comb begin
    source_valid = 1'b0;
    source_last = 1'b0;
    source_data = send_state == HEADER ? {1'b0, frame_first, 9'd0, frame_size} : record_word;
    if (send_state == HEADER)
      source_valid = 1'b1;
    else if (send_state == RECORDS) begin
      source_valid = arrived_settled > sent_records;
      source_last = sent_records == frame_size - 7'd1 && sent_part == 2'd2;
    end
  end

  // the counts of a frame have no reset, so that clearing them costs no logic. No request is made and no
  // word arrives between frames.
  always_ff @(posedge clk)
    if (send_state == SCAN) begin
      requested <= '0;
      arrived <= '0;
      arrived_part <= '0;
      sent_records <= '0;
      sent_part <= '0;
    end else begin
      if (request_valid && request_ready)
        requested <= requested + 7'(chunk);
      if (read_valid) begin
        arrived_part <= arrived_part == 2'd2 ? 2'd0 : arrived_part + 2'd1;
        if (arrived_part == 2'd2)
          arrived <= arrived + 7'd1;
      end
      if (source_fire) begin
        sent_part <= part_next;
        sent_records <= sent_next;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_state <= SCAN;
      sent_landing <= 1'b0;
      request_gap <= 1'b1;
      scan <= '0;
      scan_phase <= '0;
      scan_first <= '0;
      frames_sent <= '0;
      header_word <= '0;
      frame_first <= '0;
      frame_size <= '0;
    end else begin
      sent_landing <= sent_write;
      request_gap <= (request_valid && request_ready) || sent_write;

      case (send_state)
        SCAN:
          if (begin_attempt) begin
            scan <= '0;
            scan_phase <= '0;
            scan_first <= '0;
            frames_sent <= '0;
          end else if (scan_phase != 2'd3)
            scan_phase <= scan_phase + 2'd1;
          else if (sent_write) begin
            scan_phase <= '0;
            frame_first <= scan_first;
            frame_size <= scan_size;
            header_word <= '0;
            send_state <= HEADER;
          end else if (scan == frame_last) begin
            scan <= '0;
            scan_phase <= '0;
            scan_first <= '0;
          end else begin
            scan <= scan + 9'd1;
            scan_phase <= '0;
            scan_first <= scan_first + 15'(FRAME_RECORDS);
          end
        HEADER:
          if (source_ready) begin
            header_word <= header_word + 4'd1;
            if (header_word == 4'd7)
              send_state <= RECORDS;
          end
        default:
          if (source_fire) begin
            if (source_last) begin
              frames_sent <= frames_sent + 16'd1;
              send_state <= SCAN;
            end
          end
      endcase
    end

endmodule
