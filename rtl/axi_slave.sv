// AXI4-Lite slave and request crossing

module axi_slave (
  // axi_clk side
  input  logic        axi_clk,
  input  logic        axi_rst_n,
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

  // det_clk side
  input  logic        det_clk,
  input  logic        det_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_done,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err,

  // clock-gate test enable
  input  logic        scan_en
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_WAIT = 2'd1;
  localparam logic [1:0] ST_RESP = 2'd2;

  // axi_clk side
  logic [2:0]  axi_settle_q;
  logic [1:0]  state_q;
  logic        wr_ready_q;
  logic        rd_ready_q;
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        ack_seen;
  logic        ack_seen_q;
  logic        det_flag_q;
  logic        det_flag_seen;
  logic        axi_flag_back;
  logic        ready_ok;
  logic        wr_handshake;
  logic        rd_handshake;

  // det_clk side
  logic [2:0]  det_settle_q;
  logic        req_seen;
  logic        ack_q;
  logic        busy_q;
  logic        dropped_q;
  logic        axi_flag_q;
  logic        axi_flag_seen;
  logic        take;
  logic        csr_req_q;
  logic        csr_write_q;
  logic [15:0] csr_addr_q;
  logic [31:0] csr_wdata_q;
  logic [3:0]  csr_wstrb_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_err_q;

  // axi_clk side

  // Wait for the synchronizers to hold real samples after reset. This takes
  // one edge more than the synchronizer, for a first stage that resolved late.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_settle_q <= '0;
    end else begin
      axi_settle_q <= {axi_settle_q[1:0], 1'b1};
    end
  end

  // Set by det_rst_n and cleared here once seen. A det_clk reset of the
  // minimum length is therefore never missed.
  always_ff @(posedge axi_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      det_flag_q <= 1'b1;
    end else if (det_flag_seen) begin
      det_flag_q <= 1'b0;
    end
  end

  sync_bit u_det_flag_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (det_flag_q),
    .q     (det_flag_seen)
  );

  sync_bit u_ack_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  sync_bit u_axi_flag_back_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (axi_flag_q),
    .q     (axi_flag_back)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ack_seen_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_seen;
    end
  end

  // accept only with the det_clk side idle and out of every reset
  assign ready_ok = axi_settle_q[2] && !det_flag_seen && !axi_flag_back && !ack_seen
                    && (state_q == ST_IDLE) && !wr_ready_q && !rd_ready_q;
  assign wr_handshake = wr_ready_q && s_axi_awvalid && s_axi_wvalid;
  assign rd_handshake = rd_ready_q && s_axi_arvalid;

  // accept, wait, respond
  // In ST_WAIT the acknowledge must be seen on two edges. One set by
  // det_rst_n then always meets det_flag_seen first, so it is answered with
  // SLVERR and never with the data of an earlier request.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state_q <= ST_IDLE;
      wr_ready_q <= 1'b0;
      rd_ready_q <= 1'b0;
      req_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      wr_ready_q <= 1'b0;
      rd_ready_q <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (wr_handshake || rd_handshake) begin
            req_q <= 1'b1;
            state_q <= ST_WAIT;
          end else if (ready_ok && s_axi_awvalid && s_axi_wvalid) begin
            wr_ready_q <= 1'b1;
          end else if (ready_ok && s_axi_arvalid) begin
            rd_ready_q <= 1'b1;
          end
        end
        ST_WAIT: begin
          if (det_flag_seen) begin
            req_q <= 1'b0;
            bvalid_q <= write_q;
            rvalid_q <= !write_q;
            state_q <= ST_RESP;
          end else if (ack_seen && ack_seen_q) begin
            req_q <= 1'b0;
            bvalid_q <= write_q;
            rvalid_q <= !write_q;
            state_q <= ST_RESP;
          end
        end
        default: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Gate the response while no request waits, open in reset
  logic response_clk;

  clk_gate u_response_gate (
    .clk         (axi_clk),
    .enable      ((state_q == ST_WAIT) | !axi_rst_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      resp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (state_q == ST_WAIT) begin
      if (det_flag_seen) begin
        resp_q <= RESP_SLVERR;
        rdata_q <= '0;
      end else if (ack_seen && ack_seen_q) begin
        resp_q <= rsp_err_q ? RESP_SLVERR : RESP_OKAY;
        rdata_q <= (write_q || rsp_err_q) ? 32'd0 : rsp_rdata_q;
      end
    end
  end

  // Gate the request hold outside the handshake cycles
  logic request_clk;

  clk_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (wr_ready_q | rd_ready_q),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  // hold the request while it crosses
  always_ff @(posedge request_clk) begin
    if (wr_handshake) begin
      write_q <= 1'b1;
      addr_q <= s_axi_awaddr;
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end else if (rd_handshake) begin
      write_q <= 1'b0;
      addr_q <= s_axi_araddr;
      wdata_q <= '0;
      wstrb_q <= '0;
    end
  end

  assign s_axi_awready = wr_ready_q;
  assign s_axi_wready = wr_ready_q;
  assign s_axi_arready = rd_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = resp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = resp_q;
  assign s_axi_rdata = rdata_q;

  // det_clk side

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      det_settle_q <= '0;
    end else begin
      det_settle_q <= {det_settle_q[1:0], 1'b1};
    end
  end

  sync_bit u_req_sync (
    .clk   (det_clk),
    .rst_n (det_rst_n),
    .d     (req_q),
    .q     (req_seen)
  );

  // Set by axi_rst_n and cleared here only with the request line seen low,
  // so the axi_clk side takes no new request before this side has let go of
  // the old one.
  always_ff @(posedge det_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_flag_q <= 1'b1;
    end else if (axi_flag_seen && det_settle_q[2] && !req_seen) begin
      axi_flag_q <= 1'b0;
    end
  end

  sync_bit u_axi_flag_sync (
    .clk   (det_clk),
    .rst_n (det_rst_n),
    .d     (axi_flag_q),
    .q     (axi_flag_seen)
  );

  // take a request, pass it on, acknowledge
  // The acknowledge comes out of reset high and falls only once the request
  // line is seen low, so no request from before the reset is performed.
  assign take = req_seen && !ack_q && !busy_q && !axi_flag_seen;

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      ack_q <= 1'b1;
      busy_q <= 1'b0;
      dropped_q <= 1'b0;
      csr_req_q <= 1'b0;
    end else begin
      csr_req_q <= take;
      if (take) begin
        busy_q <= 1'b1;
        dropped_q <= 1'b0;
      end else if (busy_q) begin
        if (csr_done) begin
          busy_q <= 1'b0;
          dropped_q <= 1'b0;
          ack_q <= req_seen && !dropped_q && !axi_flag_seen;
        end else if (!req_seen || axi_flag_seen) begin
          dropped_q <= 1'b1;
        end
      end else if (ack_q && det_settle_q[2] && !req_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Gate the register request and its response between requests
  logic take_clk;
  logic done_clk;

  clk_gate u_take_gate (
    .clk         (det_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  clk_gate u_done_gate (
    .clk         (det_clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  // The take gate passes only take edges, so the request loads without a condition.
  always_ff @(posedge take_clk) begin
    csr_write_q <= write_q;
    csr_addr_q <= addr_q;
    csr_wdata_q <= wdata_q;
    csr_wstrb_q <= wstrb_q;
  end

  always_ff @(posedge done_clk) begin
    if (busy_q && csr_done) begin
      rsp_rdata_q <= csr_rdata;
      rsp_err_q <= csr_err;
    end
  end

  assign csr_req = csr_req_q;
  assign csr_write = csr_write_q;
  assign csr_addr = csr_addr_q;
  assign csr_wdata = csr_wdata_q;
  assign csr_wstrb = csr_wstrb_q;

endmodule
