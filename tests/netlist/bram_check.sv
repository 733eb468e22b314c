module bram_check (
  input  logic        clk,
  input  logic [13:0] write_address,
  input  logic [13:0] read_address,
  input  logic        write_enable,
  input  logic [3:0]  byte_enable,
  input  logic [35:0] write_data,
  output logic [35:0] wide_data,
  output logic [17:0] half_data,
  output logic [8:0]  byte_data,
  output logic        bit_data,
  output logic [17:0] port_data
);

  (* ram_style = "block" *) logic [35:0] wide [512];
  (* ram_style = "block" *) logic [17:0] half [1024];
  (* ram_style = "block" *) logic [8:0]  bytes [2048];
  (* ram_style = "block" *) logic        bits [16384];
  (* ram_style = "block" *) logic [17:0] port [1024];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      if (write_enable && byte_enable[i])
        wide[write_address[8:0]][9 * i +: 9] <= write_data[9 * i +: 9];
    wide_data <= wide[read_address[8:0]];

    for (int i = 0; i < 2; i++)
      if (write_enable && byte_enable[i])
        half[write_address[9:0]][9 * i +: 9] <= write_data[9 * i +: 9];
    half_data <= half[read_address[9:0]];

    if (write_enable)
      bytes[write_address[10:0]] <= write_data[8:0];
    byte_data <= bytes[read_address[10:0]];

    if (write_enable)
      bits[write_address] <= write_data[0];
    bit_data <= bits[read_address];

    // one port, read before write
    if (write_enable)
      port[write_address[9:0]] <= write_data[17:0];
    port_data <= port[write_address[9:0]];
  end

endmodule
