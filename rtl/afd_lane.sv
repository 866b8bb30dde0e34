// Measurement lane

module afd_lane (
  input  logic        clk,            // det_clk
  input  logic        rst_n,
  input  logic        scan_en,        // clock-gate test enable

  // control from chan_sched
  input  logic        restart,        // one-cycle pulse at dwell start: clear all lane state
  input  logic        active,         // a dwell is running on this lane
  input  logic        mon,            // monitor dwell: correlator and matcher clock-gated
  input  logic        dwell_end,      // one-cycle pulse after the last sample of a completed dwell
  input  logic        abort,          // one-cycle pulse: dwell aborted, no result
  input  logic        sample_valid,   // one-cycle pulse per sample
  input  logic [9:0]  sample,
  input  logic [1:0]  mark,           // 0 plain, 1 SKIPPED (advance by two), 2 LOST
  input  logic        level_en,       // count this sample in the level histogram

  // configuration, stable during a dwell
  input  logic [11:0] broad_min,
  input  logic [10:0] burst_start,
  input  logic [5:0][15:0] nco_inc,

  // histogram events, registered here (the edge that starts the 5-cycle budget)
  output logic        level_valid,
  output logic [5:0]  level_bin,
  output logic        line_valid,
  output logic [7:0]  line_bin,
  output logic        event_valid,
  output logic [7:0]  event_index,
  output logic [7:0]  event_byte,

  // dwell-end scan of the line histogram, bins in order 0..255
  input  logic        scan_valid,
  input  logic [7:0]  scan_bin,
  input  logic [31:0] scan_count,
  input  logic        scan_last,

  // dwell result, one-cycle pulse once the scan has finished after dwell_end
  output logic        result_valid,
  output logic [7:0]  result_peak_bin,
  output logic [15:0] result_peak_count,   // saturating
  output logic [2:0]  result_candidate,
  output logic [23:0] result_score,
  output logic [2:0]  result_run,
  output logic        result_broad
);

  // Sync separator

  logic               stream_valid;
  logic [23:0]        stream_count;
  logic signed [10:0] stream_value;
  logic               stream_skip;
  logic               stream_lost;
  logic               stream_leading;
  logic               stream_accepted;
  logic [11:0]        stream_width;
  logic [23:0]        stream_lead_count;
  logic               stream_interval_lost;
  logic               stream_restart;
  logic               stream_mon;
  logic               stream_end;
  logic [27:0]        lead_time;

  sync_sep u_sync_sep (
    .clk                 (clk),
    .rst_n               (rst_n),
    .restart             (restart),
    .dwell_end           (dwell_end),
    .abort               (abort),
    .mon                 (mon),
    .active              (active),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .mark                (mark),
    .level_en            (level_en),
    .level_valid         (level_valid),
    .level_bin           (level_bin),
    .stream_valid        (stream_valid),
    .stream_count        (stream_count),
    .stream_value        (stream_value),
    .stream_skip         (stream_skip),
    .stream_lost         (stream_lost),
    .stream_leading      (stream_leading),
    .stream_accepted     (stream_accepted),
    .stream_width        (stream_width),
    .stream_lead_count   (stream_lead_count),
    .stream_interval_lost(stream_interval_lost),
    .stream_restart      (stream_restart),
    .stream_mon          (stream_mon),
    .stream_end          (stream_end),
    .lead_time           (lead_time)
  );

  // Line-period unit

  logic        peak_valid;
  logic [7:0]  peak_bin;
  logic [15:0] peak_count;

  line_period u_line_period (
    .clk                 (clk),
    .rst_n               (rst_n),
    .abort               (abort),
    .stream_valid        (stream_valid),
    .stream_accepted     (stream_accepted),
    .stream_interval_lost(stream_interval_lost),
    .lead_time           (lead_time),
    .line_valid          (line_valid),
    .line_bin            (line_bin),
    .scan_valid          (scan_valid),
    .scan_bin            (scan_bin),
    .scan_count          (scan_count),
    .scan_last           (scan_last),
    .peak_valid          (peak_valid),
    .peak_bin            (peak_bin),
    .peak_count          (peak_count)
  );

  // Burst correlator

  logic [2:0]  best_candidate;
  logic [23:0] best_score;

  burst_corr u_burst_corr (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .abort            (abort),
    .broad_min        (broad_min),
    .burst_start      (burst_start),
    .nco_inc          (nco_inc),
    .stream_valid     (stream_valid),
    .stream_count     (stream_count),
    .stream_value     (stream_value),
    .stream_skip      (stream_skip),
    .stream_lost      (stream_lost),
    .stream_leading   (stream_leading),
    .stream_accepted  (stream_accepted),
    .stream_width     (stream_width),
    .stream_lead_count(stream_lead_count),
    .stream_restart   (stream_restart),
    .stream_mon       (stream_mon),
    .stream_end       (stream_end),
    .best_candidate   (best_candidate),
    .best_score       (best_score)
  );

  // Vertical-sync matcher

  logic [2:0] run_length;
  logic       broad_seen;

  vsync_match u_vsync_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .abort          (abort),
    .broad_min      (broad_min),
    .stream_valid   (stream_valid),
    .stream_accepted(stream_accepted),
    .stream_width   (stream_width),
    .stream_restart (stream_restart),
    .stream_mon     (stream_mon),
    .stream_end     (stream_end),
    .event_valid    (event_valid),
    .event_index    (event_index),
    .event_byte     (event_byte),
    .run_length     (run_length),
    .broad_seen     (broad_seen)
  );

  // Dwell result

  logic result_pending;
  logic result_mon;

  // Wait for the scan that follows dwell_end, which may end after the next restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_mon <= 1'b0;
      result_valid <= 1'b0;
      result_peak_bin <= 8'd0;
      result_peak_count <= 16'd0;
      result_candidate <= 3'd0;
      result_score <= 24'd0;
      result_run <= 3'd0;
      result_broad <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (dwell_end) begin
        result_pending <= 1'b1;
        result_mon <= mon;
      end else if (peak_valid & result_pending) begin
        result_pending <= 1'b0;
        result_valid <= 1'b1;
        result_peak_bin <= peak_bin;
        result_peak_count <= peak_count;
        result_candidate <= result_mon ? 3'd0 : best_candidate;
        result_score <= result_mon ? 24'd0 : best_score;
        result_run <= result_mon ? 3'd0 : run_length;
        result_broad <= ~result_mon & broad_seen;
      end
    end
  end

endmodule
