module four_state;
  logic clk = 0;
  logic rst = 0;

  logic [2:0]  pipe_valid = 0, pipe_write = 0, pipe_home_end = 0, pipe_drain = 0;
  logic [5:0]  pipe_tag = 0, pipe_home_end_tag = 0;
  logic [38:0] pipe_address = 0;
  logic [74:0] pipe_cx = 0, pipe_cy = 0, pipe_cz = 0;
  logic [23:0] pipe_drain_id = 0;
  logic [5:0]  credit_return;
  logic        claim_valid = 0;
  logic [1:0]  claim_group = 0, claim_tag = 0;
  logic [12:0] claim_address = 0;
  logic [11:0] tag_free;
  logic        drain_done;
  logic [7:0]  drain_done_id;
  logic        clear = 0, flag_clear = 0, busy, protocol_error;
  logic        readout_request_valid = 0, readout_request_ready, readout_valid, readout_ready = 1, readout_last;
  logic [6:0]  readout_slot = 0;
  logic [12:0] readout_address;
  logic [107:0] readout_data;
  logic        preload_valid = 0, preload_ready;
  logic [12:0] preload_address = 0;
  logic [107:0] preload_data = 0;

  force_cache dut (.*);

  always #5 clk = ~clk;

  int unknown = 0;
  int checked = 0;
  bit watching;

  // outputs settle after the rising edge, so they are looked at on the falling one
  always @(negedge clk) if (watching) begin
    checked++;
    if ($isunknown({credit_return, tag_free, drain_done, busy, protocol_error,
                    readout_request_ready, readout_valid, preload_ready})) begin
      if (unknown < 10) $display("  unknown control output at %0t: credit_return %b tag_free %b drain_done %b busy %b protocol_error %b readout_request_ready %b readout_valid %b preload_ready %b",
                                 $time, credit_return, tag_free, drain_done, busy, protocol_error,
                                 readout_request_ready, readout_valid, preload_ready);
      unknown++;
    end
    if (drain_done === 1'b1 && $isunknown(drain_done_id)) begin
      $display("  unknown drain_done_id at %0t", $time);
      unknown++;
    end
    if (readout_valid === 1'b1 && $isunknown({readout_address, readout_data, readout_last})) begin
      $display("  unknown readout entry at %0t", $time);
      unknown++;
    end
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  int taken = 0;
  always @(posedge clk) if (readout_valid === 1'b1 && readout_ready) taken++;

  initial begin
    watching = 0;
    #2 rst = 1;
    #1 watching = 1;
    step(4);
    rst = 0;
    step(1);
    while (busy !== 1'b0 && checked < 3000) step(1);

    // one home atom, two partners, a preload, a drain and a readout
    claim_valid = 1; claim_group = 1; claim_tag = 2; claim_address = 13'd130;
    step(1);
    claim_valid = 0;
    pipe_valid = 3'b010; pipe_write = 3'b010; pipe_tag = 6'b10_0000; pipe_address = 39'(13'd131) << 13;
    pipe_cx = 75'(25'd1000) << 25; pipe_cy = 75'(25'h1fffff0) << 25; pipe_cz = 75'(25'd7) << 25;
    step(1);
    pipe_address = 39'(13'd139) << 13;
    step(1);
    pipe_valid = 0; pipe_write = 0;
    pipe_home_end = 3'b010; pipe_home_end_tag = 6'b10_0000;
    preload_valid = 1; preload_address = 13'd132; preload_data = {36'd3, 36'd2, 36'd1};
    step(1);
    pipe_home_end = 0;
    while (preload_ready !== 1'b1) step(1);
    step(1);
    preload_valid = 0;
    step(20);
    pipe_drain = 3'b111; pipe_drain_id = {8'd9, 8'd9, 8'd9};
    step(1);
    pipe_drain = 0;
    while (drain_done !== 1'b1 && checked < 5000) step(1);
    readout_request_valid = 1; readout_slot = 7'd2;
    while (readout_request_ready !== 1'b1) step(1);
    step(1);
    readout_request_valid = 0;
    step(600);

    if (taken != 64) begin
      $display("  readout gave %0d entries", taken);
      unknown++;
    end
    if (unknown == 0 && checked > 1500) $display("PASS four_state: no unknown output in %0d cycles", checked);
    else $display("FAIL four_state: %0d unknown outputs in %0d cycles", unknown, checked);
    $finish;
  end
endmodule
