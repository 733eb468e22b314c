module tb_bram_check;
  logic        clk = 0;
  logic [13:0] write_address, read_address;
  logic        write_enable;
  logic [3:0]  byte_enable;
  logic [35:0] write_data;
  logic [35:0] wide_data, wide_netlist;
  logic [17:0] half_data, half_netlist, port_data, port_netlist;
  logic [8:0]  byte_data, byte_netlist;
  logic        bit_data, bit_netlist;
  int          errors = 0;

  bram_check rtl (.*);

  bram_check_netlist netlist (
    .clk, .write_address, .read_address, .write_enable, .byte_enable, .write_data,
    .wide_data (wide_netlist), .half_data (half_netlist), .byte_data (byte_netlist), .bit_data (bit_netlist),
    .port_data (port_netlist)
  );

  // addresses in a small range for the first half, so that reads meet the writes of the cycle before
  initial begin
    write_address = '0;
    read_address = 14'd1;
    write_enable = 1'b0;
    byte_enable = '0;
    write_data = '0;
    for (int i = 0; i < 40000; i++) begin
      #5 clk = 1;
      #1;
      if (i > 0 && {wide_data, half_data, byte_data, bit_data, port_data}
                   !== {wide_netlist, half_netlist, byte_netlist, bit_netlist, port_netlist}) begin
        errors++;
        if (errors <= 5)
          $display("bram-check: cycle %0d rtl %h %h %h %h %h netlist %h %h %h %h %h", i, wide_data, half_data,
                   byte_data, bit_data, port_data, wide_netlist, half_netlist, byte_netlist, bit_netlist,
                   port_netlist);
      end
      write_address = 14'($urandom_range(0, i < 20000 ? 63 : 16383));
      read_address = {write_address[13:6], 6'($urandom_range(0, 63))};
      write_enable = $urandom_range(0, 3) != 0;
      byte_enable = 4'($urandom);
      write_data = {$urandom, 4'($urandom)};
      #4 clk = 0;
    end
    $display("bram-check: %0d errors in 40000 cycles", errors);
    $display("bram-check: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
  end
endmodule
