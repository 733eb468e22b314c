module tile_check (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] unsigned_product,
  output logic [35:0] signed_product,
  output logic [33:0] mixed_product,
  output logic [16:0] upper_bits
);

  // the settings of fp_mul18 that the pipeline uses
  fp_mul18 plain (.clk(clk), .a(a), .b(b), .p(unsigned_product));
  fp_mul18 #(.A_SIGNED(1'b1), .B_SIGNED(1'b1)) both (.clk(clk), .a(a), .b(b), .p(signed_product));
  fp_mul18 #(.A_SIGNED(1'b1), .WIDTH(34)) mixed (.clk(clk), .a(a), .b({1'b0, b[16:0]}), .p(mixed_product));
  fp_mul18 #(.LOW(17), .WIDTH(17)) upper (.clk(clk), .a({1'b0, a[16:0]}), .b({1'b0, b[16:0]}), .p(upper_bits));

endmodule
