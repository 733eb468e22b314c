`timescale 1ns / 1ps

module tb_mgmt_four_state;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [48:0] request_data = '0;
  logic        answer_valid;
  logic        answer_ready = 1'b0;
  logic [33:0] answer_data;
  logic        flash_ready;
  logic        counts_valid = 1'b0;
  logic        counts_ready;
  logic [31:0] counts = '0;
  logic [3:0]  soft_reset;
  logic        link_gigabit;
  logic        address_valid;
  logic [47:0] address_mac;
  logic [31:0] address_ip;
  logic [15:0] local_port;
  logic        phy_reset, mdc, mdio_out, mdio_drive;
  logic        flash_clock, flash_select;
  logic [3:0]  flash_out, flash_drive;
  logic [2:0]  leds;

  mgmt #(
    .PHY_RESET_CYCLES  (200),
    .PHY_START_CYCLES  (300),
    .POLL_CYCLES       (2000),
    .MDC_DIVIDE        (4),
    .SOFT_RESET_DELAY  (50),
    .SOFT_RESET_CYCLES (100),
    .ADDRESS_DELAY     (100),
    .ACTIVITY_CYCLES   (100)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_data     (request_data),
    .answer_valid     (answer_valid),
    .answer_ready     (answer_ready),
    .answer_data      (answer_data),
    .flash_valid      (1'b0),
    .flash_ready      (flash_ready),
    .flash_data       (32'd0),
    .counts_valid     (counts_valid),
    .counts_ready     (counts_ready),
    .counts           (counts),
    .plls_locked      (1'b1),
    .rx_clock_present (1'b1),
    .domain_resets    (4'd0),
    .soft_reset       (soft_reset),
    .link_gigabit     (link_gigabit),
    .address_valid    (address_valid),
    .address_ready    (1'b1),
    .address_mac      (address_mac),
    .address_ip       (address_ip),
    .local_port       (local_port),
    .phy_reset        (phy_reset),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_drive       (mdio_drive),
    .mdio_in          (1'b1),
    .flash_clock      (flash_clock),
    .flash_select     (flash_select),
    .flash_out        (flash_out),
    .flash_drive      (flash_drive),
    .flash_in         (4'd0),
    .leds             (leds)
  );

  always #10 clk = !clk;

  int errors = 0;
  int reads = 0;

  // outputs that the control domains and the pins see
  logic [105:0] outputs;
  assign outputs = {request_ready, answer_valid, flash_ready, soft_reset, link_gigabit, address_valid, address_mac,
                    address_ip,
                    phy_reset, mdc, mdio_out, mdio_drive, flash_clock, flash_select, flash_out, flash_drive,
                    leds};

  always @(posedge clk)
    if (!rst && $isunknown(outputs)) begin
      errors++;
      if (errors < 10)
        $display("mgmt four-state: unknown output %b at %0t", outputs, $time);
    end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [33:0] answer);
    request_data <= {write, address, value};
    request_valid <= 1'b1;
    answer_ready <= 1'b1;
    do @(posedge clk); while (!(answer_valid && answer_ready));
    answer = answer_data;
    request_valid <= 1'b0;
    answer_ready <= 1'b0;
    @(posedge clk);
  endtask

  task automatic expect_known(input logic [15:0] address, input logic [33:0] answer);
    reads++;
    if ($isunknown(answer)) begin
      errors++;
      $display("mgmt four-state: unknown answer %h to address %h", answer, address);
    end
  endtask

  logic [15:0] addresses [29] = '{16'h000, 16'h001, 16'h010, 16'h011, 16'h012, 16'h040, 16'h041, 16'h042,
                                  16'h043, 16'h050, 16'h051, 16'h052, 16'h056, 16'h060, 16'h061, 16'h062,
                                  16'h063, 16'h064, 16'h070, 16'h071, 16'h072, 16'h073, 16'h074, 16'h005,
                                  16'h053, 16'h07F, 16'h099, 16'h0C1, 16'h003};
  logic [33:0] answer;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // every register read from the first cycle after reset, then after increments and writes
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], 32'd0, answer);
      expect_known(addresses[i], answer);
    end
    counts <= 32'h0102_0304;
    counts_valid <= 1'b1;
    @(posedge clk);
    while (counts_ready !== 1'b1)
      @(posedge clk);
    counts_valid <= 1'b0;
    access(1'b1, 16'h051, 32'h0000_0010, answer);
    expect_known(16'h051, answer);
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], 32'd0, answer);
      expect_known(addresses[i], answer);
    end
    access(1'b0, 16'h050, 32'd0, answer);
    if (answer !== {2'd0, 32'd1}) begin
      errors++;
      $display("mgmt four-state: RX_FRAMES %h", answer);
    end

    repeat (2000) @(posedge clk);
    $display("mgmt four-state: %0d reads, %0d errors", reads, errors);
    if (errors == 0)
      $display("mgmt four-state: passed");
    $finish;
  end

endmodule
