module cdc_reset_side (
  input  logic       clk,
  input  logic       rst,
  input  logic       tick,
  input  logic [1:0] far_count,
  input  logic       far_rst,
  output logic [1:0] count,
  output logic       block,
  output logic       clear
);

  // odd generation: half blocked, even: half cleared or running
  logic       live;
  logic [1:0] wait_count;
  logic [1:0] far_count_synced;
  logic       far_running, own_running;

  // no domain reset here, so the state survives either side's reset and starts from its power-up value
  initial begin
    count      = 2'b00;
    live       = 1'b0;
    clear      = 1'b1;
    wait_count = '0;
  end

  // the resets cross as running levels, so every synchronizer bit powers up at zero
  cdc_sync #(.WIDTH(4)) far_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({far_count, !far_rst, !rst}),
    .q   ({far_count_synced, far_running, own_running})
  );

  // generation compare, in gray
  logic [1:0] next_count;
  logic       odd, ahead, same;

  assign next_count = {count[0], !count[1]};
  assign odd        = count[1] ^ count[0];
  assign ahead      = far_count_synced == next_count;
  assign same       = far_count_synced == count;

  // wait_count counts domain ticks until the half is cleared and clock edges after that, so the
  // time-out fires on the fourth tick, three to four tick periods after the count turns odd
  logic timed_out;

  assign timed_out = &wait_count && tick;

  // sequence
  logic advance, start_clear, go_live;

  always_comb begin
    advance     = 1'b0;
    start_clear = 1'b0;
    go_live     = 1'b0;
    if (live)
      advance = ahead || !own_running || !far_running;
    else if (odd) begin
      // a stopped far clock counts as blocked once the time-out fires, but the count waits for the far side
      start_clear = !clear && (same || ahead || timed_out);
      advance     = clear && wait_count[1] && (same || ahead);
    end else if (ahead)
      advance = 1'b1;
    else
      go_live = same && own_running && far_running;
  end

  always_ff @(posedge clk) begin
    if (advance)
      count <= next_count;

    if (advance || start_clear)
      wait_count <= '0;
    else if ((clear || tick) && !(&wait_count))
      wait_count <= wait_count + 1'b1;

    if (advance)
      live <= 1'b0;
    else if (go_live)
      live <= 1'b1;

    if (start_clear)
      clear <= 1'b1;
    else if (go_live)
      clear <= 1'b0;
  end

  assign block = !live || ahead || !far_running || !own_running;

endmodule
