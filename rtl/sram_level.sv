// Level-histogram SRAM

module sram_level (
  input  logic        clk,
  input  logic        write_csb,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_csb,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_dout0;

  // write on port 0 and read on port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (write_csb),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (read_csb),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
