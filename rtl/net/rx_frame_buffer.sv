module rx_frame_buffer #(
  parameter int WORDS = 2048
) (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_tick,
  input  logic        frame_start,
  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        payload_last,
  output logic        space,
  output logic        lost,
  input  logic        commit,
  input  logic [10:0] commit_length,
  input  logic [47:0] commit_mac,
  input  logic [31:0] commit_ip,
  input  logic [15:0] commit_port,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_tick,
  output logic        slot_ready,
  output logic [10:0] slot_length,
  output logic [47:0] slot_mac,
  output logic [31:0] slot_ip,
  output logic [15:0] slot_port,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        release_slot,
  output logic        read_held
);

  localparam int BITS = $clog2(WORDS);
  localparam int HEADER = 4;
  localparam int LARGEST = HEADER + 368;

  // each frame is four header words followed by its payload words, in a ring
  logic [31:0]     ring_write;
  logic [31:0]     ring_data;
  logic [BITS-1:0] write_address;
  logic            write_enable;
  logic [BITS-1:0] read_ram_address;

  // one block ram per byte lane, so no read multiplexer follows the rams
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [7:0] ring [WORDS];

    always_ff @(posedge write_clk)
      if (write_enable)
        ring[write_address] <= ring_write[8 * lane +: 8];

    always_ff @(posedge read_clk)
      ring_data[8 * lane +: 8] <= ring[read_ram_address];
  end

  // pointer crossings, each side clears its own pointers while either
  // crossing is held, so both sides restart from an empty ring
  logic          write_clear;
  logic          read_clear;
  logic          publish_valid;
  logic          publish_ready;
  logic          publish_source_held;
  logic          arrived;
  logic [BITS:0] arrived_pointer;
  logic          publish_destination_held;
  logic          return_valid;
  logic          return_ready;
  logic          return_source_held;
  logic          freed;
  logic [BITS:0] freed_value;
  logic          return_destination_held;
  logic [BITS:0] commit_pointer;
  logic [BITS:0] read_pointer;

  assign write_clear = publish_source_held || return_destination_held;
  assign read_clear = publish_destination_held || return_source_held;

  cdc_handshake #(.WIDTH(BITS + 1)) publish_crossing (
    .source_clk(write_clk), .source_rst(write_rst), .source_tick(write_tick),
    .source_valid(publish_valid), .source_ready(publish_ready), .source_data(commit_pointer),
    .source_held(publish_source_held),
    .destination_clk(read_clk), .destination_rst(read_rst), .destination_tick(read_tick),
    .destination_valid(arrived), .destination_ready(!read_clear), .destination_data(arrived_pointer),
    .destination_held(publish_destination_held)
  );

  cdc_handshake #(.WIDTH(BITS + 1)) return_crossing (
    .source_clk(read_clk), .source_rst(read_rst), .source_tick(read_tick),
    .source_valid(return_valid), .source_ready(return_ready), .source_data(read_pointer),
    .source_held(return_source_held),
    .destination_clk(write_clk), .destination_rst(write_rst), .destination_tick(write_tick),
    .destination_valid(freed), .destination_ready(!write_clear), .destination_data(freed_value),
    .destination_held(return_destination_held)
  );

  // write side, bytes are packed first byte in the top lane
  logic          unpublished;
  logic [BITS:0] freed_pointer;
  logic [BITS:0] used;
  logic [10:0]   byte_index;
  logic [31:0]   word;
  logic [31:0]   merged;
  logic          payload_write;
  logic [8:0]    payload_word;
  logic [31:0]   write_data;
  logic          header_write;
  logic [1:0]    header_word;
  logic [10:0]   header_length;
  logic [BITS:0] frame_words;
  logic [31:0]   header_data;
  logic [3:0][31:0] header_words;

  assign merged = word | 32'(payload_data) << {~byte_index[1:0], 3'b000};

  always_ff @(posedge write_clk) begin
    if (frame_start)
      byte_index <= '0;
    else if (payload_valid)
      byte_index <= byte_index + 1'b1;

    if (frame_start)
      word <= '0;
    else if (payload_valid)
      word <= byte_index[1:0] == 2'd3 || payload_last ? 32'd0 : merged;

    if (payload_valid) begin
      write_data <= merged;
      payload_word <= byte_index[10:2];
    end
    if (commit) begin
      header_length <= commit_length;
      frame_words <= (BITS + 1)'(HEADER) + (BITS + 1)'((commit_length + 11'd3) >> 2);
    end
  end

  // the header is written after the last payload word, and the frame is
  // published only after that
  assign header_words = {commit_ip, commit_mac[31:0], 16'd0, commit_mac[47:32], commit_port, 5'd0, header_length};
  assign header_data = header_words[header_word];

  assign write_enable = header_write || payload_write;
  assign write_address = header_write ? commit_pointer[BITS-1:0] + BITS'(header_word)
                                      : commit_pointer[BITS-1:0] + BITS'(HEADER) + BITS'(payload_word);
  assign ring_write = header_write ? header_data : write_data;
  assign publish_valid = unpublished && !write_clear;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      payload_write <= 1'b0;
      header_write <= 1'b0;
      header_word <= '0;
      commit_pointer <= '0;
      unpublished <= 1'b0;
      freed_pointer <= '0;
      lost <= 1'b1;
    end else begin
      payload_write <= payload_valid && (byte_index[1:0] == 2'd3 || payload_last);
      if (commit && !write_clear && !lost)
        header_write <= 1'b1;
      else if (header_word == 2'd3 || write_clear)
        header_write <= 1'b0;
      header_word <= header_write ? header_word + 1'b1 : 2'd0;
      if (write_clear) begin
        commit_pointer <= '0;
        unpublished <= 1'b0;
        freed_pointer <= '0;
      end else begin
        if (header_write && header_word == 2'd3)
          commit_pointer <= commit_pointer + frame_words;
        // a commit in the cycle of a handshake leaves the newer pointer to send
        if (header_write && header_word == 2'd3)
          unpublished <= 1'b1;
        else if (publish_valid && publish_ready)
          unpublished <= 1'b0;
        if (freed)
          freed_pointer <= freed_value;
      end

      // a frame that meets a clear is not committed
      if (write_clear)
        lost <= 1'b1;
      else if (frame_start)
        lost <= 1'b0;
    end

  always_ff @(posedge write_clk) begin
    used <= commit_pointer - freed_pointer;
    space <= used <= (BITS + 1)'(WORDS - LARGEST) && !write_clear;
  end

  // read side, the header is fetched before the frame is offered, each word
  // arriving two cycles after its address
  typedef enum logic [1:0] {EMPTY, FETCH, READY} read_state_t;

  read_state_t     read_state;
  logic [2:0]      fetch_step;
  logic [BITS:0]   available;
  logic            unreturned;
  logic [BITS-1:0] payload_base;
  logic [BITS:0]   slot_words;

  assign return_valid = unreturned && !read_clear;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_state <= EMPTY;
      read_pointer <= '0;
      available <= '0;
      unreturned <= 1'b0;
    end else if (read_clear) begin
      read_state <= EMPTY;
      read_pointer <= '0;
      available <= '0;
      unreturned <= 1'b0;
    end else begin
      if (arrived)
        available <= arrived_pointer;
      if (read_state == READY && release_slot)
        unreturned <= 1'b1;
      else if (return_valid && return_ready)
        unreturned <= 1'b0;
      case (read_state)
        EMPTY:
          if (available != read_pointer)
            read_state <= FETCH;
        FETCH:
          if (fetch_step == 3'd5)
            read_state <= READY;
        default:
          if (release_slot) begin
            read_state <= EMPTY;
            read_pointer <= read_pointer + slot_words;
          end
      endcase
    end

  always_ff @(posedge read_clk) begin
    fetch_step <= read_state == FETCH ? fetch_step + 1'b1 : 3'd0;
    if (read_state == FETCH)
      case (fetch_step)
        3'd2: {slot_port, slot_length} <= {read_data[31:16], read_data[10:0]};
        3'd3: begin
          slot_mac[47:32] <= read_data[15:0];
          slot_words <= (BITS + 1)'(HEADER) + (BITS + 1)'((slot_length + 11'd3) >> 2);
        end
        3'd4: slot_mac[31:0] <= read_data;
        3'd5: slot_ip <= read_data;
        default: ;
      endcase
    payload_base <= read_pointer[BITS-1:0] + BITS'(HEADER);
  end

  assign read_ram_address = read_state == READY ? payload_base + BITS'(read_address)
                                                : read_pointer[BITS-1:0] + BITS'(fetch_step[1:0]);

  // the ram output is registered again, so reads take two cycles
  always_ff @(posedge read_clk)
    read_data <= ring_data;

  assign slot_ready = read_state == READY;
  assign read_held = read_clear;

endmodule
