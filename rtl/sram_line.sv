// Line-histogram SRAM

module sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic        csb0;
  logic        clk0;
  logic        clk1;
  logic [31:0] unused_dout1;

  // deselect the port in scan shift
  assign csb0 = csb | scan_en;

  // clock both ports in exactly the cycles that select port 0
  // Each gate passes the whole high phase and the falling edge of a selected cycle, at which the macro reads.
  // Port 1 is never selected, but its clock must capture csb1 with port 0, or its select flop, which has no
  // reset, could keep a row of port 1 open from power-up while port 0 writes that row. The two clock pins lie
  // at opposite corners of the macro, so each has a gate of its own.
  clk_gate u_clk0_gate (
    .clk         (clk),
    .enable      (!csb0),
    .test_enable (1'b0),
    .gclk        (clk0)
  );

  clk_gate u_clk1_gate (
    .clk         (clk),
    .enable      (!csb0),
    .test_enable (1'b0),
    .gclk        (clk1)
  );

  // use port 0 only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk1),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

endmodule
