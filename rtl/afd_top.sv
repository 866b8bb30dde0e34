// Sardine-AFD top level

module afd_top #(
  parameter int CH_PAR = 2
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic det_clk;
  logic smp_clk_int;
  logic axi_clk_int;
  logic det_reset_n;
  logic smp_reset_n;
  logic axi_reset_n;
  logic mode_mon;

  logic [7:0]       fifo_pop;
  logic [7:0]       fifo_nonempty;
  logic [7:0][9:0]  fifo_data;
  logic [7:0][1:0]  fifo_mark;

  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_done;
  logic [31:0] csr_rdata;
  logic        csr_err;

  logic [7:0][3:0] format;
  logic [7:0]      locked;
  logic [7:0]      line_lock_en;
  logic [7:0]      burst_lock_en;

  // derive the clocks
  afd_clocks u_clocks (
    .pll_clk     (pll_clk),
    .xtal_clk    (xtal_clk),
    .smp_clk_in  (smp_clk),
    .axi_clk_in  (axi_clk),
    .scan_clk    (scan_clk),
    .clk_sel     (clk_sel),
    .test_mode   (test_mode),
    .det_rst_n   (det_rst_n),
    .det_reset_n (det_reset_n),
    .det_clk     (det_clk),
    .smp_clk     (smp_clk_int),
    .axi_clk     (axi_clk_int),
    .mode_mon    (mode_mon)
  );

  // synchronize the resets
  reset_sync u_det_rst_sync (
    .clk       (det_clk),
    .rst_n_in  (det_rst_n),
    .test_mode (test_mode),
    .rst_n_out (det_reset_n)
  );

  reset_sync u_smp_rst_sync (
    .clk       (smp_clk_int),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_reset_n)
  );

  reset_sync u_axi_rst_sync (
    .clk       (axi_clk_int),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // buffer the samples
  for (genvar n = 0; n < 8; n++) begin : gen_fifo
    smp_fifo u_fifo (
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .wr_clk      (smp_clk_int),
      .wr_rst_n    (smp_reset_n),
      .wr_data     (smp_data[10*n +: 10]),
      .wr_valid    (smp_valid[n]),
      .rd_clk      (det_clk),
      .rd_rst_n    (det_reset_n),
      .rd_pop      (fifo_pop[n]),
      .rd_nonempty (fifo_nonempty[n]),
      .rd_data     (fifo_data[n]),
      .rd_mark     (fifo_mark[n])
    );
  end

  // cross the register requests
  axi_slave u_axi (
    .axi_clk       (axi_clk_int),
    .axi_rst_n     (axi_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .det_clk       (det_clk),
    .det_rst_n     (det_reset_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_done      (csr_done),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err),
    .scan_en       (scan_en)
  );

  // run the engine
  afd_engine #(
    .CH_PAR (CH_PAR)
  ) u_engine (
    .clk           (det_clk),
    .rst_n         (det_reset_n),
    .scan_en       (scan_en),
    .mode_mon      (mode_mon),
    .fifo_pop      (fifo_pop),
    .fifo_nonempty (fifo_nonempty),
    .fifo_data     (fifo_data),
    .fifo_mark     (fifo_mark),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_done      (csr_done),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err),
    .format        (format),
    .locked        (locked),
    .line_lock_en  (line_lock_en),
    .burst_lock_en (burst_lock_en)
  );

  // register the decoder outputs
  always_ff @(posedge det_clk or negedge det_reset_n) begin
    if (!det_reset_n) begin
      dec_format <= '0;
      dec_locked <= '0;
      dec_line_lock_en <= '0;
      dec_burst_lock_en <= '0;
    end else begin
      dec_format <= format;
      dec_locked <= locked;
      dec_line_lock_en <= line_lock_en;
      dec_burst_lock_en <= burst_lock_en;
    end
  end

  // Tie the scan outputs low, because the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
