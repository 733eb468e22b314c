`timescale 1ps/1ps

// the ECP5 library of the tool declares this cell as a black box, so every block ram of the netlist
// would read zero. this model covers what synth_ecp5 makes of the cell, both ports of one width with
// no output register, no initial contents and an asynchronous output reset, and stops on any other
// setting
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter WID = 0,
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam int WIDTH = DATA_WIDTH_A;
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int DEPTH = 16384 >> SHIFT;
  localparam int BYTES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam int LANE = WIDTH / BYTES;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD: the output register is not modelled");
    if (RESETMODE != "ASYNC")
      $fatal(1, "DP16KD: reset mode %s is not modelled", RESETMODE);
    if (WIDTH != 36 && !(WRITEMODE_A inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}
                         && WRITEMODE_B inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}))
      $fatal(1, "DP16KD: write modes %s and %s are not modelled", WRITEMODE_A, WRITEMODE_B);
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
        INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
        INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
        INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
        INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
        INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
        INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
        INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 0)
      $fatal(1, "DP16KD: initial contents are not modelled");
  end

  logic [17:0] data_a, data_b;
  logic [13:0] address_a, address_b;

  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  function automatic logic selected(input logic [39:0] decode, input logic [2:0] select);
    return select == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  logic clock_a, clock_b, enable_a, enable_b;

  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign enable_a = CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
  assign enable_b = CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0});

  // the low address bits are byte enables at 18 and 36 bits
  logic [13-SHIFT:0] word_a, word_b;
  logic [BYTES-1:0]  bytes_a, bytes_b;

  assign word_a = address_a[13:SHIFT];
  assign word_b = address_b[13:SHIFT];
  assign bytes_a = WIDTH == 36 ? BYTES'(address_a[3:0]) : WIDTH == 18 ? BYTES'(address_a[1:0]) : '1;
  assign bytes_b = WIDTH == 18 ? BYTES'(address_b[1:0]) : '1;

  // at 36 bits port A only writes, from DIB and DIA, and port B only reads, onto DOB and DOA
  logic [WIDTH-1:0] write_a, write_b;
  logic             writing_a, writing_b;

  assign write_a = WIDTH == 36 ? WIDTH'({data_b, data_a}) : WIDTH'(data_a);
  assign write_b = WIDTH'(data_b);
  assign writing_a = enable_a && WEA;
  assign writing_b = enable_b && WEB && WIDTH != 36;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_a, read_b;

  initial
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '0;

  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] data,
                                             input logic [BYTES-1:0] enables);
    logic [WIDTH-1:0] result;
    result = old;
    for (int i = 0; i < BYTES; i++)
      if (enables[i])
        result[i * LANE +: LANE] = data[i * LANE +: LANE];
    return result;
  endfunction

  // The device leaves undefined a read of the word that the other port writes at the same instant,
  // so such a read returns the old word with the bytes being written inverted, and the first one of
  // each port is reported. A write with no byte enabled is none. Both ports stamp their accesses, so
  // whichever port is evaluated second sees the collision. A read found late is spoiled through a
  // mask kept apart for odd and even reads, so that the data of the previous read does not change at
  // the edge.
  longint            write_time_a = -1, write_time_b = -1, read_time_a = -1, read_time_b = -1;
  logic [13-SHIFT:0] write_word_a, write_word_b, read_word_a, read_word_b;
  int unsigned       serial_a = 0, serial_b = 0;
  int unsigned       spoiled_a [2] = '{1, 0}, spoiled_b [2] = '{1, 0};
  logic [WIDTH-1:0]  spoil_a [2], spoil_b [2];
  logic [WIDTH-1:0]  write_lanes_a, write_lanes_b;
  bit                reported_a = 0, reported_b = 0;

  function automatic logic [WIDTH-1:0] lanes(input logic [BYTES-1:0] enables);
    logic [WIDTH-1:0] result;
    for (int i = 0; i < BYTES; i++)
      result[i * LANE +: LANE] = {LANE{enables[i]}};
    return result;
  endfunction

  // port A
  always @(posedge clock_a or posedge RSTA)
    if (RSTA) begin
      read_a <= '0;
      serial_a <= serial_a + 1;
    end else if (writing_a) begin
      memory[word_a] <= merge(memory[word_a], write_a, bytes_a);
      if (WRITEMODE_A == "WRITETHROUGH")
        read_a <= merge(memory[word_a], write_a, bytes_a);
      else if (WRITEMODE_A == "READBEFOREWRITE")
        read_a <= memory[word_a];
      if (bytes_a != 0) begin
        write_time_a = $time;
        write_word_a = word_a;
        write_lanes_a = lanes(bytes_a);
      end
      if (bytes_a != 0 && read_time_b == $time && read_word_b == word_a) begin
        spoiled_b[~serial_b[0]] = serial_b + 1;
        spoil_b[~serial_b[0]] = lanes(bytes_a);
        if (!reported_a)
          $display("DP16KD collision: %m word %0d at %0t ps", word_a, $time);
        reported_a = 1;
      end
    end else if (enable_a && WIDTH != 36) begin
      read_a <= write_time_b == $time && write_word_b == word_a ? memory[word_a] ^ write_lanes_b : memory[word_a];
      serial_a <= serial_a + 1;
      read_time_a = $time;
      read_word_a = word_a;
      if (write_time_b == $time && write_word_b == word_a) begin
        if (!reported_a)
          $display("DP16KD collision: %m word %0d at %0t ps", word_a, $time);
        reported_a = 1;
      end
    end

  // port B
  always @(posedge clock_b or posedge RSTB)
    if (RSTB) begin
      read_b <= '0;
      serial_b <= serial_b + 1;
    end else if (writing_b) begin
      memory[word_b] <= merge(memory[word_b], write_b, bytes_b);
      if (WRITEMODE_B == "WRITETHROUGH")
        read_b <= merge(memory[word_b], write_b, bytes_b);
      else if (WRITEMODE_B == "READBEFOREWRITE")
        read_b <= memory[word_b];
      if (bytes_b != 0) begin
        write_time_b = $time;
        write_word_b = word_b;
        write_lanes_b = lanes(bytes_b);
      end
      if (bytes_b != 0 && read_time_a == $time && read_word_a == word_b) begin
        spoiled_a[~serial_a[0]] = serial_a + 1;
        spoil_a[~serial_a[0]] = lanes(bytes_b);
        if (!reported_b)
          $display("DP16KD collision: %m word %0d at %0t ps", word_b, $time);
        reported_b = 1;
      end
    end else if (enable_b) begin
      read_b <= write_time_a == $time && write_word_a == word_b ? memory[word_b] ^ write_lanes_a : memory[word_b];
      serial_b <= serial_b + 1;
      read_time_b = $time;
      read_word_b = word_b;
      if (write_time_a == $time && write_word_a == word_b) begin
        if (!reported_b)
          $display("DP16KD collision: %m word %0d at %0t ps", word_b, $time);
        reported_b = 1;
      end
    end

  logic [WIDTH-1:0] out_a, out_b;
  logic [35:0]      read_wide;

  assign out_a = spoiled_a[serial_a[0]] == serial_a ? read_a ^ spoil_a[serial_a[0]] : read_a;
  assign out_b = spoiled_b[serial_b[0]] == serial_b ? read_b ^ spoil_b[serial_b[0]] : read_b;
  assign read_wide = WIDTH == 36 ? 36'(out_b) : {18'(out_b), 18'(out_a)};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_wide[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_wide[35:18];

endmodule
