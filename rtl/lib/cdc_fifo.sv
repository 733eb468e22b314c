module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 4,
  parameter bit BLOCK_RAM  = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_tick,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_held,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_tick,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_held
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic block_write, clear_write, block_read, clear_read;

  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_next;
  logic                full, write_fire, read_fire;

  logic [ADDR_WIDTH:0] read_gray_synced, write_gray_synced;

  cdc_reset reset_control (
    .clk_a   (write_clk),
    .rst_a   (write_rst),
    .tick_a  (write_tick),
    .block_a (block_write),
    .clear_a (clear_write),
    .clk_b   (read_clk),
    .rst_b   (read_rst),
    .tick_b  (read_tick),
    .block_b (block_read),
    .clear_b (clear_read)
  );

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  // write half
  assign full = write_gray == {~read_gray_synced[ADDR_WIDTH -: 2], read_gray_synced[ADDR_WIDTH-2:0]};
  assign write_ready = !full && !block_write;
  assign write_fire = write_valid && write_ready;
  assign write_held = block_write;

  // pointer synchronizers are never cleared, so a half sees the far pointer as soon as it runs.
  // they take one stage more than the reset control, so after a stopped clock restarts the
  // block always arrives no later than a pointer that changed after it
  cdc_sync #(.WIDTH(ADDR_WIDTH + 1), .STAGES(3)) read_gray_sync (
    .clk (write_clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_ff @(posedge write_clk)
    if (clear_write) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_fire) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end

  // read half
  assign read_valid = read_gray != write_gray_synced && !block_read;
  assign read_fire = read_valid && read_ready;
  assign read_next = read_pointer + read_fire;
  assign read_held = block_read;

  cdc_sync #(.WIDTH(ADDR_WIDTH + 1), .STAGES(3)) write_gray_sync (
    .clk (read_clk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always_ff @(posedge read_clk)
    if (clear_read) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
    end

  // storage, read a cycle ahead so read_data is valid with read_valid
  if (BLOCK_RAM) begin : block_storage
    (* ram_style = "block" *) logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk)
      if (write_fire)
        storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      read_data <= storage[read_next[ADDR_WIDTH-1:0]];
  end else begin : lut_storage
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk)
      if (write_fire)
        storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      read_data <= storage[read_next[ADDR_WIDTH-1:0]];
  end

endmodule
