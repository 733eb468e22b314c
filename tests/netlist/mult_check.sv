module mult_check (
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic [17:0]        c,
  input  logic [17:0]        d,
  input  logic signed [17:0] e,
  output logic signed [47:0] signed_product,
  output logic [35:0]        unsigned_product,
  output logic signed [35:0] mixed_product
);

  assign signed_product = a * b;
  assign unsigned_product = c * d;
  assign mixed_product = e * $signed({1'b0, d[16:0]});

endmodule
