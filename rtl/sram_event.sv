// Slicer-event SRAM

module sram_event (
  input  logic       clk,
  input  logic       csb,
  input  logic       web,
  input  logic [9:0] addr,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic [7:0] unused_dout1;

  // use port 0 only
  // Port 1 runs on the port 0 clock with csb1 held high, which keeps its clock pin
  // timed and the port deselected.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (unused_dout1)
  );

endmodule
