module event_counters (
  input  logic        clk,

  input  logic [7:0]  bump,
  input  logic        host_read,
  input  logic        host_write,
  input  logic [2:0]  host_index,
  input  logic [31:0] host_value,
  output logic [31:0] read_value
);

  // counters in distributed ram, one incrementer serving the lowest pending entry. A host read or write
  // takes the only port, so a service in that cycle goes back in the queue. A host write wins over every
  // bump of its counter that has not been served, including the bump of its own cycle.
  // A second bump of a counter still pending would be lost, but a bump waits at most eight cycles and
  // each counter counts at most one event a message.
  logic [31:0] count [8];
  logic [7:0]  pending, written, waiting, taken, missed;
  logic [2:0]  serve, lowest;
  logic        serving;
  logic [31:0] value, next;

  // kept through a reset of the domain, so they take their values only at configuration
  initial begin
    for (int i = 0; i < 8; i++)
      count[i] = '0;
    pending = '0;
    serving = 1'b0;
    serve = '0;
  end

  assign written = host_write ? 8'd1 << host_index : 8'd0;
  assign waiting = pending & ~written;
  assign value = count[host_read ? host_index : serve];
  assign next = value + 32'd1;

  // the host read leaves through a register, a cycle after its address
  always_ff @(posedge clk)
    read_value <= value;

  always_comb begin
    lowest = '0;
    for (int i = 7; i >= 0; i--)
      if (waiting[i])
        lowest = 3'(i);
  end

  assign taken = waiting != 0 ? 8'd1 << lowest : 8'd0;
  assign missed = serving && (host_write || host_read) ? 8'd1 << serve : 8'd0;

  always_ff @(posedge clk) begin
    pending <= ((waiting & ~taken) | bump | missed) & ~written;
    serving <= waiting != 0;
    serve <= lowest;
    if (host_write)
      count[host_index] <= host_value;
    else if (serving && !host_read)
      count[serve] <= next;
  end

endmodule
