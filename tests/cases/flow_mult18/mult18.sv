module mult18 (
  input  logic clk,
  input  logic a_in,
  input  logic b_in,
  output logic q
);

  logic [17:0] a, b;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    a <= {a[16:0], a_in};
    b <= {b[16:0], b_in};
    product <= a * b;
    q <= ^product;
  end

endmodule
