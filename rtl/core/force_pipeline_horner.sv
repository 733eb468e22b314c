module force_pipeline_horner (
  input  logic        clk,
  input  logic [35:0] upper,
  input  logic [23:0] a1,
  input  logic [34:0] a0,
  input  logic [16:0] t,
  output logic [27:0] h0,
  output logic [7:0]  exponent
);

  // a1 is taken three cycles and a0 with the exponent five cycles after a3 and a2
  logic signed [17:0] t_signed;

  assign t_signed = {1'b0, t};

  // a3 t
  logic signed [33:0] a3_t;
  logic [19:0]        a2_1;
  logic [16:0]        t_1, t_2, t_3, t_4;

  fp_mul18 #(.A_SIGNED(1'b1), .WIDTH(34)) a3_t_tile (.clk(clk), .a(18'($signed(upper[15:0]))), .b(t_signed), .p(a3_t));

  always_ff @(posedge clk) begin
    a2_1 <= upper[35:16];
    t_1 <= t;
  end

  // h2
  logic signed [20:0] h2;

  always_ff @(posedge clk) begin
    h2 <= 21'($signed(a2_1)) + 21'(a3_t >>> 17);
    t_2 <= t_1;
  end

  // h2 t in two tiles: the low 17 bits unsigned, the top 4 bits signed
  logic [16:0]        h2_t_low;
  logic signed [21:0] h2_t_high;
  logic signed [17:0] t_2_signed;

  assign t_2_signed = {1'b0, t_2};

  fp_mul18 #(.LOW(17), .WIDTH(17)) h2_t_low_tile (.clk(clk), .a({1'b0, h2[16:0]}), .b(t_2_signed), .p(h2_t_low));
  fp_mul18 #(.A_SIGNED(1'b1), .WIDTH(22)) h2_t_high_tile (
    .clk(clk), .a(18'($signed(h2[20:17]))), .b(t_2_signed), .p(h2_t_high));

  always_ff @(posedge clk)
    t_3 <= t_2;

  // h1, the third term enters through bit 0 of the partial sum
  // so that synthesis builds two carry chains rather than a carry-save row of LUTs in front of one
  logic signed [24:0] h1;
  logic [24:0]        h1_partial;

  assign h1_partial = 25'($signed(a1)) + 25'(h2_t_high);

  always_ff @(posedge clk) begin
    h1 <= {h1_partial[24:1], 1'b0} + {8'd0, h2_t_low} + 25'(h1_partial[0]);
    t_4 <= t_3;
  end

  // h1 t in two tiles: the low 17 bits unsigned, the top 8 bits signed
  logic [16:0]        h1_t_low;
  logic signed [25:0] h1_t_high;
  logic signed [17:0] t_4_signed;

  assign t_4_signed = {1'b0, t_4};

  fp_mul18 #(.LOW(17), .WIDTH(17)) h1_t_low_tile (.clk(clk), .a({1'b0, h1[16:0]}), .b(t_4_signed), .p(h1_t_low));
  fp_mul18 #(.A_SIGNED(1'b1), .WIDTH(26)) h1_t_high_tile (
    .clk(clk), .a(18'($signed(h1[24:17]))), .b(t_4_signed), .p(h1_t_high));

  // h0, split as h1
  logic [27:0] h0_partial;

  assign h0_partial = 28'($signed(a0[26:0])) + 28'(h1_t_high);

  always_ff @(posedge clk) begin
    h0 <= {h0_partial[27:1], 1'b0} + {11'd0, h1_t_low} + 28'(h0_partial[0]);
    exponent <= a0[34:27];
  end

endmodule
