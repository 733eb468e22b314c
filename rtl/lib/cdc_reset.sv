module cdc_reset (
  input  logic clk_a,
  input  logic rst_a,
  input  logic tick_a,
  output logic block_a,
  output logic clear_a,

  input  logic clk_b,
  input  logic rst_b,
  input  logic tick_b,
  output logic block_b,
  output logic clear_b
);

  logic [1:0] count_a, count_b;

  cdc_reset_side side_a (
    .clk       (clk_a),
    .rst       (rst_a),
    .tick      (tick_a),
    .far_count (count_b),
    .far_rst   (rst_b),
    .count     (count_a),
    .block     (block_a),
    .clear     (clear_a)
  );

  cdc_reset_side side_b (
    .clk       (clk_b),
    .rst       (rst_b),
    .tick      (tick_b),
    .far_count (count_a),
    .far_rst   (rst_a),
    .count     (count_b),
    .block     (block_b),
    .clear     (clear_b)
  );

endmodule
