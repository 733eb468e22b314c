module eth_rx
  import net_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [7:0]                 rx_data,
  input  logic                       rx_dv,
  input  logic                       rx_er,

  input  logic [47:0]                local_mac,
  input  logic [31:0]                local_ip,
  input  logic [15:0]                local_port,
  output logic                       receiving,

  output logic                       frame_start,
  output logic                       payload_valid,
  output logic [7:0]                 payload_data,
  output logic                       payload_last,
  input  logic                       slot_free,
  input  logic                       slot_lost,
  output logic                       commit,
  output logic [10:0]                commit_length,

  output logic                       arp_request,
  output logic [47:0]                arp_mac,
  output logic [31:0]                arp_ip,
  input  logic                       arp_busy,

  output logic [47:0]                sender_mac,
  output logic [31:0]                sender_ip,
  output logic [15:0]                sender_port,

  output logic                       outcome_valid,
  output logic [3:0]                 outcome,

  input  logic [3:0]                 counter_select,
  output logic [15:0]                counter_value
);

  localparam logic [10:0] PAYLOAD_LAST = 11'(16'd41 + MAX_PAYLOAD);

  // input stage, the delimiter compares are made a cycle ahead
  logic [7:0] data;
  logic       dv;
  logic       er;
  logic       data_sfd;
  logic       data_preamble;

  always_ff @(posedge clk) begin
    data <= rx_data;
    data_sfd <= rx_data == 8'hd5;
    data_preamble <= rx_data == 8'h55;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dv <= 1'b0;
      er <= 1'b0;
    end else begin
      dv <= rx_dv;
      er <= rx_er;
    end

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, JUNK} state_t;

  state_t state;
  logic   sfd;
  logic   in_frame;
  logic   frame_end;
  logic   junk_end;

  assign sfd = dv && !er && data_sfd && (state == IDLE || state == PREAMBLE);
  assign in_frame = state == FRAME && dv;
  assign frame_end = state == FRAME && !dv;
  assign junk_end = !dv && (state == JUNK || state == PREAMBLE);
  assign receiving = state == FRAME;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (sfd)
            state <= FRAME;
          else if (dv && data_preamble && !er)
            state <= PREAMBLE;
          else if (dv)
            state <= JUNK;
        PREAMBLE:
          if (!dv)
            state <= IDLE;
          else if (sfd)
            state <= FRAME;
          else if (!data_preamble || er)
            state <= JUNK;
        FRAME:
          if (!dv)
            state <= IDLE;
        default:
          if (!dv)
            state <= IDLE;
      endcase

  // per-frame fields, cleared at the start frame delimiter, with the first
  // 64 byte positions also decoded one-hot
  logic [10:0] position;
  logic [63:0] at;
  logic [31:0] crc;
  logic        errored;
  logic        mac_ours;
  logic        mac_broadcast;
  logic        type_high;
  logic        is_ipv4;
  logic        is_arp;
  logic        header_bad;
  logic        fragment;
  logic        is_udp;
  logic        ip_ours;
  logic        port_ours;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic        udp_checksum_zero;
  logic [15:0] left;
  logic [2:0]  trailer;
  logic        counting;
  logic        datagram;
  logic        ip_header;
  logic        pseudo_header;
  logic        in_udp;
  logic        in_payload;
  logic        payload_end;
  logic        mac_window;
  logic        sender_mac_window;
  logic        sender_ip_window;
  logic        sender_port_window;
  logic        arp_window;
  logic        sha_window;
  logic        spa_window;
  logic        ip_window;
  logic        long_enough;
  logic        too_long;
  logic        length_ok;
  logic        have_slot;
  logic [16:0] ip_sum;
  logic [16:0] udp_sum;

  logic [7:0]  mac_byte;
  logic [1:0]  ip_index;
  logic [7:0]  ip_byte;
  logic [7:0]  arp_expected;
  logic [16:0] ip_term;
  logic [16:0] ip_add;
  logic [16:0] udp_add;

  assign mac_byte = local_mac[8 * (5 - position[2:0]) +: 8];
  assign ip_index = position[1:0] + 2'd2;
  assign ip_byte = local_ip[{~ip_index, 3'b000} +: 8];

  // ethernet, ipv4, lengths 6 and 4, request
  localparam logic [63:0] ARP_REQUEST = 64'h0001_0800_0604_0001;

  logic [2:0] arp_index;

  assign arp_index = position[2:0] - 3'd6;
  assign arp_expected = ARP_REQUEST[{~arp_index, 3'b000} +: 8];

  // ones' complement sums keep their carry for the next byte, and the
  // pseudo-header copy of the udp length is added after the datagram, where
  // the frame check sequence leaves time for the last carries
  assign ip_term = position[0] ? {9'd0, data} : {1'b0, data, 8'd0};
  assign ip_add = ip_header ? ip_term : 17'd0;
  assign udp_add = pseudo_header || in_udp && datagram ? ip_term
                 : in_udp && counting && trailer == 0 ? 17'(udp_length) : 17'd0;

  always_ff @(posedge clk)
    if (sfd) begin
      position <= '0;
      at <= 64'd1;
      crc <= '1;
      errored <= 1'b0;
      mac_ours <= 1'b1;
      mac_broadcast <= 1'b1;
      type_high <= 1'b0;
      is_ipv4 <= 1'b0;
      is_arp <= 1'b0;
      header_bad <= 1'b0;
      fragment <= 1'b0;
      is_udp <= 1'b0;
      ip_ours <= 1'b1;
      port_ours <= 1'b1;
      udp_checksum_zero <= 1'b1;
      left <= '0;
      trailer <= '0;
      counting <= 1'b0;
      datagram <= 1'b0;
      ip_header <= 1'b0;
      pseudo_header <= 1'b0;
      in_udp <= 1'b0;
      in_payload <= 1'b0;
      payload_end <= 1'b0;
      mac_window <= 1'b1;
      sender_mac_window <= 1'b0;
      sender_ip_window <= 1'b0;
      sender_port_window <= 1'b0;
      arp_window <= 1'b0;
      sha_window <= 1'b0;
      spa_window <= 1'b0;
      ip_window <= 1'b0;
      long_enough <= 1'b0;
      too_long <= 1'b0;
      length_ok <= 1'b0;
      have_slot <= 1'b0;
      ip_sum <= '0;
      udp_sum <= 17'd17;
    end else if (in_frame) begin
      if (position != '1)
        position <= position + 1'b1;
      at <= at << 1;
      crc <= crc32_byte(crc, data);
      if (er)
        errored <= 1'b1;
      if (at[63])
        long_enough <= 1'b1;
      if (position == MAX_FRAME)
        too_long <= 1'b1;

      // field windows, opened the byte before their first position
      if (at[5]) begin
        mac_window <= 1'b0;
        sender_mac_window <= 1'b1;
      end
      if (at[11])
        sender_mac_window <= 1'b0;
      if (at[25])
        sender_ip_window <= 1'b1;
      if (at[29])
        sender_ip_window <= 1'b0;
      if (at[33])
        sender_port_window <= 1'b1;
      if (at[35])
        sender_port_window <= 1'b0;
      if (at[13])
        arp_window <= 1'b1;
      if (at[21]) begin
        arp_window <= 1'b0;
        sha_window <= 1'b1;
      end
      if (at[27]) begin
        sha_window <= 1'b0;
        spa_window <= 1'b1;
      end
      if (at[31])
        spa_window <= 1'b0;
      if (at[29] && is_ipv4 || at[37] && is_arp)
        ip_window <= 1'b1;
      if (at[33] || at[41])
        ip_window <= 1'b0;

      // addresses
      if (mac_window) begin
        mac_ours <= mac_ours && data == mac_byte;
        mac_broadcast <= mac_broadcast && data == 8'hff;
      end
      if (ip_window)
        ip_ours <= ip_ours && data == ip_byte;

      // sender, kept with the payload for the answer
      if (sender_mac_window)
        sender_mac <= {sender_mac[39:0], data};
      if (sender_ip_window)
        sender_ip <= {sender_ip[23:0], data};
      if (sender_port_window)
        sender_port <= {sender_port[7:0], data};

      // ethertype
      if (at[12])
        type_high <= data == 8'h08;
      if (at[13]) begin
        is_ipv4 <= type_high && data == 8'h00;
        is_arp <= type_high && data == 8'h06;
      end

      // arp request header
      if (is_arp && arp_window && data != arp_expected)
        header_bad <= 1'b1;
      if (is_arp) begin
        if (sha_window)
          arp_mac <= {arp_mac[39:0], data};
        if (spa_window)
          arp_ip <= {arp_ip[23:0], data};
      end

      // ipv4 header
      if (is_ipv4 && at[14] && data != 8'h45)
        header_bad <= 1'b1;
      if (at[16])
        ip_total[15:8] <= data;
      if (at[17]) begin
        ip_total[7:0] <= data;
        left <= {ip_total[15:8], data} - 16'd4;
        datagram <= {ip_total[15:8], data} != 16'd4;
        counting <= 1'b1;
      end else if (counting) begin
        if (datagram) begin
          left <= left - 1'b1;
          datagram <= left != 1;
        end else if (trailer != 4)
          trailer <= trailer + 1'b1;
      end
      if (at[20] && data[5:0] != 0 || at[21] && data != 0)
        fragment <= 1'b1;
      if (at[23])
        is_udp <= data == 8'd17;
      if (at[13])
        ip_header <= 1'b1;
      if (at[25])
        pseudo_header <= 1'b1;
      if (at[33]) begin
        ip_header <= 1'b0;
        pseudo_header <= 1'b0;
      end
      ip_sum <= 17'(ip_sum[15:0]) + ip_add + 17'(ip_sum[16]);

      // udp header
      if (at[33])
        in_udp <= 1'b1;
      if (at[36])
        port_ours <= data == local_port[15:8];
      if (at[37])
        port_ours <= port_ours && data == local_port[7:0];
      if (at[38])
        udp_length[15:8] <= data;
      if (at[39])
        udp_length[7:0] <= data;
      if (at[40])
        length_ok <= {1'b0, udp_length} + 17'd20 == {1'b0, ip_total} && udp_length[15:3] != 0;
      if (at[40] || at[41])
        udp_checksum_zero <= udp_checksum_zero && data == 0;
      udp_sum <= 17'(udp_sum[15:0]) + udp_add + 17'(udp_sum[16]);

      if (at[41]) begin
        in_payload <= 1'b1;
        have_slot <= slot_free;
      end

      // an oversize frame must not write past the largest payload
      if (position == PAYLOAD_LAST)
        payload_end <= 1'b1;
    end

  // payload to the frame buffer
  assign frame_start = sfd;
  assign payload_valid = in_frame && in_payload && !payload_end && is_ipv4 && datagram && have_slot;
  assign payload_data = data;
  assign payload_last = payload_valid && left == 1;

  // the checks are taken at the end of the frame and ranked a cycle later,
  // so that a frame may follow at once
  logic end_error;
  logic end_runt;
  logic end_oversize;
  logic end_fcs;
  logic end_address;
  logic end_arp;
  logic end_arp_bad;
  logic end_arp_busy;
  logic end_other;
  logic end_ip_header;
  logic end_fragment;
  logic end_protocol;
  logic end_length;
  logic end_port;
  logic end_udp_checksum;
  logic end_busy;

  always_ff @(posedge clk)
    if (frame_end) begin
      end_error <= errored;
      end_runt <= !long_enough;
      end_oversize <= too_long;
      end_fcs <= crc != CRC_RESIDUE;
      end_address <= !mac_ours && !mac_broadcast;
      end_arp <= is_arp;
      end_arp_bad <= header_bad || !ip_ours;
      end_arp_busy <= arp_busy;
      end_other <= !is_ipv4;
      end_ip_header <= header_bad || ip_sum != 17'h0ffff;
      end_fragment <= fragment;
      end_protocol <= !is_udp || !ip_ours;
      end_length <= !length_ok || trailer != 4;
      end_port <= !port_ours;
      end_udp_checksum <= !udp_checksum_zero && udp_sum != 17'h0ffff;
      end_busy <= !have_slot || slot_lost;
    end

  // verdict, the first failed check names the counter
  logic [3:0] verdict;

  always_comb
    if (end_error)
      verdict = DROP_ERROR;
    else if (end_runt)
      verdict = DROP_RUNT;
    else if (end_oversize)
      verdict = DROP_OVERSIZE;
    else if (end_fcs)
      verdict = DROP_FCS;
    else if (end_address)
      verdict = DROP_ADDRESS;
    else if (end_arp)
      verdict = end_arp_bad ? DROP_PROTOCOL : end_arp_busy ? DROP_BUSY : ARP_ANSWERED;
    else if (end_other)
      verdict = DROP_PROTOCOL;
    else if (end_ip_header)
      verdict = DROP_IP_HEADER;
    else if (end_fragment)
      verdict = DROP_FRAGMENT;
    else if (end_protocol)
      verdict = DROP_PROTOCOL;
    else if (end_length)
      verdict = DROP_LENGTH;
    else if (end_port)
      verdict = DROP_PORT;
    else if (end_udp_checksum)
      verdict = DROP_UDP_CHECKSUM;
    else if (end_busy)
      verdict = DROP_BUSY;
    else
      verdict = FRAMES_GOOD;

  logic       ranking;
  logic       junk;
  logic       done;
  logic [3:0] result;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ranking <= 1'b0;
      junk <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else begin
      ranking <= frame_end;
      junk <= junk_end;
      done <= ranking || junk;
      result <= junk ? DROP_ERROR : verdict;
    end

  always_ff @(posedge clk)
    commit_length <= 11'(udp_length - 16'd8);

  assign outcome_valid = done;
  assign outcome = result;
  assign commit = done && result == FRAMES_GOOD;
  assign arp_request = done && result == ARP_ANSWERED;

  // counters in distributed ram, one update per frame through a shared
  // incrementer, cleared after reset
  logic [15:0] counts [16];
  logic        clearing;
  logic [3:0]  clear_index;
  logic        count_read;
  logic        count_write;
  logic [3:0]  count_index;
  logic [15:0] count_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
      count_read <= 1'b0;
      count_write <= 1'b0;
    end else begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 4'd15)
        clearing <= 1'b0;
      count_read <= done;
      count_write <= count_read;
    end

  always_ff @(posedge clk) begin
    if (done)
      count_index <= result;
    if (count_read)
      count_value <= counts[count_index] + 1'b1;
    if (clearing || count_write)
      counts[clearing ? clear_index : count_index] <= clearing ? 16'd0 : count_value;
    counter_value <= counts[counter_select];
  end

endmodule
