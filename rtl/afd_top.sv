// Sardine-AFD top level

module afd_top (
  // west: samples
  input  logic [79:0] smp_data,
  input  logic [7:0]  smp_valid,

  // east: decoder controls
  output logic [31:0] dec_format,
  output logic [7:0]  dec_locked,
  output logic [7:0]  dec_line_lock_en,
  output logic [7:0]  dec_burst_lock_en,

  // north: AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // south: clocks, resets, test
  input  logic        pll_clk,
  input  logic        xtal_clk,
  input  logic        smp_clk,
  input  logic        axi_clk,
  input  logic        scan_clk,
  input  logic        clk_sel,
  input  logic        det_rst_n,
  input  logic        smp_rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // integration goes here (clocking, resets, smp_fifo x8, axi_slave, afd_engine, output registers)

endmodule
