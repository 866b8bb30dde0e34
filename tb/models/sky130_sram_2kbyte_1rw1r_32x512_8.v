// sky130_sram_2kbyte_1rw1r_32x512_8 simulation model

// Same pins and cycle behaviour as the kit's model, without its access printout
// and its timed delays, which slow every simulation of the block.
// Written by scripts/gen_sram_models.py.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire clk0,
  input  wire csb0,
  input  wire web0,
  input  wire [3:0] wmask0,
  input  wire [8:0] addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire clk1,
  input  wire csb1,
  input  wire [8:0] addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg csb0_q;
  reg web0_q;
  reg [3:0] wmask0_q;
  reg [8:0] addr0_q;
  reg [31:0] din0_q;
  reg csb1_q;
  reg [8:0] addr1_q;
  integer lane;

  // capture port 0 at the rising edge
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // capture port 1 at the rising edge
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // write and read port 0 after the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane]) begin
          mem[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // read port 1 after the falling edge
  // A read of the word that port 0 writes at the same edge returns the old value. The controllers forward
  // that case, so they never depend on it.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

endmodule
