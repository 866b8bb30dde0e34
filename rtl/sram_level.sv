// Level-histogram SRAM

module sram_level (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_csb,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_csb,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        csb0;
  logic        csb1;
  logic        clk0;
  logic        clk1;
  logic        selected;
  logic [31:0] unused_dout0;

  // deselect both ports in scan shift
  assign csb0 = write_csb | scan_en;
  assign csb1 = read_csb | scan_en;
  assign selected = !(csb0 && csb1);

  // clock both ports in exactly the cycles that select either port
  // Each gate passes the whole high phase and the falling edge of a selected cycle, at which the macro reads.
  // A port keeps its row open until its next rising edge, so both ports take every edge. Otherwise port 1
  // could still hold the row of its last read open while port 0 writes into that row. The two clock pins lie
  // at opposite corners of the macro, so each has a gate of its own.
  clk_gate u_clk0_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (1'b0),
    .gclk        (clk0)
  );

  clk_gate u_clk1_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (1'b0),
    .gclk        (clk1)
  );

  // write on port 0 and read on port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
