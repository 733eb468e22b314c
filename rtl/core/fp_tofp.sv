module fp_tofp
  import force_pipeline_pkg::*;
#(
  parameter int WIDTH = 28,
  parameter int SCALE_WIDTH = 8
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       n,
  input  logic [SCALE_WIDTH-1:0] k,
  output logic [FP_WIDTH-1:0]    y,
  output logic                   overflow
);

  // magnitude
  logic [WIDTH-1:0]       magnitude_1;
  logic                   sign_1;
  logic signed [11:0]     exp_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= n[WIDTH-1] ? -n : n;
    sign_1 <= n[WIDTH-1];
    exp_1 <= 12'($signed(k));
  end

  // normalize in steps of 16, 8, 4, 2 and 1, each taken when the bits it shifts out are zero
  logic                   left_16, left_8;
  logic [WIDTH-1:0]       high_16, high_8;
  logic [WIDTH-1:0]       magnitude_2;
  logic [1:0]             coarse_2;
  logic                   zero_2;
  logic                   sign_2;
  logic signed [11:0]     exp_2;

  assign left_16 = magnitude_1[WIDTH-1 -: 16] == 0;
  assign high_16 = left_16 ? magnitude_1 << 16 : magnitude_1;
  assign left_8 = high_16[WIDTH-1 -: 8] == 0;
  assign high_8 = left_8 ? high_16 << 8 : high_16;

  always_ff @(posedge clk) begin
    magnitude_2 <= high_8;
    coarse_2 <= {left_16, left_8};
    zero_2 <= magnitude_1 == 0;
    sign_2 <= sign_1;
    exp_2 <= exp_1;
  end

  logic               left_4, left_2, left_1;
  logic [WIDTH-1:0]   high_4, high_2, high_1;
  logic [WIDTH-1:0]   normal_3;
  logic [2:0]         fine_3;
  logic               zero_3;
  logic               sign_3;
  logic signed [11:0] exp_3;

  assign left_4 = magnitude_2[WIDTH-1 -: 4] == 0;
  assign high_4 = left_4 ? magnitude_2 << 4 : magnitude_2;
  assign left_2 = high_4[WIDTH-1 -: 2] == 0;
  assign high_2 = left_2 ? high_4 << 2 : high_4;
  assign left_1 = !high_2[WIDTH-1];
  assign high_1 = left_1 ? high_2 << 1 : high_2;

  always_ff @(posedge clk) begin
    normal_3 <= high_1;
    fine_3 <= {left_4, left_2, left_1};
    zero_3 <= zero_2;
    sign_3 <= sign_2;
    exp_3 <= exp_2 - 12'($signed({1'b0, coarse_2, 3'b000}));
  end

  // exponent addend WIDTH - 1 - fine_3, a table so that it stays out of the carry chains
  logic [7:0][11:0] steps;

  for (genvar fine = 0; fine < 8; fine++) begin : exponent_steps
    assign steps[fine] = 12'(WIDTH - 1 - fine);
  end

  // round to nearest even and check the range
  // the exponent addend rides with the rounding, and a carry out of the fraction raises the exponent
  logic [22:0] kept;
  logic        round_up;
  logic [34:0] rounded;
  logic        above, below;

  assign kept = normal_3[WIDTH-2 -: 23];
  assign round_up = normal_3[WIDTH-25] && (|normal_3[WIDTH-26:0] || kept[0]);
  assign rounded = {exp_3, kept} + {steps[fine_3], 22'd0, round_up};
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
