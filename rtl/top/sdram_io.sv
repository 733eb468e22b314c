module sdram_io (
  input  logic        clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic [31:0] dq_tristate,
  output logic [31:0] dq_in,

  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // forwarded clock, inverted so that its rising edge falls mid-way through each command
  ODDRX1F clock_drive (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk),
    .RST  (1'b0),
    .Q    (sdram_ck)
  );

  // the pad registers are those of sdram_ctrl, in the I/O logic of these pins. a second register
  // stage here would move every command and the read capture one edge later than the controller
  // counts
  assign sdram_cke   = cke;
  assign sdram_cs_n  = cs_n;
  assign sdram_ras_n = ras_n;
  assign sdram_cas_n = cas_n;
  assign sdram_we_n  = we_n;
  assign sdram_ba    = ba;
  assign sdram_a     = a;
  assign sdram_dqm   = dqm;

  for (genvar i = 0; i < 32; i++) begin : data_lane
    BB pad (.I(dq_out[i]), .T(dq_tristate[i]), .O(dq_in[i]), .B(sdram_dq[i]));
  end

endmodule
