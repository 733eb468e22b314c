module tb_mult_check;
  logic signed [23:0] a, b;
  logic [17:0]        c, d;
  logic signed [17:0] e;
  logic signed [47:0] signed_product;
  logic [35:0]        unsigned_product;
  logic signed [35:0] mixed_product;
  int                 errors = 0;

  mult_check dut (.*);

  initial begin
    for (int i = 0; i < 20000; i++) begin
      a = $urandom;
      b = $urandom;
      c = $urandom;
      d = $urandom;
      e = $urandom;
      if (i < 4) begin
        a = i[0] ? 24'h800000 : 24'h7fffff;
        b = i[1] ? 24'h800000 : 24'h7fffff;
        c = '1;
        d = '1;
        e = i[0] ? 18'h20000 : 18'h1ffff;
      end
      #1;
      if (signed_product !== a * b || unsigned_product !== c * d || mixed_product !== e * $signed({1'b0, d[16:0]})) begin
        errors++;
        if (errors <= 5)
          $display("mult-check: %h * %h gave %h", a, b, signed_product);
      end
    end
    $display("mult-check: %0d errors in 20000 products", errors);
    $display("mult-check: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
  end
endmodule
