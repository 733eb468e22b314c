`timescale 1ns / 1ps

module tb_xcheck;

  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic read_clk = 1'b0;
  logic address_clk = 1'b0;
  logic address_rst = 1'b1;
  logic rx_rst = 1'b1;
  logic tx_rst = 1'b1;
  logic read_rst = 1'b1;
  logic source_rst = 1'b1;
  logic checking = 1'b0;
  int   failures = 0;

  always #4.000 rx_clk = !rx_clk;
  always #4.001 tx_clk = !tx_clk;
  always #5.000 read_clk = !read_clk;
  always #10.000 address_clk = !address_clk;

  logic rx_tick, tx_tick, read_tick, address_tick;

  cdc_tick rx_ticker (.clk(rx_clk), .tick(rx_tick));
  cdc_tick tx_ticker (.clk(tx_clk), .tick(tx_tick));
  cdc_tick read_ticker (.clk(read_clk), .tick(read_tick));
  cdc_tick address_ticker (.clk(address_clk), .tick(address_tick));

  logic [3:0]  txd_rise;
  logic [3:0]  txd_fall;
  logic        txctl_rise;
  logic        txctl_fall;
  logic        slot_ready;
  logic [10:0] slot_length;
  logic [31:0] read_data;
  logic        read_held;
  logic        source_ready;
  logic        source_held;
  logic        outcome_valid;
  logic [3:0]  outcome;
  logic [15:0] counter_value;
  logic [15:0] tx_frames;
  logic        tx_length_error;
  logic        address_ready;

  eth_mac dut (
    .rx_clk, .rx_rst, .rx_tick, .rxd_rise(4'd0), .rxd_fall(4'd0), .rxctl_rise(1'b0), .rxctl_fall(1'b0),
    .tx_clk, .tx_rst, .tx_tick, .txd_rise, .txd_fall, .txctl_rise, .txctl_fall,
    .address_clk, .address_rst, .address_tick, .address_valid(1'b1), .address_ready,
    .address_mac(48'h02_53_44_00_00_01), .address_ip(32'hc0a8_01c8), .local_port(16'h5344),
    .read_clk, .read_rst, .read_tick, .slot_ready, .slot_length, .read_address(9'd0), .read_data, .release_slot(1'b0),
    .read_held,
    .source_clk(read_clk), .source_rst, .source_tick(read_tick), .source_valid(1'b0), .source_ready, .source_data(32'd0), .source_held,
    .outcome_valid, .outcome, .counter_select(4'd0), .counter_value, .tx_frames, .tx_length_error
  );

  // every control output must be known from the first edge after its reset,
  // tested by a reduction xor because $isunknown of a concatenation is wrong
  // in Icarus
  always @(posedge tx_clk)
    if (checking && (^{txd_rise, txd_fall, txctl_rise, txctl_fall, tx_frames, tx_length_error}) === 1'bx) begin
      if (failures == 0)
        $display("FAIL xcheck: unknown transmit output at %0t", $time);
      failures++;
    end

  always @(posedge read_clk)
    if (checking && (^{slot_ready, read_held, source_ready, source_held, address_ready}) === 1'bx) begin
      if (failures == 0)
        $display("FAIL xcheck: unknown read or source output at %0t", $time);
      failures++;
    end

  always @(posedge rx_clk)
    if (checking && (^{outcome_valid, outcome, counter_value}) === 1'bx) begin
      if (failures == 0)
        $display("FAIL xcheck: unknown receive output at %0t", $time);
      failures++;
    end

  initial begin
    #200;
    @(posedge rx_clk) rx_rst <= 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b0;
    @(posedge read_clk) begin
      read_rst <= 1'b0;
      source_rst <= 1'b0;
    end
    @(posedge address_clk) address_rst <= 1'b0;
    // the outcome counters are cleared by a walk over their sixteen words
    #200;
    checking = 1'b1;
    #20000;
    if (failures == 0)
      $display("ok   xcheck");
    else
      $display("FAIL xcheck: %0d unknown samples", failures);
    $finish;
  end

endmodule
