// Histogram memory controller

module hist_ctrl #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter int REGION_BITS = 1,
  parameter bit TWO_PORT = 1'b0,
  parameter bit INCREMENT = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // lane requests, straight from the lane's event register
  input  logic                              lane_valid,
  input  logic [ADDR_BITS-1:0]              lane_addr,
  input  logic [DATA_BITS-1:0]              lane_data,

  // read-and-zero scans, one region per channel
  input  logic [(1<<REGION_BITS)-1:0]       scan_request,
  input  logic                              scan_report,
  output logic                              busy,
  output logic                              scan_valid,
  output logic [ADDR_BITS-REGION_BITS-1:0]  scan_bin,
  output logic [31:0]                       scan_count,
  output logic                              scan_last,

  // register-interface reads
  input  logic                              csr_request,
  input  logic [ADDR_BITS-1:0]              csr_addr,
  output logic                              csr_done,
  output logic [31:0]                       csr_data,

  // macro pins
  output logic                              mem_csb0,
  output logic                              mem_web0,
  output logic [ADDR_BITS-1:0]              mem_addr0,
  output logic [DATA_BITS-1:0]              mem_din0,
  input  logic [DATA_BITS-1:0]              mem_dout0,
  output logic                              mem_csb1,
  output logic [ADDR_BITS-1:0]              mem_addr1,
  input  logic [DATA_BITS-1:0]              mem_dout1
);

  localparam int REGIONS = 1 << REGION_BITS;
  localparam int BIN_BITS = ADDR_BITS - REGION_BITS;
  localparam int HALF = DATA_BITS / 2;

  // pipeline stages S0 to S3
  logic                 s0_valid;
  logic                 s0_read;
  logic                 s0_write;
  logic                 s0_inc;
  logic                 s0_scan;
  logic                 s0_csr;
  logic                 s0_last;
  logic [ADDR_BITS-1:0] s0_addr;
  logic [DATA_BITS-1:0] s0_data;

  logic                 s1_valid;
  logic                 s1_write;
  logic                 s1_inc;
  logic                 s1_scan;
  logic                 s1_csr;
  logic                 s1_last;
  logic [ADDR_BITS-1:0] s1_addr;
  logic [DATA_BITS-1:0] s1_data;

  logic                 s2_valid;
  logic                 s2_hit_s3;
  logic                 s2_hit_h1;
  logic                 s2_hit_h2;
  logic                 s2_write;
  logic                 s2_inc;
  logic                 s2_scan;
  logic                 s2_csr;
  logic                 s2_last;
  logic [ADDR_BITS-1:0] s2_addr;
  logic [DATA_BITS-1:0] s2_data;
  logic [DATA_BITS-1:0] s2_rdata;

  logic                 s3_write;
  logic [ADDR_BITS-1:0] s3_addr;
  logic [DATA_BITS-1:0] s3_value;
  logic                 s3_low_full;

  // writes already taken by the macro
  logic                 h1_write;
  logic [ADDR_BITS-1:0] h1_addr;
  logic [DATA_BITS-1:0] h1_value;
  logic                 h1_low_full;
  logic [DATA_BITS-1:0] h2_value;
  logic                 h2_low_full;

  // scan and clear sequencer
  logic                 clearing;
  logic                 sweep_active;
  logic                 sweep_report;
  logic [ADDR_BITS-1:0] sweep_addr;
  logic [REGIONS-1:0]   pending;
  logic [REGIONS-1:0]   report_pending;
  logic                 sweep_ready;
  logic                 sweep_last;
  logic                 sweep_start;
  logic [REGION_BITS-1:0] start_region;

  // register-interface request
  logic                 csr_pending;
  logic [ADDR_BITS-1:0] csr_addr_q;
  logic [3:0]           csr_age;
  logic                 csr_aged;

  // issue control
  logic                 hold;
  logic                 s0_free;
  logic                 read_ok;
  logic                 take_lane;
  logic                 take_sweep;
  logic                 take_csr;
  logic [DATA_BITS-1:0] forward_value;
  logic                 forward_low_full;
  logic [DATA_BITS-1:0] forward_next;

  // A single-port macro cannot read at the edge where it writes, so a
  // reading operation in S0 waits while S3 holds a write.
  assign hold = !TWO_PORT && s0_valid && s0_read && s3_write;
  assign s0_free = !s0_valid || !hold;

  // Issue reads from the scan and register sides only when the write of the
  // operation now in S2 cannot meet them, so that only lane requests can hold.
  assign read_ok = TWO_PORT || !(s2_valid && s2_write);

  // arbitrate lane, scan and register requests
  assign csr_aged = csr_age[3] || csr_age[2];
  assign sweep_ready = (clearing || sweep_active) && (clearing || read_ok);
  assign take_lane = lane_valid && s0_free;
  assign take_sweep = !lane_valid && s0_free && sweep_ready && !(csr_pending && csr_aged);
  assign take_csr = !lane_valid && s0_free && csr_pending && read_ok && (csr_aged || !sweep_ready);

  // load S0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_read <= 1'b0;
      s0_write <= 1'b0;
      s0_inc <= 1'b0;
      s0_scan <= 1'b0;
      s0_csr <= 1'b0;
      s0_last <= 1'b0;
      s0_addr <= '0;
      s0_data <= '0;
    end else if (take_lane) begin
      s0_valid <= 1'b1;
      s0_read <= INCREMENT;
      s0_write <= 1'b1;
      s0_inc <= INCREMENT;
      s0_scan <= 1'b0;
      s0_csr <= 1'b0;
      s0_last <= 1'b0;
      s0_addr <= lane_addr;
      s0_data <= INCREMENT ? '0 : lane_data;
    end else if (take_sweep) begin
      s0_valid <= 1'b1;
      s0_read <= !clearing;
      s0_write <= 1'b1;
      s0_inc <= 1'b0;
      s0_scan <= !clearing && sweep_report;
      s0_csr <= 1'b0;
      s0_last <= sweep_last;
      s0_addr <= sweep_addr;
      s0_data <= '0;
    end else if (take_csr) begin
      s0_valid <= 1'b1;
      s0_read <= 1'b1;
      s0_write <= 1'b0;
      s0_inc <= 1'b0;
      s0_scan <= 1'b0;
      s0_csr <= 1'b1;
      s0_last <= 1'b0;
      s0_addr <= csr_addr_q;
      s0_data <= '0;
    end else if (s0_free) begin
      s0_valid <= 1'b0;
    end
  end

  // advance S1 and S2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      s1_inc <= 1'b0;
      s1_scan <= 1'b0;
      s1_csr <= 1'b0;
      s1_last <= 1'b0;
      s1_addr <= '0;
      s1_data <= '0;
      s2_valid <= 1'b0;
      s2_hit_s3 <= 1'b0;
      s2_hit_h1 <= 1'b0;
      s2_hit_h2 <= 1'b0;
      s2_write <= 1'b0;
      s2_inc <= 1'b0;
      s2_scan <= 1'b0;
      s2_csr <= 1'b0;
      s2_last <= 1'b0;
      s2_addr <= '0;
      s2_data <= '0;
    end else begin
      s1_valid <= s0_valid && !hold;
      s1_write <= s0_write;
      s1_inc <= s0_inc;
      s1_scan <= s0_scan;
      s1_csr <= s0_csr;
      s1_last <= s0_last;
      s1_addr <= s0_addr;
      s1_data <= s0_data;
      s2_valid <= s1_valid;
      s2_hit_s3 <= s2_valid && s2_write && s2_addr == s1_addr;
      s2_hit_h1 <= s3_write && s3_addr == s1_addr;
      s2_hit_h2 <= h1_write && h1_addr == s1_addr;
      s2_write <= s1_write;
      s2_inc <= s1_inc;
      s2_scan <= s1_scan;
      s2_csr <= s1_csr;
      s2_last <= s1_last;
      s2_addr <= s1_addr;
      s2_data <= s1_data;
    end
  end

  // capture read data with nothing in front
  always_ff @(posedge clk) begin
    if (TWO_PORT) begin
      s2_rdata <= mem_dout1;
    end else begin
      s2_rdata <= mem_dout0;
    end
  end

  // Compare addresses one stage early, against the writes that will be in
  // S3, H1 and H2 when this operation reaches S2.

  // forward the newest write of the same word
  always_comb begin
    if (s2_hit_s3) begin
      forward_value = s3_value;
      forward_low_full = s3_low_full;
    end else if (s2_hit_h1) begin
      forward_value = h1_value;
      forward_low_full = h1_low_full;
    end else if (s2_hit_h2) begin
      forward_value = h2_value;
      forward_low_full = h2_low_full;
    end else begin
      forward_value = s2_rdata;
      forward_low_full = &s2_rdata[HALF-1:0];
    end
  end

  // Step the upper half by a flag that travels with each written value and
  // tells whether its lower half is all ones, so that no carry runs through
  // the whole word.
  assign forward_next[HALF-1:0] = forward_value[HALF-1:0] + 1'b1;
  assign forward_next[DATA_BITS-1:HALF] = forward_low_full ? forward_value[DATA_BITS-1:HALF] + 1'b1
                                                           : forward_value[DATA_BITS-1:HALF];

  // form the new value and keep the write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
      s3_addr <= '0;
      s3_value <= '0;
      s3_low_full <= 1'b0;
      h1_write <= 1'b0;
      h1_addr <= '0;
      h1_value <= '0;
      h1_low_full <= 1'b0;
      h2_value <= '0;
      h2_low_full <= 1'b0;
    end else begin
      s3_write <= s2_valid && s2_write;
      s3_addr <= s2_addr;
      s3_value <= s2_inc ? forward_next : s2_data;
      s3_low_full <= s2_inc ? (forward_value[HALF-1:0] == {{(HALF-1){1'b1}}, 1'b0}) : (&s2_data[HALF-1:0]);
      h1_write <= s3_write;
      h1_addr <= s3_addr;
      h1_value <= s3_value;
      h1_low_full <= s3_low_full;
      h2_value <= h1_value;
      h2_low_full <= h1_low_full;
    end
  end

  // return scan and register reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_bin <= '0;
      scan_count <= '0;
      scan_last <= 1'b0;
      csr_done <= 1'b0;
      csr_data <= '0;
    end else begin
      scan_valid <= s2_valid && s2_scan;
      scan_bin <= s2_addr[BIN_BITS-1:0];
      scan_count <= 32'(forward_value);
      scan_last <= s2_valid && s2_scan && s2_last;
      csr_done <= s2_valid && s2_csr;
      csr_data <= 32'(forward_value);
    end
  end

  // drive the macro pins
  generate
    if (TWO_PORT) begin : g_two_port
      assign mem_csb0 = !s3_write;
      assign mem_web0 = 1'b0;
      assign mem_addr0 = s3_addr;
      assign mem_din0 = s3_value;
      assign mem_csb1 = !(s0_valid && s0_read);
      assign mem_addr1 = s0_addr;
    end else begin : g_one_port
      assign mem_csb0 = !(s3_write || (s0_valid && s0_read && !hold));
      assign mem_web0 = !s3_write;
      assign mem_addr0 = s3_write ? s3_addr : s0_addr;
      assign mem_din0 = s3_value;
      assign mem_csb1 = 1'b1;
      assign mem_addr1 = '0;
    end
  endgenerate

  // pick the lowest pending region
  always_comb begin
    start_region = '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (pending[r]) begin
        start_region = REGION_BITS'(r);
      end
    end
  end

  assign sweep_start = !clearing && !sweep_active && (pending != '0);
  assign sweep_last = clearing ? (&sweep_addr) : (&sweep_addr[BIN_BITS-1:0]);

  // run the power-up clear, then scans
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sweep_active <= 1'b0;
      sweep_report <= 1'b0;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_report <= report_pending[start_region];
      sweep_addr <= {start_region, {BIN_BITS{1'b0}}};
    end else if (take_sweep) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_last) begin
        clearing <= 1'b0;
        sweep_active <= 1'b0;
      end
    end
  end

  // collect scan requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      report_pending <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (scan_request[r]) begin
          pending[r] <= 1'b1;
          report_pending[r] <= scan_report;
        end else if (sweep_start && start_region == REGION_BITS'(r)) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  assign busy = clearing || sweep_active || (pending != '0);

  // hold the register-interface read and age it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_pending <= 1'b0;
      csr_addr_q <= '0;
      csr_age <= '0;
    end else if (csr_request) begin
      csr_pending <= 1'b1;
      csr_addr_q <= csr_addr;
      csr_age <= '0;
    end else if (take_csr) begin
      csr_pending <= 1'b0;
    end else if (csr_pending && !csr_age[3]) begin
      csr_age <= csr_age + 1'b1;
    end
  end

  // Check the increment budget. A request from before the first clock edge
  // has no defined history, so only a request known to be high is checked.
  // det_clk stops while det_rst_n is low, so the history also spans a reset:
  // a request is checked only when the reset was off at every edge since it.
  lane_write_in_budget: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(lane_valid, 4) !== 1'b1) || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3)
      || !$past(rst_n, 4) || (!mem_csb0 && !mem_web0 && mem_addr0 == $past(lane_addr, 4))
  );

  // check the request bounds

  lane_never_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(lane_valid && !s0_free)
  );

  csr_read_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(csr_pending && csr_age[3])
  );

  csr_single_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(csr_request && csr_pending)
  );

  generate
    if (!TWO_PORT) begin : g_port_check
      port_read_or_write: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(s0_valid && s0_read && s3_write)
      );
    end
  endgenerate

endmodule
