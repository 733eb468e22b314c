module force_pipeline_contrib
  import force_pipeline_pkg::*;
(
  input  logic                clk,
  input  logic [FP_WIDTH-1:0] fr,
  input  logic [2:0][23:0]    magnitude,
  input  logic [2:0]          negative,
  input  logic [11:0]         force_shift,
  output logic [2:0][24:0]    c,
  output logic                saturated
);

  localparam logic [24:0] LIMIT = 25'h0ffffff;

  // right shift n = 23 - e - G, common to the three axes
  logic signed [12:0] shift_1;
  logic               zero_1;

  always_ff @(posedge clk) begin
    shift_1 <= 13'sd23 - 13'($signed(fr[33:24])) - 13'($signed(force_shift));
    zero_1 <= !fr[23];
  end

  // n < 0 saturates every nonzero product, n > 48 leaves nothing after rounding, both as bit tests
  logic       all_saturate_2, all_zero_2;
  logic [5:0] shift_2;

  always_ff @(posedge clk) begin
    all_saturate_2 <= shift_1[12];
    all_zero_2 <= zero_1 || (!shift_1[12] && (|shift_1[11:6] || (&shift_1[5:4] && |shift_1[3:0])));
    shift_2 <= shift_1[5:0];
  end

  logic       all_saturate_3, all_zero_3;
  logic [2:0] fine_3;
  logic       all_saturate_4, all_zero_4;

  always_ff @(posedge clk) begin
    all_saturate_3 <= all_saturate_2;
    all_zero_3 <= all_zero_2;
    fine_3 <= shift_2[2:0];
    all_saturate_4 <= all_saturate_3;
    all_zero_4 <= all_zero_3;
  end

  logic [2:0] saturate;

  for (genvar axis = 0; axis < 3; axis++) begin : axes

    // m |d|
    logic [47:0] product;

    fp_mul24 vector (.clk(clk), .a(fr[23:0]), .b(magnitude[axis]), .p(product));

    logic sign_1, sign_2, sign_3, sign_4;
    logic nonzero_1, nonzero_2, nonzero_3, nonzero_4;

    always_ff @(posedge clk) begin
      sign_1 <= fr[34] ^ negative[axis];
      nonzero_1 <= |magnitude[axis];
      sign_2 <= sign_1;
      nonzero_2 <= nonzero_1;
      sign_3 <= sign_2;
      nonzero_3 <= nonzero_2;
      sign_4 <= sign_3;
      nonzero_4 <= nonzero_3;
    end

    // shift {P, 0} in two steps, bit 0 of the result is the rounding bit
    logic [48:0] extended;
    logic [48:0] by_32;
    logic [39:0] by_16;
    logic [31:0] coarse;
    logic        upper;
    logic [31:0] coarse_3;
    logic        upper_3;

    // bits at 32 and above after the coarse step end above the result whatever the fine step
    assign extended = {product, 1'b0};
    assign by_32 = shift_2[5] ? extended >> 32 : extended;
    assign by_16 = 40'(shift_2[4] ? by_32 >> 16 : by_32);
    assign coarse = 32'(shift_2[3] ? by_16 >> 8 : by_16);
    assign upper = shift_2[5:3] == 3'd0 ? |extended[48:32]
                 : shift_2[5:3] == 3'd1 ? |extended[48:40]
                 : shift_2[5:3] == 3'd2 && extended[48];

    always_ff @(posedge clk) begin
      coarse_3 <= coarse;
      upper_3 <= upper;
    end

    // fine step on the 25 bits that are kept, the sign is applied on the way to the register
    logic [27:0] by_4;
    logic [25:0] by_2;
    logic [24:0] shifted;
    logic [6:0]  above;
    logic [23:0] kept_4;
    logic        round_4, high_4;

    assign by_4 = 28'(fine_3[2] ? coarse_3 >> 4 : coarse_3);
    assign by_2 = 26'(fine_3[1] ? by_4 >> 2 : by_4);
    assign shifted = 25'(fine_3[0] ? by_2 >> 1 : by_2);

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : bits_above
      assign above[bit_index] = coarse_3[25 + bit_index] && 3'(bit_index) >= fine_3;
    end

    always_ff @(posedge clk) begin
      kept_4 <= shifted[24:1] ^ {24{sign_3}};
      round_4 <= shifted[0] ^ sign_3;
      high_4 <= upper_3 || |above;
    end

    // round half away from zero on the magnitude, kept_4 and round_4 already carry the sign
    logic [24:0] signed_value;
    logic        all_ones;

    assign all_ones = &(kept_4 ^ {24{sign_4}});
    assign saturate[axis] = nonzero_4 && !all_zero_4 && (all_saturate_4 || high_4 || (all_ones && (round_4 ^ sign_4)));
    assign signed_value = {sign_4, kept_4} + {24'd0, round_4};

    always_ff @(posedge clk)
      if (all_zero_4 || !nonzero_4)
        c[axis] <= '0;
      else if (saturate[axis])
        c[axis] <= sign_4 ? -LIMIT : LIMIT;
      else
        c[axis] <= signed_value;
  end

  always_ff @(posedge clk)
    saturated <= |saturate;

endmodule
