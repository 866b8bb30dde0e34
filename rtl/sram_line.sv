// Line-histogram SRAM

module sram_line (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] unused_dout1;

  // use port 0 only
  // Port 1 runs on the port 0 clock with csb1 held high, which keeps its clock pin
  // timed and the port deselected.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

endmodule
