module fp_mul
  import force_pipeline_pkg::*;
(
  input  logic                clk,
  input  logic [FP_WIDTH-1:0] a,
  input  logic [FP_WIDTH-1:0] b,
  output logic [FP_WIDTH-1:0] y,
  output logic                overflow
);

  // significand product
  logic [47:0] product;

  fp_mul24 significand (.clk(clk), .a(a[23:0]), .b(b[23:0]), .p(product));

  // sign and exponent alongside
  logic              sign_1, sign_2, sign_3;
  logic              zero_1, zero_2, zero_3;
  logic signed [11:0] exp_1, exp_2, exp_3;

  always_ff @(posedge clk) begin
    sign_1 <= a[34] ^ b[34];
    zero_1 <= !a[23] || !b[23];
    exp_1 <= 12'($signed(a[33:24])) + 12'($signed(b[33:24]));

    sign_2 <= sign_1;
    zero_2 <= zero_1;
    exp_2 <= exp_1;
  end

  // normalize by one bit, the exponent step is added with the rounding
  logic [22:0] fraction_3;
  logic        step_3;
  logic        round_up_3;

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    zero_3 <= zero_2;
    exp_3 <= exp_2;
    step_3 <= product[47];
    if (product[47]) begin
      fraction_3 <= product[46:24];
      round_up_3 <= product[23] && (|product[22:0] || product[24]);
    end else begin
      fraction_3 <= product[45:23];
      round_up_3 <= product[22] && (|product[21:0] || product[23]);
    end
  end

  // round to nearest even and check the range
  // exponent and fraction are added as one word, so a carry out of the fraction raises the exponent
  logic [34:0] rounded;
  logic        above, below;

  assign rounded = {exp_3, fraction_3} + {11'd0, step_3, 22'd0, round_up_3};
  assign above = !rounded[34] && rounded[33:32] != 2'b00;
  assign below = rounded[34] && rounded[33:32] != 2'b11;

  always_ff @(posedge clk) begin
    overflow <= !zero_3 && above;
    if (zero_3 || below)
      y <= '0;
    else if (above)
      y <= {sign_3, 10'h1ff, 24'hffffff};
    else
      y <= {sign_3, rounded[32:23], 1'b1, rounded[22:0]};
  end

endmodule
