// AXI4-Lite slave gating miter

module axi_slave_miter (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic        det_clk,
  input  logic        det_rst_n,
  input  logic        csr_done,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err
);

  logic first;
  logic outputs_equal;
  logic registers_equal;

  formal_initstate u_first (
    .active (first)
  );

  axi_slave_ref reference (
    .*,
    .s_axi_awready (),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .csr_req       (),
    .csr_write     (),
    .csr_addr      (),
    .csr_wdata     (),
    .csr_wstrb     ()
  );

  axi_slave gated (
    .*,
    .scan_en       (1'b0),
    .s_axi_awready (),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .csr_req       (),
    .csr_write     (),
    .csr_addr      (),
    .csr_wdata     (),
    .csr_wstrb     ()
  );

  // compare the outputs
  assign outputs_equal = reference.s_axi_awready == gated.s_axi_awready
                      && reference.s_axi_wready == gated.s_axi_wready
                      && reference.s_axi_bresp == gated.s_axi_bresp
                      && reference.s_axi_bvalid == gated.s_axi_bvalid
                      && reference.s_axi_arready == gated.s_axi_arready
                      && reference.s_axi_rdata == gated.s_axi_rdata
                      && reference.s_axi_rresp == gated.s_axi_rresp
                      && reference.s_axi_rvalid == gated.s_axi_rvalid
                      && reference.csr_req == gated.csr_req
                      && reference.csr_write == gated.csr_write
                      && reference.csr_addr == gated.csr_addr
                      && reference.csr_wdata == gated.csr_wdata
                      && reference.csr_wstrb == gated.csr_wstrb;

  // compare every register with its twin
  assign registers_equal = reference.state_q == gated.state_q
                        && reference.wr_ready_q == gated.wr_ready_q
                        && reference.rd_ready_q == gated.rd_ready_q
                        && reference.req_q == gated.req_q
                        && reference.bvalid_q == gated.bvalid_q
                        && reference.rvalid_q == gated.rvalid_q
                        && reference.resp_q == gated.resp_q
                        && reference.rdata_q == gated.rdata_q
                        && reference.write_q == gated.write_q
                        && reference.addr_q == gated.addr_q
                        && reference.wdata_q == gated.wdata_q
                        && reference.wstrb_q == gated.wstrb_q
                        && reference.ack_seen_q == gated.ack_seen_q
                        && reference.axi_flag_q == gated.axi_flag_q
                        && reference.axi_settle_q == gated.axi_settle_q
                        && reference.det_flag_q == gated.det_flag_q
                        && reference.det_settle_q == gated.det_settle_q
                        && reference.dropped_q == gated.dropped_q
                        && reference.busy_q == gated.busy_q
                        && reference.ack_q == gated.ack_q
                        && reference.csr_req_q == gated.csr_req_q
                        && reference.csr_write_q == gated.csr_write_q
                        && reference.csr_addr_q == gated.csr_addr_q
                        && reference.csr_wdata_q == gated.csr_wdata_q
                        && reference.csr_wstrb_q == gated.csr_wstrb_q
                        && reference.rsp_rdata_q == gated.rsp_rdata_q
                        && reference.rsp_err_q == gated.rsp_err_q
                        && reference.u_req_sync.stage_q == gated.u_req_sync.stage_q
                        && reference.u_ack_sync.stage_q == gated.u_ack_sync.stage_q
                        && reference.u_axi_flag_sync.stage_q == gated.u_axi_flag_sync.stage_q
                        && reference.u_axi_flag_back_sync.stage_q == gated.u_axi_flag_back_sync.stage_q
                        && reference.u_det_flag_sync.stage_q == gated.u_det_flag_sync.stage_q;

  // start both sides in one state with both clocks low
  always_comb begin
    if (first) begin
      assume (!axi_clk && !det_clk);
      assume (registers_equal);
    end
  end

  always_comb begin
    outputs_match: assert (outputs_equal);
    registers_match: assert (registers_equal);
  end

endmodule
