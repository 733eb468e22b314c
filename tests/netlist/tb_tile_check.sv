module tb_tile_check;
  logic        clk = 1'b0;
  logic [17:0] a, b;
  logic [35:0] unsigned_product, signed_product, unsigned_expected, signed_expected;
  logic [33:0] mixed_product, mixed_expected;
  logic [16:0] upper_bits, upper_expected;
  int          errors = 0;

  tile_check_netlist dut (.*);
  tile_check reference (
    .clk(clk), .a(a), .b(b), .unsigned_product(unsigned_expected), .signed_product(signed_expected),
    .mixed_product(mixed_expected), .upper_bits(upper_expected));

  initial begin
    for (int i = 0; i < 20000; i++) begin
      a = $urandom;
      b = $urandom;
      if (i < 4) begin
        a = i[0] ? 18'h20000 : 18'h1ffff;
        b = i[1] ? 18'h20000 : 18'h3ffff;
      end
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (unsigned_product !== unsigned_expected || signed_product !== signed_expected
          || mixed_product !== mixed_expected || upper_bits !== upper_expected) begin
        errors++;
        if (errors <= 5)
          $display("tile-check: %h * %h gave %h %h %h %h, RTL %h %h %h %h", a, b, unsigned_product,
                   signed_product, mixed_product, upper_bits, unsigned_expected, signed_expected,
                   mixed_expected, upper_expected);
      end
    end
    $display("tile-check: %0d errors in 20000 products", errors);
    $display("tile-check: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
  end
endmodule
