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

  localparam int ZEROS_WIDTH = $clog2(WIDTH + 1);

  // magnitude
  logic [WIDTH-1:0]       magnitude_1;
  logic                   sign_1;
  logic signed [11:0]     exp_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= n[WIDTH-1] ? -n : n;
    sign_1 <= n[WIDTH-1];
    exp_1 <= 12'($signed(k));
  end

  // leading zeros
  logic [ZEROS_WIDTH-1:0] zeros;
  logic [WIDTH-1:0]       magnitude_2;
  logic [ZEROS_WIDTH-1:0] zeros_2;
  logic                   zero_2;
  logic                   sign_2;
  logic signed [11:0]     exp_2;

  fp_lzc #(.WIDTH(WIDTH)) leading (.x(magnitude_1), .zeros(zeros));

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude_1;
    zeros_2 <= zeros;
    zero_2 <= magnitude_1 == 0;
    sign_2 <= sign_1;
    exp_2 <= exp_1;
  end

  // normalize
  logic [WIDTH-1:0]   normal_3;
  logic               zero_3;
  logic               sign_3;
  logic signed [11:0] exp_3;

  always_ff @(posedge clk) begin
    normal_3 <= magnitude_2 << zeros_2;
    zero_3 <= zero_2;
    sign_3 <= sign_2;
    exp_3 <= exp_2 - 12'($signed({1'b0, zeros_2}));
  end

  // round to nearest even and check the range
  // WIDTH - 1 is added with the rounding, and a carry out of the fraction raises the exponent
  logic [22:0] kept;
  logic        round_up;
  logic [34:0] rounded;
  logic        above, below;

  assign kept = normal_3[WIDTH-2 -: 23];
  assign round_up = normal_3[WIDTH-25] && (|normal_3[WIDTH-26:0] || kept[0]);
  assign rounded = {exp_3, kept} + {12'(WIDTH - 1), 22'd0, round_up};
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
