module force_pipeline_square (
  input  logic        clk,
  input  logic [23:0] magnitude,
  output logic [47:0] square
);

  // 18 + 6 split: H^2 and H L in MULT18X18D, L^2 in LUTs
  logic [35:0] high;
  logic [23:0] middle;
  logic [11:0] low;
  logic [11:0] low_next;

  fp_mul18 high_tile (.clk(clk), .a(magnitude[23:6]), .b(magnitude[23:6]), .p(high));
  fp_mul18 #(.WIDTH(24)) middle_tile (.clk(clk), .a(magnitude[23:6]), .b(18'(magnitude[5:0])), .p(middle));
  fp_mul6x6 corner (.a(magnitude[5:0]), .b(magnitude[5:0]), .p(low_next));

  always_ff @(posedge clk)
    low <= low_next;

  always_ff @(posedge clk)
    square <= {high, low} + {17'd0, middle, 7'd0};

endmodule
