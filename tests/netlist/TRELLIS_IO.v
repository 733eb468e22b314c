`timescale 1ps/1ps

// the pad model of the tool's library tests T for z, which Verilator cannot build at a pin, so this
// one is read ahead of the library and takes its place. Every pad of the netlist has T driven
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unknown_pad
    initial $fatal(1, "TRELLIS_IO: no pad direction %s", DIR);
  end

endmodule
