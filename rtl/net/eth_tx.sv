module eth_tx
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  input  logic [15:0] local_port,
  output logic        sending,

  input  logic        source_valid,
  output logic        source_ready,
  input  logic [31:0] source_data,
  input  logic        source_held,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er,

  output logic [15:0] frames_sent,
  output logic        length_error
);

  // payload slots, two frames of up to 512 words, one block ram per half word
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] read_word;
  logic [31:0] read_register;
  logic        write_enable;

  // input stage, so that the read path of the crossing ends at a flop
  logic        staged;
  logic [31:0] staged_data;
  logic        take;

  assign source_ready = !rst && (!staged || take);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      staged <= 1'b0;
    else if (source_held)
      staged <= 1'b0;
    else if (source_valid && source_ready)
      staged <= 1'b1;
    else if (take)
      staged <= 1'b0;

  always_ff @(posedge clk)
    if (source_valid && source_ready)
      staged_data <= source_data;

  for (genvar half = 0; half < 2; half++) begin : halves
    logic [15:0] slots [1024];

    always_ff @(posedge clk) begin
      if (write_enable)
        slots[write_address] <= staged_data[16 * half +: 16];
      read_word[16 * half +: 16] <= slots[read_address];
    end
  end

  always_ff @(posedge clk)
    read_register <= read_word;

  // loader, a request is its length, four destination words and the payload
  logic        discard;
  logic        load_slot;
  logic [2:0]  taken;
  logic [8:0]  load_word;
  logic [13:0] words_left;
  logic [1:0]  full;
  logic [10:0] lengths [2];
  logic [15:0] request_length;
  logic        last;
  logic        send_done;
  logic        send_slot;

  assign request_length = staged_data[15:0];
  assign take = staged && !source_held && (taken != 0 || !full[load_slot]);
  assign last = taken == 4 && words_left == 0 || taken == 5 && words_left == 1;
  assign write_enable = take && taken != 0 && !discard;

  // destination words go to the top of the slot, which no payload reaches
  assign write_address = taken == 5 ? {load_slot, load_word} : {load_slot, 7'h7f, 2'(taken - 3'd1)};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      discard <= 1'b0;
      load_slot <= 1'b0;
      taken <= '0;
      load_word <= '0;
      words_left <= '0;
      full <= '0;
      length_error <= 1'b0;
    end else begin
      if (send_done)
        full[send_slot] <= 1'b0;

      // a crossing reset loses the rest of the request, so its start is dropped too
      if (source_held)
        taken <= '0;
      else if (take) begin
        if (taken != 5)
          taken <= taken + 1'b1;
        if (taken == 0) begin
          discard <= request_length > MAX_PAYLOAD;
          if (request_length > MAX_PAYLOAD)
            length_error <= 1'b1;
          words_left <= 14'((17'(request_length) + 17'd3) >> 2);
          load_word <= '0;
        end
        if (taken == 5) begin
          load_word <= load_word + 1'b1;
          words_left <= words_left - 1'b1;
        end
        if (last) begin
          taken <= '0;
          if (!discard) begin
            full[load_slot] <= 1'b1;
            load_slot <= !load_slot;
          end
        end
      end
    end

  always_ff @(posedge clk)
    if (take && taken == 0)
      lengths[load_slot] <= request_length[10:0];

  // per-frame header fields
  logic [15:0] ident;
  logic        send_arp;
  logic [10:0] length;
  logic [10:0] ip_length;
  logic [10:0] udp_length;
  logic [47:0] destination;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;

  assign ip_length = length + 11'd28;
  assign udp_length = length + 11'd8;

  // ipv4 header checksum, settles during the preamble
  logic [17:0] address_sum;
  logic [18:0] fixed_sum;
  logic [19:0] frame_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;

  always_ff @(posedge clk) begin
    address_sum <= 18'(local_ip[31:16]) + 18'(local_ip[15:0]) + 18'(destination_ip[31:16]);
    fixed_sum <= 19'(address_sum) + 19'(destination_ip[15:0]) + 19'h0c511;
    frame_sum <= 20'(fixed_sum) + 20'(ip_length) + 20'(ident);
    checksum_fold <= 17'(frame_sum[15:0]) + 17'(frame_sum[19:16]);
    checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // frame sequencer
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, BODY, FCS, GAP} phase_t;

  phase_t      phase;
  logic [10:0] index;
  logic [10:0] body_left;
  logic [10:0] payload_left;
  logic [8:0]  send_word;
  logic [5:0]  header_offset;
  logic [31:0] word;
  logic        take_word;
  logic        start_arp;
  logic        start_payload;
  logic        last_arp;

  // the request is registered here because its valid comes straight out of
  // the crossing's reset logic
  logic arp_waiting;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      arp_waiting <= 1'b0;
    else
      arp_waiting <= arp_pending && !arp_done;

  // a waiting payload frame goes first after an arp reply, so a flood of
  // requests cannot hold the payload back
  assign start_arp = phase == IDLE && arp_waiting && !(last_arp && full[send_slot]);
  assign start_payload = phase == IDLE && full[send_slot] && !start_arp;
  assign sending = phase != IDLE;
  assign read_address = phase == PREAMBLE && !index[2] ? {send_slot, 7'h7f, index[1:0]} : {send_slot, send_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= IDLE;
      index <= '0;
      send_slot <= 1'b0;
      send_done <= 1'b0;
      arp_done <= 1'b0;
      last_arp <= 1'b0;
      ident <= '0;
      frames_sent <= '0;
    end else begin
      send_done <= 1'b0;
      arp_done <= 1'b0;
      if (send_done)
        send_slot <= !send_slot;
      index <= index + 1'b1;
      case (phase)
        IDLE: begin
          index <= '0;
          if (start_arp || start_payload) begin
            phase <= PREAMBLE;
            last_arp <= start_arp;
          end
        end
        PREAMBLE:
          if (index == 7) begin
            phase <= HEADER;
            index <= '0;
          end
        HEADER:
          if (index == 41)
            phase <= BODY;
        BODY:
          if (body_left == 1) begin
            phase <= FCS;
            index <= '0;
          end
        FCS:
          if (index == 3) begin
            phase <= GAP;
            index <= '0;
            if (send_arp)
              arp_done <= 1'b1;
            else begin
              send_done <= 1'b1;
              ident <= ident + 1'b1;
              frames_sent <= frames_sent + 1'b1;
            end
          end
        default:
          // the idle cycle that follows makes the gap twelve bytes
          if (index == 10)
            phase <= IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (start_arp || start_payload) begin
      send_arp <= start_arp;
      length <= start_arp ? 11'd0 : lengths[send_slot];
      destination <= arp_mac;
    end

    // destination words of a payload frame, two cycles after their address
    if (phase == PREAMBLE && !send_arp)
      case (index[2:0])
        3'd2: destination[47:32] <= read_register[15:0];
        3'd3: destination[31:0] <= read_register;
        3'd4: destination_ip <= read_register;
        3'd5: destination_port <= read_register[15:0];
        default: ;
      endcase

    // the header offset runs a cycle ahead of the byte it selects
    if (phase == HEADER || phase == PREAMBLE && index == 7)
      header_offset <= header_offset - 1'b1;
    else
      header_offset <= 6'd41;

    if (phase == HEADER && index == 41) begin
      body_left <= length > 18 ? length : 11'd18;
      payload_left <= length;
    end else if (phase == BODY) begin
      body_left <= body_left - 1'b1;
      if (payload_left != 0)
        payload_left <= payload_left - 1'b1;
    end

    // the next word is addressed as soon as one is taken, and its two-cycle
    // read is done well before it is needed
    take_word <= phase == HEADER && index == 40 || phase == BODY && index[1:0] == 2'd0;
    if (phase == IDLE)
      send_word <= '0;
    if (take_word) begin
      word <= read_register;
      send_word <= send_word + 1'b1;
    end else if (phase == BODY)
      word <= {word[23:0], 8'd0};
  end

  // header bytes, the first one at the top
  logic [335:0] udp_header;
  logic [335:0] arp_header;
  logic [335:0] frame_header;
  logic [7:0]   header;

  assign udp_header = {destination, local_mac, 16'h0800, 16'h4500, 5'd0, ip_length, ident, 16'h4000, 8'd64,
                       8'd17, checksum, local_ip, destination_ip, local_port, destination_port, 5'd0, udp_length,
                       16'h0000};
  assign arp_header = {destination, local_mac, 16'h0806, 64'h0001_0800_0604_0002, local_mac, local_ip,
                       arp_mac, arp_ip};
  assign frame_header = send_arp ? arp_header : udp_header;

  // two-stage select, eight bytes of each group first and then the group
  logic [5:0][7:0] group_byte;
  logic [2:0]      group;

  for (genvar g = 0; g < 6; g++) begin : groups
    logic [63:0] bytes;

    if (g < 5) begin : full
      assign bytes = frame_header[64 * g +: 64];
    end else begin : partial
      assign bytes = {48'd0, frame_header[320 +: 16]};
    end

    always_ff @(posedge clk)
      group_byte[g] <= bytes[{header_offset[2:0], 3'b000} +: 8];
  end

  always_ff @(posedge clk)
    group <= header_offset[5:3];

  assign header = group_byte[group];

  // output pipeline, the frame check sequence is inserted in the last stage
  logic [7:0]  stage_data;
  logic        stage_en;
  logic        stage_crc;
  logic        stage_fcs;
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_en <= 1'b0;
      stage_crc <= 1'b0;
      stage_fcs <= 1'b0;
      tx_en <= 1'b0;
    end else begin
      stage_en <= phase == PREAMBLE || phase == HEADER || phase == BODY || phase == FCS;
      stage_crc <= phase == HEADER || phase == BODY;
      stage_fcs <= phase == FCS;
      tx_en <= stage_en;
    end

  always_ff @(posedge clk) begin
    case (phase)
      PREAMBLE: stage_data <= index == 7 ? 8'hd5 : 8'h55;
      HEADER:   stage_data <= header;
      BODY:     stage_data <= payload_left != 0 ? word[31:24] : 8'h00;
      default:  stage_data <= 8'h00;
    endcase

    if (!stage_en)
      crc <= '1;
    else if (stage_crc)
      crc <= crc32_byte(crc, stage_data);
    else if (stage_fcs)
      crc <= {8'd0, crc[31:8]};

    tx_data <= stage_fcs ? ~crc[7:0] : stage_data;
  end

  assign tx_er = 1'b0;

endmodule
