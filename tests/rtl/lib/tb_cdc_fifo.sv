`timescale 1ps/1ps

module tb_cdc_fifo #(
  parameter int EVENTS = 300
);

  int seed;

  localparam int WIDTH = 40;

  logic write_clk, read_clk;
  logic write_run = 1'b1;
  logic read_run = 1'b1;
  logic write_request = 1'b1;
  logic read_request = 1'b1;
  logic write_rst, read_rst;
  logic write_valid = 1'b0;
  logic read_ready = 1'b0;
  logic write_ready, write_held, read_valid, read_held;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;
  logic write_offer, read_take;

  // the user logic on each side sits in its own domain's reset
  assign write_offer = write_valid && !write_rst;
  assign read_take = read_ready && !read_rst;

  tb_clock #(.OFFSET(1), .START_PS(8000)) write_clock (.run(write_run), .clk(write_clk));
  tb_clock #(.OFFSET(2), .START_PS(11111)) read_clock (.run(read_run), .clk(read_clk));

  reset_sync #(.HOLD_LOG2(2)) write_reset (.clk(write_clk), .request(write_request), .reset(write_rst));
  reset_sync #(.HOLD_LOG2(2)) read_reset (.clk(read_clk), .request(read_request), .reset(read_rst));

  // time-out after 49 to 64 edges
  logic write_tick, read_tick;

  cdc_tick #(.PERIOD_LOG2(4)) write_ticker (.clk(write_clk), .tick(write_tick));
  cdc_tick #(.PERIOD_LOG2(4)) read_ticker (.clk(read_clk), .tick(read_tick));

  cdc_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(3)) dut (
    .write_clk   (write_clk),
    .write_rst   (write_rst),
    .write_tick  (write_tick),
    .write_valid (write_offer),
    .write_ready (write_ready),
    .write_data  (write_data),
    .write_held  (write_held),
    .read_clk    (read_clk),
    .read_rst    (read_rst),
    .read_tick   (read_tick),
    .read_valid  (read_valid),
    .read_ready  (read_take),
    .read_data   (read_data),
    .read_held   (read_held)
  );

  function automatic logic [WIDTH-1:0] pattern(input int sequence_number);
    return {sequence_number[19:0], ~sequence_number[19:0]};
  endfunction

  // scoreboard
  longint accept_time [int];
  longint last_clear = -1;
  int next_sequence = 0;
  int last_received = -1;
  int received = 0;
  int lost = 0;
  int errors = 0;
  int last_choice = -1;
  longint last_choice_time = 0;
  int first_writes = 0;
  int first_reads = 0;
  int read_releases = 0;
  int first_read_attempts = 0;
  int draining = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s (last disturbance %0d at %0t)", $time, message, last_choice, last_choice_time);
  endtask

  // write side
  int write_seed;
  logic write_held_last = 1'b1;
  logic write_rst_last = 1'b1;
  logic clear_last = 1'b0;
  int write_live_cycles = 0;
  int read_rst_seen = 0;
  int write_rst_held = 0;

  always @(posedge write_clk) begin
    if (dut.clear_write && !clear_last)
      last_clear = $time;
    clear_last = dut.clear_write;

    write_rst_held = write_rst ? write_rst_held + 1 : 0;
    if (write_rst_held > 4 && write_ready)
      fail("write port ready while the write domain is in reset");
    read_rst_seen = read_rst ? read_rst_seen + 1 : 0;
    if (read_rst_seen > 4 && write_ready)
      fail("write port ready while the read domain is in reset");

    if (write_offer && write_ready) begin
      if (write_data != pattern(next_sequence))
        fail("testbench drove a wrong word");
      accept_time[next_sequence] = $time;
      if (write_held_last)
        first_writes++;
      next_sequence++;
    end

    write_live_cycles = write_held ? 0 : write_live_cycles + 1;
    write_data <= pattern(next_sequence);
    if (draining != 0)
      write_valid <= 1'b0;
    else if (write_held || write_live_cycles < 2 || (write_rst_last && !write_rst))
      write_valid <= 1'b1;
    else
      write_valid <= ($unsigned($random(write_seed)) % 10) < 8;
    write_held_last = write_held;
    write_rst_last = write_rst;
  end

  // read side
  int read_seed;
  logic read_held_last = 1'b1;
  int read_live_cycles = 0;
  int write_rst_seen = 0;
  int read_rst_held = 0;
  int sequence_number;

  // a reader whose clock restarts can still take a word that is already in its synchronizers
  int read_edges_after_restart = 0;

  always @(posedge read_run)
    read_edges_after_restart = 0;

  always @(posedge read_clk) begin
    read_edges_after_restart++;

    read_rst_held = read_rst ? read_rst_held + 1 : 0;
    if (read_rst_held > 4 && read_valid)
      fail("read port valid while the read domain is in reset");
    write_rst_seen = write_rst ? write_rst_seen + 1 : 0;
    if (write_rst_seen > 4 && read_valid)
      fail("read port valid while the write domain is in reset");

    if (read_valid && read_take) begin
      sequence_number = int'(read_data[WIDTH-1 -: 20]);
      if (read_data != pattern(sequence_number))
        fail($sformatf("invented word %h", read_data));
      else if (sequence_number >= next_sequence || !accept_time.exists(sequence_number))
        fail($sformatf("word %0d received but never written", sequence_number));
      else if (sequence_number <= last_received)
        fail($sformatf("word %0d received after word %0d", sequence_number, last_received));
      else begin
        if (accept_time[sequence_number] <= last_clear && read_edges_after_restart > 3)
          fail($sformatf("word %0d written before a clear and received after it", sequence_number));
        if (sequence_number > last_received + 1) begin
          if (accept_time[sequence_number - 1] > last_clear)
            fail($sformatf("words %0d to %0d lost without a clear", last_received + 1, sequence_number - 1));
          lost += sequence_number - last_received - 1;
        end
      end
      if (read_held_last)
        first_reads++;
      last_received = sequence_number;
      received++;
    end

    if (read_held_last && !read_held) begin
      read_releases++;
      if (read_take)
        first_read_attempts++;
    end

    read_live_cycles = read_held ? 0 : read_live_cycles + 1;
    if (read_held || read_live_cycles < 2 || draining != 0)
      read_ready <= 1'b1;
    else
      read_ready <= ($unsigned($random(read_seed)) % 10) < 7;
    read_held_last = read_held;
  end

  // disturbances
  int event_seed;
  int count [8];

  function automatic longint pick(input longint low, input longint high);
    return low + longint'($unsigned($random(event_seed))) % (high - low + 1);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    write_seed = seed * 31 + 5;
    read_seed = seed * 17 + 3;
    event_seed = seed * 13 + 11;
    #(pick(100_000, 400_000)) write_request = 1'b0;
    #(pick(0, 300_000)) read_request = 1'b0;

    repeat (EVENTS) begin
      int choice;
      #(pick(1_000_000, 20_000_000));
      choice = int'(pick(0, 7));
      count[choice]++;
      last_choice = choice;
      last_choice_time = $time;
      case (choice)
        0: begin
          write_request = 1'b1;
          #(pick(1_000, 3_000_000)) write_request = 1'b0;
        end
        1: begin
          read_request = 1'b1;
          #(pick(1_000, 3_000_000)) read_request = 1'b0;
        end
        2: begin
          write_request = 1'b1;
          write_run = 1'b0;
          #(pick(100_000, 10_000_000)) write_run = 1'b1;
          #(pick(0, 200_000)) write_request = 1'b0;
        end
        3: begin
          read_request = 1'b1;
          read_run = 1'b0;
          #(pick(100_000, 10_000_000)) read_run = 1'b1;
          #(pick(0, 200_000)) read_request = 1'b0;
        end
        4: begin
          write_run = 1'b0;
          #(pick(100_000, 10_000_000)) write_run = 1'b1;
        end
        5: begin
          read_run = 1'b0;
          #(pick(100_000, 10_000_000)) read_run = 1'b1;
        end
        6: begin
          write_run = 1'b0;
          #(pick(10_000, 1_000_000)) read_request = 1'b1;
          #(pick(1_000, 3_000_000)) read_request = 1'b0;
          #(pick(10_000, 5_000_000)) write_run = 1'b1;
        end
        default: begin
          read_run = 1'b0;
          #(pick(10_000, 1_000_000)) write_request = 1'b1;
          #(pick(1_000, 3_000_000)) write_request = 1'b0;
          #(pick(10_000, 5_000_000)) read_run = 1'b1;
        end
      endcase
    end

    // drain with no more resets, then every word after the last clear must be in
    #(20_000_000) draining = 1;
    #(20_000_000);
    if (next_sequence > 0 && last_received < next_sequence - 1
        && accept_time[next_sequence - 1] > last_clear)
      fail($sformatf("words %0d to %0d never arrived", last_received + 1, next_sequence - 1));
    if (first_writes == 0)
      fail("no write in the first cycle after a release");
    if (read_releases == 0 || first_read_attempts != read_releases)
      fail($sformatf("read attempted in the first cycle of %0d of %0d releases", first_read_attempts, read_releases));
    if (received < next_sequence / 2)
      fail($sformatf("only %0d of %0d words arrived", received, next_sequence));

    $display("cdc_fifo seed %0d: %0d written, %0d received, %0d flushed, first-cycle writes %0d, reads %0d of %0d releases",
             seed, next_sequence, received, next_sequence - received, first_writes, first_reads, read_releases);
    $display("events: write reset %0d, read reset %0d, write stop with reset %0d, read stop with reset %0d, write stop %0d, read stop %0d, read reset in write stop %0d, write reset in read stop %0d",
             count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]);
    if (errors != 0)
      $fatal(1, "cdc_fifo seed %0d: %0d errors", seed, errors);
    $display("PASS cdc_fifo seed %0d", seed);
    $finish;
  end

endmodule
