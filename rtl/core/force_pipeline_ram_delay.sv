module force_pipeline_ram_delay #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [3:0]       pointer,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // write and read share the pointer, so the read returns the entry one period old and the
  // delay is the pointer period plus one. the read is the old data, which the async read of
  // distributed RAM gives without a bypass
  logic [WIDTH-1:0] memory [16];

  always_ff @(posedge clk) begin
    memory[pointer] <= d;
    q <= memory[pointer];
  end

endmodule
