module fp_mul24 (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] p
);

  // 18 + 6 tiling: three MULT18X18D and the 6 x 6 corner in LUTs
  logic [35:0] high;
  logic [23:0] middle_a;
  logic [23:0] middle_b;
  logic [11:0] low;
  logic [11:0] low_next;

  fp_mul18 high_tile (.clk(clk), .a(a[23:6]), .b(b[23:6]), .p(high));
  fp_mul18 #(.WIDTH(24)) middle_a_tile (.clk(clk), .a(a[23:6]), .b(18'(b[5:0])), .p(middle_a));
  fp_mul18 #(.WIDTH(24)) middle_b_tile (.clk(clk), .a(18'(a[5:0])), .b(b[23:6]), .p(middle_b));
  fp_mul6x6 corner (.a(a[5:0]), .b(b[5:0]), .p(low_next));

  always_ff @(posedge clk)
    low <= low_next;

  logic [24:0] middle;

  assign middle = 25'(middle_a) + 25'(middle_b);

  always_ff @(posedge clk)
    p <= {high, low} + {17'd0, middle, 6'd0};

endmodule
