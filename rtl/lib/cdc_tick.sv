module cdc_tick #(
  parameter int PERIOD_LOG2 = 8
) (
  input  logic clk,
  output logic tick
);

  logic [PERIOD_LOG2-1:0] count;

  // no domain reset, because a crossing side must still time out while its own domain is held in reset
  initial begin
    count = '0;
    tick  = 1'b0;
  end

  always_ff @(posedge clk) begin
    count <= count + 1'b1;
    tick  <= &count;
  end

endmodule
