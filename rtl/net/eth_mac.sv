module eth_mac (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_tick,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rxctl_rise,
  input  logic        rxctl_fall,

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_tick,
  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        txctl_rise,
  output logic        txctl_fall,

  input  logic        address_clk,
  input  logic        address_rst,
  input  logic        address_tick,
  input  logic        address_valid,
  output logic        address_ready,
  input  logic [47:0] address_mac,
  input  logic [31:0] address_ip,
  input  logic [15:0] local_port,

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
  output logic        read_held,

  input  logic        source_clk,
  input  logic        source_rst,
  input  logic        source_tick,
  input  logic        source_valid,
  output logic        source_ready,
  input  logic [31:0] source_data,
  output logic        source_held,

  output logic        outcome_valid,
  output logic [3:0]  outcome,
  input  logic [3:0]  counter_select,
  output logic [15:0] counter_value,
  output logic [15:0] tx_frames,
  output logic        tx_length_error
);

  // local addresses, one word held on address_clk and copied by each side between frames. The word
  // changes only when both handshakes are idle, so it is settled before either toggle arrives.
  logic        rx_address_ready, tx_address_ready, rx_address_held, tx_address_held;
  logic        rx_address_valid, tx_address_valid;
  logic [1:0]  rx_address_unused, tx_address_unused;
  logic        address_again, address_offer;
  logic [79:0] address_word;
  logic [47:0] rx_mac, tx_mac;
  logic [31:0] rx_ip, tx_ip;
  logic        receiving, sending, rx_address_open, tx_address_open;

  assign rx_address_open = !receiving;
  assign tx_address_open = !sending;
  assign address_ready = rx_address_ready && tx_address_ready;
  assign address_offer = address_valid || address_again;

  // a crossing reset can lose the word in flight, so the word held is sent again
  always_ff @(posedge address_clk or posedge address_rst)
    if (address_rst)
      address_again <= 1'b0;
    else if (rx_address_held || tx_address_held)
      address_again <= 1'b1;
    else if (address_ready)
      address_again <= 1'b0;

  always_ff @(posedge address_clk)
    if (address_valid && address_ready)
      address_word <= {address_mac, address_ip};

  cdc_handshake #(.WIDTH(1)) rx_address_crossing (
    .source_clk(address_clk), .source_rst(address_rst), .source_tick(address_tick),
    .source_valid(address_offer && tx_address_ready), .source_ready(rx_address_ready), .source_data(1'b0),
    .source_held(rx_address_held),
    .destination_clk(rx_clk), .destination_rst(rx_rst), .destination_tick(rx_tick),
    .destination_valid(rx_address_valid), .destination_ready(rx_address_open), .destination_data(rx_address_unused[0]),
    .destination_held(rx_address_unused[1])
  );

  cdc_handshake #(.WIDTH(1)) tx_address_crossing (
    .source_clk(address_clk), .source_rst(address_rst), .source_tick(address_tick),
    .source_valid(address_offer && rx_address_ready), .source_ready(tx_address_ready), .source_data(1'b0),
    .source_held(tx_address_held),
    .destination_clk(tx_clk), .destination_rst(tx_rst), .destination_tick(tx_tick),
    .destination_valid(tx_address_valid), .destination_ready(tx_address_open), .destination_data(tx_address_unused[0]),
    .destination_held(tx_address_unused[1])
  );

  // the copies keep their address through a reset of their own domain
  always_ff @(posedge rx_clk)
    if (rx_address_valid && rx_address_open)
      {rx_mac, rx_ip} <= address_word;

  always_ff @(posedge tx_clk)
    if (tx_address_valid && tx_address_open)
      {tx_mac, tx_ip} <= address_word;

  // receive
  logic [7:0]  rx_data;
  logic        rx_dv;
  logic        rx_er;
  logic        frame_start;
  logic        payload_valid;
  logic [7:0]  payload_data;
  logic        payload_last;
  logic        space;
  logic        lost;
  logic        commit;
  logic [10:0] commit_length;
  logic        arp_request;
  logic        arp_ready;
  logic [47:0] arp_request_mac;
  logic [31:0] arp_request_ip;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [15:0] sender_port;

  rgmii_rx rgmii_rx (
    .clk(rx_clk), .rst(rx_rst),
    .rxd_rise, .rxd_fall, .rxctl_rise, .rxctl_fall,
    .data(rx_data), .dv(rx_dv), .er(rx_er)
  );

  eth_rx eth_rx (
    .clk(rx_clk), .rst(rx_rst),
    .rx_data, .rx_dv, .rx_er,
    .local_mac(rx_mac), .local_ip(rx_ip), .local_port, .receiving,
    .frame_start, .payload_valid, .payload_data, .payload_last,
    .slot_free(space), .slot_lost(lost), .commit, .commit_length,
    .arp_request, .arp_mac(arp_request_mac), .arp_ip(arp_request_ip), .arp_busy(!arp_ready),
    .sender_mac, .sender_ip, .sender_port,
    .outcome_valid, .outcome,
    .counter_select, .counter_value
  );

  rx_frame_buffer rx_frame_buffer (
    .write_clk(rx_clk), .write_rst(rx_rst), .write_tick(rx_tick),
    .frame_start, .payload_valid, .payload_data, .payload_last,
    .space, .lost, .commit, .commit_length,
    .commit_mac(sender_mac), .commit_ip(sender_ip), .commit_port(sender_port),
    .read_clk, .read_rst, .read_tick, .slot_ready, .slot_length, .slot_mac, .slot_ip, .slot_port,
    .read_address, .read_data, .release_slot, .read_held
  );

  // arp request, answered once the transmitter is free
  logic        arp_source_held;
  logic        arp_destination_held;
  logic        arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_done;

  cdc_handshake #(.WIDTH(80)) arp_crossing (
    .source_clk(rx_clk), .source_rst(rx_rst), .source_tick(rx_tick),
    .source_valid(arp_request), .source_ready(arp_ready), .source_data({arp_request_mac, arp_request_ip}),
    .source_held(arp_source_held),
    .destination_clk(tx_clk), .destination_rst(tx_rst), .destination_tick(tx_tick),
    .destination_valid(arp_pending), .destination_ready(arp_done), .destination_data({arp_mac, arp_ip}),
    .destination_held(arp_destination_held)
  );

  // transmit payload requests
  logic        request_valid;
  logic        request_ready;
  logic [31:0] request_data;
  logic        request_held;

  cdc_fifo #(.WIDTH(32), .ADDR_WIDTH(4)) source_crossing (
    .write_clk(source_clk), .write_rst(source_rst), .write_tick(source_tick),
    .write_valid(source_valid), .write_ready(source_ready), .write_data(source_data), .write_held(source_held),
    .read_clk(tx_clk), .read_rst(tx_rst), .read_tick(tx_tick),
    .read_valid(request_valid), .read_ready(request_ready), .read_data(request_data), .read_held(request_held)
  );

  // transmit
  logic [7:0] tx_data;
  logic       tx_en;
  logic       tx_er;

  eth_tx eth_tx (
    .clk(tx_clk), .rst(tx_rst),
    .local_mac(tx_mac), .local_ip(tx_ip), .local_port, .sending,
    .source_valid(request_valid), .source_ready(request_ready), .source_data(request_data),
    .source_held(request_held),
    .arp_pending, .arp_mac, .arp_ip, .arp_done,
    .tx_data, .tx_en, .tx_er,
    .frames_sent(tx_frames), .length_error(tx_length_error)
  );

  rgmii_tx rgmii_tx (
    .clk(tx_clk), .rst(tx_rst),
    .data(tx_data), .en(tx_en), .er(tx_er),
    .txd_rise, .txd_fall, .txctl_rise, .txctl_fall
  );

endmodule
