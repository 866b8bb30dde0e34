// Slicer-event SRAM

module sram_event (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       csb,
  input  logic       web,
  input  logic [9:0] addr,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic       csb0;
  logic       clk0;
  logic [7:0] unused_dout1;

  // deselect the port in scan shift
  assign csb0 = csb | scan_en;

  // clock port 0 only in the cycles that select it
  // The gate passes the whole high phase and the falling edge of a selected cycle, at which the macro reads.
  clk_gate u_clk0_gate (
    .clk         (clk),
    .enable      (!csb0),
    .test_enable (1'b0),
    .gclk        (clk0)
  );

  // Port 1 is never selected, so its clock is held low and its flops never load.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (unused_dout1)
  );

endmodule
