module fp_add
  import force_pipeline_pkg::*;
(
  input  logic                clk,
  input  logic [FP_WIDTH-1:0] a,
  input  logic [FP_WIDTH-1:0] b,
  output logic [FP_WIDTH-1:0] y,
  output logic                overflow
);

  // order by magnitude, zero below every other value
  logic [33:0]        key_a, key_b;
  logic               swap;

  assign key_a = a[23] ? {~a[33], a[32:0]} : 34'd0;
  assign key_b = b[23] ? {~b[33], b[32:0]} : 34'd0;
  assign swap = key_b > key_a;

  logic [FP_WIDTH-1:0] large_1;
  logic [23:0]         small_1;
  logic [9:0]          small_exp_1;
  logic                subtract_1;

  always_ff @(posedge clk) begin
    large_1 <= swap ? b : a;
    small_1 <= swap ? a[23:0] : b[23:0];
    small_exp_1 <= swap ? a[33:24] : b[33:24];
    subtract_1 <= a[34] ^ b[34];
  end

  // align the smaller operand, guard, round and sticky below its significand
  logic [11:0]         diff_1;
  logic [FP_WIDTH-1:0] large_2;
  logic [26:0]         aligned_2;
  logic                sticky_2;
  logic [2:0]          fine_2;
  logic                subtract_2;
  logic [26:0]         by_8, by_16;
  logic                sticky_by_8, sticky_by_16;

  assign diff_1 = 12'($signed(large_1[33:24])) - 12'($signed(small_exp_1));
  assign by_8 = diff_1[3] ? {small_1, 3'b000} >> 8 : {small_1, 3'b000};
  assign sticky_by_8 = diff_1[3] && small_1[4:0] != 0;
  assign by_16 = diff_1[4] ? by_8 >> 16 : by_8;
  assign sticky_by_16 = sticky_by_8 || (diff_1[4] && by_8[15:0] != 0);

  always_ff @(posedge clk) begin
    large_2 <= large_1;
    aligned_2 <= diff_1[11:5] != 0 ? 27'd0 : by_16;
    sticky_2 <= diff_1[11:5] != 0 ? small_1 != 0 : sticky_by_16;
    fine_2 <= diff_1[2:0];
    subtract_2 <= subtract_1;
  end

  logic [FP_WIDTH-1:0] large_3;
  logic [26:0]         aligned_3;
  logic                subtract_3;
  logic [26:0]         by_1, by_2, by_4;
  logic                sticky_by_1, sticky_by_2, sticky_by_4;

  assign by_1 = fine_2[0] ? aligned_2 >> 1 : aligned_2;
  assign sticky_by_1 = sticky_2 || (fine_2[0] && aligned_2[0]);
  assign by_2 = fine_2[1] ? by_1 >> 2 : by_1;
  assign sticky_by_2 = sticky_by_1 || (fine_2[1] && by_1[1:0] != 0);
  assign by_4 = fine_2[2] ? by_2 >> 4 : by_2;
  assign sticky_by_4 = sticky_by_2 || (fine_2[2] && by_2[3:0] != 0);

  always_ff @(posedge clk) begin
    large_3 <= large_2;
    aligned_3 <= {by_4[26:1], by_4[0] || sticky_by_4} ^ {27{subtract_2}};
    subtract_3 <= subtract_2;
  end

  // exact sum in the window, aligned_3 is already inverted for a subtraction
  logic [27:0]         sum_4;
  logic                sign_4;
  logic signed [11:0]  exp_4;

  always_ff @(posedge clk) begin
    sum_4 <= {1'b0, large_3[23:0], 3'b000} + {subtract_3, aligned_3} + 28'(subtract_3);
    sign_4 <= large_3[34];
    exp_4 <= 12'($signed(large_3[33:24]));
  end

  // normalize in steps of 16, 8, 4, 2 and 1, each taken when the bits it shifts out are zero
  logic                left_16, left_8;
  logic [27:0]         high_16, high_8;
  logic [27:0]         sum_5;
  logic [1:0]          coarse_5;
  logic                zero_5;
  logic                sign_5;
  logic signed [11:0]  exp_5;

  assign left_16 = sum_4[27:12] == 0;
  assign high_16 = left_16 ? sum_4 << 16 : sum_4;
  assign left_8 = high_16[27:20] == 0;
  assign high_8 = left_8 ? high_16 << 8 : high_16;

  always_ff @(posedge clk) begin
    sum_5 <= high_8;
    coarse_5 <= {left_16, left_8};
    zero_5 <= sum_4 == 0;
    sign_5 <= sign_4;
    exp_5 <= exp_4;
  end

  logic                left_4, left_2, left_1;
  logic [27:0]         high_4, high_2;
  logic [26:0]         high_1;
  logic [26:0]         normal_6;
  logic [2:0]          fine_6;
  logic                zero_6;
  logic                sign_6;
  logic signed [11:0]  exp_6;

  assign left_4 = sum_5[27:24] == 0;
  assign high_4 = left_4 ? sum_5 << 4 : sum_5;
  assign left_2 = high_4[27:26] == 0;
  assign high_2 = left_2 ? high_4 << 2 : high_4;
  assign left_1 = !high_2[27];
  assign high_1 = 27'(left_1 ? high_2 << 1 : high_2);

  always_ff @(posedge clk) begin
    normal_6 <= high_1;
    fine_6 <= {left_4, left_2, left_1};
    zero_6 <= zero_5;
    sign_6 <= sign_5;
    exp_6 <= exp_5 - 12'($signed({1'b0, coarse_5, 3'b000}));
  end

  // round to nearest even and check the range
  // the fine steps and the carry position of the window (1 - fine_6) are added to the
  // exponent together with the rounding, so a carry out of the fraction raises it too
  logic [11:0] exp_step;
  logic [34:0] rounded;
  logic        round_up;
  logic        above, below;

  always_comb
    case (fine_6)
      3'd0: exp_step = 12'd1;
      3'd1: exp_step = 12'd0;
      3'd2: exp_step = -12'd1;
      3'd3: exp_step = -12'd2;
      3'd4: exp_step = -12'd3;
      3'd5: exp_step = -12'd4;
      3'd6: exp_step = -12'd5;
      default: exp_step = -12'd6;
    endcase

  assign round_up = normal_6[3] && (|normal_6[2:0] || normal_6[4]);
  assign rounded = {exp_6, normal_6[26:4]} + {exp_step, 22'd0, round_up};
  assign above = !rounded[34] && rounded[33:32] != 2'b00;
  assign below = rounded[34] && rounded[33:32] != 2'b11;

  always_ff @(posedge clk) begin
    overflow <= !zero_6 && above;
    if (zero_6 || below)
      y <= '0;
    else if (above)
      y <= {sign_6, 10'h1ff, 24'hffffff};
    else
      y <= {sign_6, rounded[32:23], 1'b1, rounded[22:0]};
  end

endmodule
