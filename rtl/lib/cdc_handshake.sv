module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_tick,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_held,

  input  logic             destination_clk,
  input  logic             destination_rst,
  input  logic             destination_tick,
  output logic             destination_valid,
  input  logic             destination_ready,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_held
);

  logic block_source, clear_source, block_destination, clear_destination;

  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] held_data;
  logic             source_fire, destination_fire;

  logic request_synced, acknowledge_synced;

  cdc_reset reset_control (
    .clk_a   (source_clk),
    .rst_a   (source_rst),
    .tick_a  (source_tick),
    .block_a (block_source),
    .clear_a (clear_source),
    .clk_b   (destination_clk),
    .rst_b   (destination_rst),
    .tick_b  (destination_tick),
    .block_b (block_destination),
    .clear_b (clear_destination)
  );

  // source half
  assign source_ready = request == acknowledge_synced && !block_source;
  assign source_fire = source_valid && source_ready;
  assign source_held = block_source;

  // toggle synchronizers are never cleared and take one stage more than the reset control,
  // as the fifo pointers do
  cdc_sync #(.STAGES(3)) acknowledge_sync (
    .clk (source_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge source_clk)
    if (clear_source)
      request <= 1'b0;
    else if (source_fire)
      request <= !request;

  // never cleared, because a destination whose clock was stopped can still take the pending word
  always_ff @(posedge source_clk)
    if (source_fire)
      held_data <= source_data;

  // destination half
  assign destination_valid = request_synced != acknowledge && !block_destination;
  assign destination_fire = destination_valid && destination_ready;
  assign destination_held = block_destination;

  // held_data is stable from before the toggle until the acknowledgement returns
  assign destination_data = held_data;

  cdc_sync #(.STAGES(3)) request_sync (
    .clk (destination_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge destination_clk)
    if (clear_destination)
      acknowledge <= 1'b0;
    else if (destination_fire)
      acknowledge <= !acknowledge;

endmodule
