module force_pipeline_pointer #(
  parameter int LENGTH = 16
) (
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] pointer
);

  // the increment is written as gates to keep the counter out of a carry chain
  function automatic logic [3:0] increment(logic [3:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 4; i++) begin
      increment[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pointer <= 4'd0;
    else if (pointer == 4'(LENGTH - 1))
      pointer <= 4'd0;
    else
      pointer <= increment(pointer);

endmodule
