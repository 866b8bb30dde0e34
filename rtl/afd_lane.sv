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
  output logic [2:0]  result_run
);

endmodule
