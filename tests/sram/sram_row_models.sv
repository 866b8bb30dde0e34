// SRAM models with an open-row check

module sram_row_check #(
  parameter string MACRO = "",
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter int MASK_BITS = 4,
  parameter int COLUMN_BITS = 1
) (
  input  wire                 clk0,
  input  wire                 csb0,
  input  wire                 web0,
  input  wire [MASK_BITS-1:0] wmask0,
  input  wire [ADDR_BITS-1:0] addr0,
  input  wire [DATA_BITS-1:0] din0,
  output reg  [DATA_BITS-1:0] dout0,
  input  wire                 clk1,
  input  wire                 csb1,
  input  wire [ADDR_BITS-1:0] addr1,
  output reg  [DATA_BITS-1:0] dout1
);

  localparam int WORDS = 1 << ADDR_BITS;
  localparam int LANE_BITS = DATA_BITS / MASK_BITS;

  reg [DATA_BITS-1:0] memory [0:WORDS-1];

  reg                 csb0_q;
  reg                 web0_q;
  reg [MASK_BITS-1:0] wmask0_q;
  reg [ADDR_BITS-1:0] addr0_q;
  reg [DATA_BITS-1:0] din0_q;
  reg                 csb1_q;
  reg [ADDR_BITS-1:0] addr1_q;
  realtime            edge1_time;

  // The select flops have no reset. A port whose select was never loaded counts as open, on a row that
  // nobody knows, exactly as a port whose select was captured as X.
  bit loaded0 = 1'b0;
  bit loaded1 = 1'b0;

  int writes0 = 0;
  int reads0 = 0;
  int reads1 = 0;
  int errors = 0;

  initial begin
    $display("SRAM: %s at %m, %0d words, %0d words per row", MACRO, WORDS, 1 << COLUMN_BITS);
  end

  // capture port 0 at the rising edge
  always @(posedge clk0) begin
    loaded0 <= 1'b1;
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // capture port 1 at the rising edge
  always @(posedge clk1) begin
    loaded1 <= 1'b1;
    csb1_q <= csb1;
    addr1_q <= addr1;
    edge1_time <= $realtime;
  end

  // check port 1 and write or read port 0 after the falling edge
  always @(negedge clk0) begin
    if (loaded0 && (csb0_q !== 1'b0) && (csb0_q !== 1'b1)) begin
      errors++;
      $display("SRAM ERROR: %s %m: port 0 select captured as %b", MACRO, csb0_q);
    end else if (loaded0 && csb0_q === 1'b0 && web0_q !== 1'b0 && web0_q !== 1'b1) begin
      errors++;
      $display("SRAM ERROR: %s %m: port 0 write enable captured as %b", MACRO, web0_q);
    end

    if (loaded0 && csb0_q === 1'b0 && web0_q === 1'b0) begin
      if (!loaded1) begin
        errors++;
        $display("SRAM ERROR: open row: %s %m: port 0 writes row %0d (address %0d) at %0t while port 1, never clocked, is open on an unknown row",
                 MACRO, addr0_q >> COLUMN_BITS, addr0_q, $realtime);
      end else if (csb1_q !== 1'b0 && csb1_q !== 1'b1) begin
        errors++;
        $display("SRAM ERROR: open row: %s %m: port 0 writes row %0d (address %0d) at %0t while port 1, select captured as %b, is open on an unknown row",
                 MACRO, addr0_q >> COLUMN_BITS, addr0_q, $realtime, csb1_q);
      end else if (csb1_q === 1'b0 && $isunknown(addr1_q)) begin
        errors++;
        $display("SRAM ERROR: open row: %s %m: port 0 writes row %0d (address %0d) at %0t while port 1 is open on an unknown row",
                 MACRO, addr0_q >> COLUMN_BITS, addr0_q, $realtime);
      end else if (csb1_q === 1'b0 && (addr1_q >> COLUMN_BITS) == (addr0_q >> COLUMN_BITS)) begin
        errors++;
        $display("SRAM ERROR: open row: %s %m: port 0 writes row %0d (address %0d) at %0t while port 1 holds row %0d (address %0d) open since %0t",
                 MACRO, addr0_q >> COLUMN_BITS, addr0_q, $realtime, addr1_q >> COLUMN_BITS, addr1_q, edge1_time);
      end

      writes0++;
      for (int lane = 0; lane < MASK_BITS; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][lane*LANE_BITS +: LANE_BITS] <= din0_q[lane*LANE_BITS +: LANE_BITS];
        end
      end
    end

    if (loaded0 && csb0_q === 1'b0 && web0_q === 1'b1) begin
      reads0++;
      dout0 <= memory[addr0_q];
    end
  end

  // read port 1 after the falling edge
  always @(negedge clk1) begin
    if (loaded1 && csb1_q === 1'b0) begin
      reads1++;
      dout1 <= memory[addr1_q];
    end
  end

endmodule

// Column mux widths from the kit's netlists: 2, 4 and 8 words per row, 128 rows each
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  sram_row_check #(
    .MACRO       ("sky130_sram_1kbyte_1rw1r_32x256_8"),
    .ADDR_BITS   (8),
    .DATA_BITS   (32),
    .MASK_BITS   (4),
    .COLUMN_BITS (1)
  ) u_check (.*);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  sram_row_check #(
    .MACRO       ("sky130_sram_2kbyte_1rw1r_32x512_8"),
    .ADDR_BITS   (9),
    .DATA_BITS   (32),
    .MASK_BITS   (4),
    .COLUMN_BITS (2)
  ) u_check (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [0:0]  wmask0,
  input  wire [9:0]  addr0,
  input  wire [7:0]  din0,
  output wire [7:0]  dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [9:0]  addr1,
  output wire [7:0]  dout1
);

  sram_row_check #(
    .MACRO       ("sky130_sram_1kbyte_1rw1r_8x1024_8"),
    .ADDR_BITS   (10),
    .DATA_BITS   (8),
    .MASK_BITS   (1),
    .COLUMN_BITS (3)
  ) u_check (.*);

endmodule
