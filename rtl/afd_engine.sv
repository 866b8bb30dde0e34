// Engine core in det_clk

module afd_engine #(
  parameter int CH_PAR = 2
) (
  input  logic        clk,            // det_clk
  input  logic        rst_n,          // det_clk reset, synchronized release
  input  logic        scan_en,        // clock-gate test enable
  input  logic        mode_mon,       // synchronized: det_clk runs from the crystal leg

  // sample FIFO read sides
  output logic [7:0]       fifo_pop,
  input  logic [7:0]       fifo_nonempty,
  input  logic [7:0][9:0]  fifo_data,
  input  logic [7:0][1:0]  fifo_mark,   // 0 plain, 1 SKIPPED, 2 LOST

  // register requests from the AXI crossing (det_clk side)
  input  logic        csr_req,        // one-cycle pulse
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_done,       // one-cycle pulse, one per request
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  // decisions, to the output registers
  output logic [7:0][3:0] format,
  output logic [7:0]  locked,
  output logic [7:0]  line_lock_en,
  output logic [7:0]  burst_lock_en
);

  // settings
  logic              enable;
  logic [2:0]        mon_channel;
  logic              config_load;
  logic [7:0]        dwell_lines;
  logic [3:0]        hyst;
  logic [11:0]       broad_min;
  logic [10:0]       burst_start;
  logic [15:0]       burst_min;
  logic [5:0][15:0]  nco_inc;

  // scheduler status
  logic              monitor;
  logic              dwell_running;
  logic [2:0]        group;
  logic [7:0][31:0]  slips;
  logic [31:0]       lane_samples;
  logic [31:0]       dwell_cycles;
  logic [7:0][31:0]  status;
  logic              arbiter_busy;

  // lane control
  logic [CH_PAR-1:0]       lane_restart;
  logic [CH_PAR-1:0]       lane_active;
  logic                    lane_mon;
  logic [CH_PAR-1:0]       lane_dwell_end;
  logic [CH_PAR-1:0]       lane_abort;
  logic [CH_PAR-1:0]       lane_sample_valid;
  logic [CH_PAR-1:0][9:0]  lane_sample;
  logic [CH_PAR-1:0][1:0]  lane_mark;
  logic [CH_PAR-1:0]       lane_level_en;
  logic [CH_PAR-1:0][2:0]  lane_channel;
  logic [CH_PAR-1:0]       lane_route;

  // lane events and results
  logic [CH_PAR-1:0]       level_valid;
  logic [CH_PAR-1:0][5:0]  level_bin;
  logic [CH_PAR-1:0]       line_valid;
  logic [CH_PAR-1:0][7:0]  line_bin;
  logic [CH_PAR-1:0]       event_valid;
  logic [CH_PAR-1:0][7:0]  event_index;
  logic [CH_PAR-1:0][7:0]  event_byte;
  logic [CH_PAR-1:0]       lane_scan_valid;
  logic [CH_PAR-1:0][7:0]  lane_scan_bin;
  logic [CH_PAR-1:0][31:0] lane_scan_count;
  logic [CH_PAR-1:0]       lane_scan_last;
  logic [CH_PAR-1:0]       result_valid;
  logic [CH_PAR-1:0]       result_take;
  logic [CH_PAR-1:0][7:0]  result_peak_bin;
  logic [CH_PAR-1:0][15:0] result_peak_count;
  logic [CH_PAR-1:0][2:0]  result_candidate;
  logic [CH_PAR-1:0][23:0] result_score;
  logic [CH_PAR-1:0][2:0]  result_run;
  logic [CH_PAR-1:0]       result_broad;

  // histogram controller requests
  logic [3:0]        line_request;
  logic [3:0][8:0]   line_addr;
  logic [1:0]        level_request;
  logic [1:0][7:0]   level_addr;
  logic [1:0]        event_request;
  logic [1:0][9:0]   event_addr;
  logic [1:0][7:0]   event_data;
  logic [3:0][1:0]   line_scan_request;
  logic              line_scan_report;
  logic [1:0][3:0]   level_scan_request;
  logic [7:0]        hist_busy;

  // line scan streams
  logic [3:0]        line_scan_valid;
  logic [3:0][7:0]   line_scan_bin;
  logic [3:0][31:0]  line_scan_count;
  logic [3:0]        line_scan_last;

  // memory window reads
  logic              mem_request;
  logic [7:0]        mem_select;
  logic [9:0]        mem_addr;
  logic [7:0]        mem_done;
  logic [7:0][31:0]  mem_data;
  logic              mem_done_any;
  logic [31:0]       mem_data_any;

  // macro pins
  logic [3:0]        line_csb;
  logic [3:0]        line_web;
  logic [3:0][8:0]   line_mem_addr;
  logic [3:0][31:0]  line_din;
  logic [3:0][31:0]  line_dout;
  logic [1:0]        level_write_csb;
  logic [1:0][7:0]   level_write_addr;
  logic [1:0][31:0]  level_write_data;
  logic [1:0]        level_read_csb;
  logic [1:0][7:0]   level_read_addr;
  logic [1:0][31:0]  level_read_data;
  logic [1:0]        event_csb;
  logic [1:0]        event_web;
  logic [1:0][9:0]   event_mem_addr;
  logic [1:0][7:0]   event_din;
  logic [1:0][7:0]   event_dout;

  csr #(
    .CH_PAR (CH_PAR)
  ) u_csr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_done      (csr_done),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err),
    .enable        (enable),
    .mon_channel   (mon_channel),
    .config_load   (config_load),
    .dwell_lines   (dwell_lines),
    .hyst          (hyst),
    .broad_min     (broad_min),
    .burst_start   (burst_start),
    .burst_min     (burst_min),
    .nco_inc       (nco_inc),
    .status        (status),
    .slips         (slips),
    .monitor       (monitor),
    .dwell_running (dwell_running),
    .group         (group),
    .lane_samples  (lane_samples),
    .dwell_cycles  (dwell_cycles),
    .mem_request   (mem_request),
    .mem_select    (mem_select),
    .mem_addr      (mem_addr),
    .mem_done      (mem_done_any),
    .mem_data      (mem_data_any)
  );

  chan_sched #(
    .CH_PAR (CH_PAR)
  ) u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mode_mon            (mode_mon),
    .enable              (enable),
    .mon_channel_setting (mon_channel),
    .dwell_lines         (dwell_lines),
    .config_load         (config_load),
    .fifo_pop            (fifo_pop),
    .fifo_nonempty       (fifo_nonempty),
    .fifo_data           (fifo_data),
    .fifo_mark           (fifo_mark),
    .lane_restart        (lane_restart),
    .lane_active         (lane_active),
    .lane_mon            (lane_mon),
    .lane_dwell_end      (lane_dwell_end),
    .lane_abort          (lane_abort),
    .lane_sample_valid   (lane_sample_valid),
    .lane_sample         (lane_sample),
    .lane_mark           (lane_mark),
    .lane_level_en       (lane_level_en),
    .lane_channel        (lane_channel),
    .lane_route          (lane_route),
    .lane_result_valid   (result_valid),
    .result_take         (result_take),
    .arbiter_busy        (arbiter_busy),
    .hist_busy           (hist_busy),
    .line_scan_request   (line_scan_request),
    .line_scan_report    (line_scan_report),
    .level_scan_request  (level_scan_request),
    .monitor             (monitor),
    .dwell_running       (dwell_running),
    .group               (group),
    .slips               (slips),
    .lane_samples        (lane_samples),
    .dwell_cycles        (dwell_cycles)
  );

  // measurement lanes
  for (genvar k = 0; k < CH_PAR; k++) begin : g_lane
    afd_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .restart           (lane_restart[k]),
      .active            (lane_active[k]),
      .mon               (lane_mon),
      .dwell_end         (lane_dwell_end[k]),
      .abort             (lane_abort[k]),
      .sample_valid      (lane_sample_valid[k]),
      .sample            (lane_sample[k]),
      .mark              (lane_mark[k]),
      .level_en          (lane_level_en[k]),
      .broad_min         (broad_min),
      .burst_start       (burst_start),
      .nco_inc           (nco_inc),
      .level_valid       (level_valid[k]),
      .level_bin         (level_bin[k]),
      .line_valid        (line_valid[k]),
      .line_bin          (line_bin[k]),
      .event_valid       (event_valid[k]),
      .event_index       (event_index[k]),
      .event_byte        (event_byte[k]),
      .scan_valid        (lane_scan_valid[k]),
      .scan_bin          (lane_scan_bin[k]),
      .scan_count        (lane_scan_count[k]),
      .scan_last         (lane_scan_last[k]),
      .result_valid      (result_valid[k]),
      .result_peak_bin   (result_peak_bin[k]),
      .result_peak_count (result_peak_count[k]),
      .result_candidate  (result_candidate[k]),
      .result_score      (result_score[k]),
      .result_run        (result_run[k]),
      .result_broad      (result_broad[k])
    );

    // feed each lane the scan of its own line histogram
    assign lane_scan_valid[k] = line_scan_valid[lane_channel[k][1:0]];
    assign lane_scan_bin[k] = line_scan_bin[lane_channel[k][1:0]];
    assign lane_scan_count[k] = line_scan_count[lane_channel[k][1:0]];
    assign lane_scan_last[k] = line_scan_last[lane_channel[k][1:0]];
  end

  hyp_arbiter #(
    .CH_PAR (CH_PAR)
  ) u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .result_take       (result_take),
    .result_peak_bin   (result_peak_bin),
    .result_peak_count (result_peak_count),
    .result_candidate  (result_candidate),
    .result_score      (result_score),
    .result_run        (result_run),
    .result_broad      (result_broad),
    .lane_channel      (lane_channel),
    .dwell_mon         (lane_mon),
    .dwell_lines       (dwell_lines),
    .hyst              (hyst),
    .burst_min         (burst_min),
    .busy              (arbiter_busy),
    .format            (format),
    .locked            (locked),
    .line_lock_en      (line_lock_en),
    .burst_lock_en     (burst_lock_en),
    .status            (status)
  );

  // Route lane events to the controller of the lane's channel. Lanes sample on
  // their own cadence phases, so at most one lane raises a given kind of
  // event for one controller in a cycle.
  always_comb begin
    line_request = '0;
    line_addr = '0;
    level_request = '0;
    level_addr = '0;
    event_request = '0;
    event_addr = '0;
    event_data = '0;
    for (int k = 0; k < CH_PAR; k++) begin
      if (lane_route[k] && line_valid[k]) begin
        line_request[lane_channel[k][1:0]] = 1'b1;
        line_addr[lane_channel[k][1:0]] = line_addr[lane_channel[k][1:0]] | {lane_channel[k][2], line_bin[k]};
      end
      if (lane_route[k] && level_valid[k]) begin
        level_request[lane_channel[k][0]] = 1'b1;
        level_addr[lane_channel[k][0]] = level_addr[lane_channel[k][0]] | {lane_channel[k][2:1], level_bin[k]};
      end
      if (lane_route[k] && event_valid[k]) begin
        event_request[lane_channel[k][0]] = 1'b1;
        event_addr[lane_channel[k][0]] = event_addr[lane_channel[k][0]] | {lane_channel[k][2:1], event_index[k]};
        event_data[lane_channel[k][0]] = event_data[lane_channel[k][0]] | event_byte[k];
      end
    end
  end

  // line-period histograms
  for (genvar m = 0; m < 4; m++) begin : g_line
    hist_ctrl #(
      .ADDR_BITS   (9),
      .DATA_BITS   (32),
      .REGION_BITS (1),
      .TWO_PORT    (1'b0),
      .INCREMENT   (1'b1)
    ) u_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_valid   (line_request[m]),
      .lane_addr    (line_addr[m]),
      .lane_data    (32'd0),
      .scan_request (line_scan_request[m]),
      .scan_report  (line_scan_report),
      .busy         (hist_busy[m]),
      .scan_valid   (line_scan_valid[m]),
      .scan_bin     (line_scan_bin[m]),
      .scan_count   (line_scan_count[m]),
      .scan_last    (line_scan_last[m]),
      .csr_request  (mem_request && mem_select[m]),
      .csr_addr     (mem_addr[8:0]),
      .csr_done     (mem_done[m]),
      .csr_data     (mem_data[m]),
      .mem_csb0     (line_csb[m]),
      .mem_web0     (line_web[m]),
      .mem_addr0    (line_mem_addr[m]),
      .mem_din0     (line_din[m]),
      .mem_dout0    (line_dout[m]),
      .mem_csb1     (),
      .mem_addr1    (),
      .mem_dout1    (32'd0)
    );
  end

  // level histograms
  for (genvar m = 0; m < 2; m++) begin : g_level
    hist_ctrl #(
      .ADDR_BITS   (8),
      .DATA_BITS   (32),
      .REGION_BITS (2),
      .TWO_PORT    (1'b1),
      .INCREMENT   (1'b1)
    ) u_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_valid   (level_request[m]),
      .lane_addr    (level_addr[m]),
      .lane_data    (32'd0),
      .scan_request (level_scan_request[m]),
      .scan_report  (1'b0),
      .busy         (hist_busy[4 + m]),
      .scan_valid   (),
      .scan_bin     (),
      .scan_count   (),
      .scan_last    (),
      .csr_request  (mem_request && mem_select[4 + m]),
      .csr_addr     (mem_addr[7:0]),
      .csr_done     (mem_done[4 + m]),
      .csr_data     (mem_data[4 + m]),
      .mem_csb0     (level_write_csb[m]),
      .mem_web0     (),
      .mem_addr0    (level_write_addr[m]),
      .mem_din0     (level_write_data[m]),
      .mem_dout0    (32'd0),
      .mem_csb1     (level_read_csb[m]),
      .mem_addr1    (level_read_addr[m]),
      .mem_dout1    (level_read_data[m])
    );
  end

  // slicer events
  for (genvar m = 0; m < 2; m++) begin : g_event
    hist_ctrl #(
      .ADDR_BITS   (10),
      .DATA_BITS   (8),
      .REGION_BITS (2),
      .TWO_PORT    (1'b0),
      .INCREMENT   (1'b0)
    ) u_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_valid   (event_request[m]),
      .lane_addr    (event_addr[m]),
      .lane_data    (event_data[m]),
      .scan_request (4'd0),
      .scan_report  (1'b0),
      .busy         (hist_busy[6 + m]),
      .scan_valid   (),
      .scan_bin     (),
      .scan_count   (),
      .scan_last    (),
      .csr_request  (mem_request && mem_select[6 + m]),
      .csr_addr     (mem_addr),
      .csr_done     (mem_done[6 + m]),
      .csr_data     (mem_data[6 + m]),
      .mem_csb0     (event_csb[m]),
      .mem_web0     (event_web[m]),
      .mem_addr0    (event_mem_addr[m]),
      .mem_din0     (event_din[m]),
      .mem_dout0    (event_dout[m]),
      .mem_csb1     (),
      .mem_addr1    (),
      .mem_dout1    (8'd0)
    );
  end

  // return the one outstanding window read
  always_comb begin
    mem_done_any = 1'b0;
    mem_data_any = '0;
    for (int i = 0; i < 8; i++) begin
      mem_done_any = mem_done_any || mem_done[i];
      mem_data_any = mem_data_any | (mem_done[i] ? mem_data[i] : 32'd0);
    end
  end

  // SRAM macros
  sram_line u_hist_line0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (line_csb[0]),
    .web     (line_web[0]),
    .addr    (line_mem_addr[0]),
    .din     (line_din[0]),
    .dout    (line_dout[0])
  );

  sram_line u_hist_line1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (line_csb[1]),
    .web     (line_web[1]),
    .addr    (line_mem_addr[1]),
    .din     (line_din[1]),
    .dout    (line_dout[1])
  );

  sram_line u_hist_line2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (line_csb[2]),
    .web     (line_web[2]),
    .addr    (line_mem_addr[2]),
    .din     (line_din[2]),
    .dout    (line_dout[2])
  );

  sram_line u_hist_line3 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (line_csb[3]),
    .web     (line_web[3]),
    .addr    (line_mem_addr[3]),
    .din     (line_din[3]),
    .dout    (line_dout[3])
  );

  sram_level u_hist_level0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_csb  (level_write_csb[0]),
    .write_addr (level_write_addr[0]),
    .write_data (level_write_data[0]),
    .read_csb   (level_read_csb[0]),
    .read_addr  (level_read_addr[0]),
    .read_data  (level_read_data[0])
  );

  sram_level u_hist_level1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_csb  (level_write_csb[1]),
    .write_addr (level_write_addr[1]),
    .write_data (level_write_data[1]),
    .read_csb   (level_read_csb[1]),
    .read_addr  (level_read_addr[1]),
    .read_data  (level_read_data[1])
  );

  sram_event u_event0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (event_csb[0]),
    .web     (event_web[0]),
    .addr    (event_mem_addr[0]),
    .din     (event_din[0]),
    .dout    (event_dout[0])
  );

  sram_event u_event1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (event_csb[1]),
    .web     (event_web[1]),
    .addr    (event_mem_addr[1]),
    .din     (event_din[1]),
    .dout    (event_dout[1])
  );

endmodule
