`timescale 1ps/1ps

module tb_reset_monitor #(
  parameter string NAME = ""
) (
  input  logic       clk,
  input  logic       far_clk,
  input  logic       far_stopped,
  input  logic       block,
  input  logic       clear,
  input  logic       far_clear,
  input  logic [1:0] count,
  input  logic [1:0] far_count
);

  int errors = 0;
  int timeouts = 0;
  int releases = 0;
  int edges = 0;
  int odd_edge = 0;
  int timeout_edges = 0;
  logic block_last = 1'b1;
  logic clear_last = 1'b1;
  logic odd_last = 1'b0;
  logic far_cleared = 1'b1;

  function automatic logic [1:0] generation(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s side %s", $time, NAME, message);
  endtask

  always @(posedge far_clk)
    if (far_clear)
      far_cleared = 1'b1;

  // the far count is read in its own domain, where it is exact
  always @(posedge clk) begin
    edges++;
    if (block && !block_last)
      far_cleared = 1'b0;
    if (!block && block_last) begin
      releases++;
      if (!far_cleared)
        fail("released before the far half was cleared");
    end

    if (count[0] != count[1] && !odd_last)
      odd_edge = edges;
    if (clear && !clear_last && generation(far_count) == generation(count) - 2'd1) begin
      timeouts++;
      timeout_edges = edges - odd_edge;
      if (!far_stopped)
        fail($sformatf("cleared by time-out after %0d edges while the far clock runs", timeout_edges));
    end

    block_last = block;
    clear_last = clear;
    odd_last = count[0] != count[1];
  end

endmodule

module tb_cdc_reset #(
  parameter int SLOW_TRIALS    = 40,
  parameter int STOPPED_TRIALS = 8
);

  int seed;

  // a at 125 MHz, b at 2.5 MHz as the slowest rxc, c at random rates and stopped at times
  logic a_clk, b_clk, c_clk;
  logic c_run = 1'b1;
  logic a_request = 1'b1;
  logic b_request = 1'b1;
  logic c_request = 1'b1;
  logic a_rst, b_rst, c_rst;
  logic a_tick, b_tick, c_tick;

  tb_clock #(.OFFSET(1), .START_PS(8000), .MIN_PS(8000), .MAX_PS(8000)) a_clock (.run(1'b1), .clk(a_clk));
  tb_clock #(.OFFSET(2), .START_PS(400000), .MIN_PS(399000), .MAX_PS(400000)) b_clock (.run(1'b1), .clk(b_clk));
  tb_clock #(.OFFSET(3), .START_PS(11111), .MIN_PS(4000), .MAX_PS(16000)) c_clock (.run(c_run), .clk(c_clk));

  reset_sync #(.HOLD_LOG2(2)) a_reset (.clk(a_clk), .request(a_request), .reset(a_rst));
  reset_sync #(.HOLD_LOG2(2)) b_reset (.clk(b_clk), .request(b_request), .reset(b_rst));
  reset_sync #(.HOLD_LOG2(2)) c_reset (.clk(c_clk), .request(c_request), .reset(c_rst));

  // the library's own tick period, and one tick of a shared by both crossings
  cdc_tick a_ticker (.clk(a_clk), .tick(a_tick));
  cdc_tick b_ticker (.clk(b_clk), .tick(b_tick));
  cdc_tick c_ticker (.clk(c_clk), .tick(c_tick));

  logic slow_block_a, slow_clear_a, slow_block_b, slow_clear_b;
  logic stopped_block_a, stopped_clear_a, stopped_block_c, stopped_clear_c;

  cdc_reset slow (
    .clk_a   (a_clk),
    .rst_a   (a_rst),
    .tick_a  (a_tick),
    .block_a (slow_block_a),
    .clear_a (slow_clear_a),
    .clk_b   (b_clk),
    .rst_b   (b_rst),
    .tick_b  (b_tick),
    .block_b (slow_block_b),
    .clear_b (slow_clear_b)
  );

  cdc_reset stopped (
    .clk_a   (a_clk),
    .rst_a   (a_rst),
    .tick_a  (a_tick),
    .block_a (stopped_block_a),
    .clear_a (stopped_clear_a),
    .clk_b   (c_clk),
    .rst_b   (c_rst),
    .tick_b  (c_tick),
    .block_b (stopped_block_c),
    .clear_b (stopped_clear_c)
  );

  // protocol monitors, one per side
  tb_reset_monitor #(.NAME("slow a")) slow_a_monitor (
    .clk(a_clk), .far_clk(b_clk), .far_stopped(1'b0),
    .block(slow_block_a), .clear(slow_clear_a), .far_clear(slow_clear_b),
    .count(slow.count_a), .far_count(slow.count_b)
  );

  tb_reset_monitor #(.NAME("slow b")) slow_b_monitor (
    .clk(b_clk), .far_clk(a_clk), .far_stopped(1'b0),
    .block(slow_block_b), .clear(slow_clear_b), .far_clear(slow_clear_a),
    .count(slow.count_b), .far_count(slow.count_a)
  );

  tb_reset_monitor #(.NAME("stopped a")) stopped_a_monitor (
    .clk(a_clk), .far_clk(c_clk), .far_stopped(!c_run),
    .block(stopped_block_a), .clear(stopped_clear_a), .far_clear(stopped_clear_c),
    .count(stopped.count_a), .far_count(stopped.count_b)
  );

  tb_reset_monitor #(.NAME("stopped c")) stopped_c_monitor (
    .clk(c_clk), .far_clk(a_clk), .far_stopped(1'b0),
    .block(stopped_block_c), .clear(stopped_clear_c), .far_clear(stopped_clear_a),
    .count(stopped.count_b), .far_count(stopped.count_a)
  );

  int errors = 0;
  int event_seed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic longint pick(input longint low, input longint high);
    return low + longint'($unsigned($random(event_seed))) % (high - low + 1);
  endfunction

  function automatic logic all_released();
    return !slow_block_a && !slow_block_b && !stopped_block_a && !stopped_block_c;
  endfunction

  // tick period of domain a, from the spacing of its ticks
  int tick_period = 0;
  int a_edges = 0;
  int last_tick_edge = -1;

  always @(posedge a_clk) begin
    a_edges++;
    if (a_tick) begin
      if (last_tick_edge >= 0) begin
        if (tick_period != 0 && a_edges - last_tick_edge != tick_period)
          fail($sformatf("tick spacing %0d after %0d", a_edges - last_tick_edge, tick_period));
        tick_period = a_edges - last_tick_edge;
      end
      last_tick_edge = a_edges;
    end
  end

  task automatic wait_released(input string after);
    int start;
    start = a_edges;
    while (!all_released() && a_edges - start < 200_000)
      @(posedge a_clk);
    if (!all_released())
      fail($sformatf("crossings still blocked 200000 edges after %s", after));
  endtask

  int timeout_low = 0;
  int timeout_high = 0;
  int shortest = 1 << 30;
  int longest = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    event_seed = seed * 13 + 11;

    #(pick(1_000_000, 2_000_000)) a_request = 1'b0;
    b_request = 1'b0;
    c_request = 1'b0;
    wait_released("power-up");
    while (tick_period == 0)
      @(posedge a_clk);
    timeout_low = 3 * tick_period + 1;
    timeout_high = 4 * tick_period;

    // resets with every clock running, where no side may time out
    repeat (SLOW_TRIALS) begin
      #(pick(0, 8 * 4 * longint'(tick_period) * 1000));
      if (pick(0, 3) == 0) begin
        b_request = 1'b1;
        #(pick(1_000, 4_000_000)) b_request = 1'b0;
      end else begin
        a_request = 1'b1;
        #(pick(1_000, 4_000_000)) a_request = 1'b0;
      end
      wait_released("a reset with every clock running");
    end

    // a reset of a while c is stopped: the a side of that crossing must time out alone
    repeat (STOPPED_TRIALS) begin
      int timeouts_before, start;
      #(pick(0, 8 * 4 * longint'(tick_period) * 1000));
      c_run = 1'b0;
      #(pick(10_000, 100_000));
      timeouts_before = stopped_a_monitor.timeouts;
      a_request = 1'b1;
      #(pick(1_000, 200_000)) a_request = 1'b0;

      start = a_edges;
      while (stopped_a_monitor.timeouts == timeouts_before && a_edges - start < 8 * tick_period)
        @(posedge a_clk);
      if (stopped_a_monitor.timeouts == timeouts_before)
        fail("no time-out with the far clock stopped");
      else begin
        if (stopped_a_monitor.timeout_edges < timeout_low || stopped_a_monitor.timeout_edges > timeout_high)
          fail($sformatf("time-out after %0d edges, outside %0d to %0d", stopped_a_monitor.timeout_edges,
                         timeout_low, timeout_high));
        if (stopped_a_monitor.timeout_edges < shortest)
          shortest = stopped_a_monitor.timeout_edges;
        if (stopped_a_monitor.timeout_edges > longest)
          longest = stopped_a_monitor.timeout_edges;
      end

      // the crossing to b shares the tick and must not wait for c
      start = a_edges;
      while ((slow_block_a || slow_block_b) && a_edges - start < 200_000)
        @(posedge a_clk);
      if (slow_block_a || slow_block_b)
        fail("crossing to b still blocked while only c is stopped");
      repeat (2 * tick_period)
        @(posedge a_clk);
      if (!stopped_block_a || !stopped_clear_a)
        fail("a side released or not cleared while c is stopped");

      c_run = 1'b1;
      wait_released("c restarted");
    end

    if (slow_a_monitor.timeouts + slow_b_monitor.timeouts + stopped_c_monitor.timeouts != 0)
      fail("time-out with the far clock running");
    errors += slow_a_monitor.errors + slow_b_monitor.errors + stopped_a_monitor.errors + stopped_c_monitor.errors;

    $display("cdc_reset seed %0d: tick period %0d, time-outs %0d in %0d to %0d edges (bound %0d to %0d), releases %0d %0d %0d %0d",
             seed, tick_period, stopped_a_monitor.timeouts, shortest, longest, timeout_low, timeout_high,
             slow_a_monitor.releases, slow_b_monitor.releases, stopped_a_monitor.releases, stopped_c_monitor.releases);
    if (errors != 0)
      $fatal(1, "cdc_reset seed %0d: %0d errors", seed, errors);
    $display("PASS cdc_reset seed %0d", seed);
    $finish;
  end

endmodule
