// Hypothesis arbiter

module hyp_arbiter #(
  parameter int CH_PAR = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // dwell results
  input  logic [CH_PAR-1:0]       result_take,
  input  logic [CH_PAR-1:0][7:0]  result_peak_bin,
  input  logic [CH_PAR-1:0][15:0] result_peak_count,
  input  logic [CH_PAR-1:0][2:0]  result_candidate,
  input  logic [CH_PAR-1:0][23:0] result_score,
  input  logic [CH_PAR-1:0][2:0]  result_run,
  input  logic [CH_PAR-1:0]       result_broad,
  input  logic [CH_PAR-1:0][2:0]  lane_channel,
  input  logic                    dwell_mon,

  // dwell settings
  input  logic [7:0]              dwell_lines,
  input  logic [3:0]              hyst,
  input  logic [15:0]             burst_min,
  output logic                    busy,

  // decisions
  output logic [7:0][3:0]         format,
  output logic [7:0]              locked,
  output logic [7:0]              line_lock_en,
  output logic [7:0]              burst_lock_en,
  output logic [7:0][31:0]        status
);

  import afd_pkg::*;

  // nominal line-period bins
  localparam logic [7:0] BIN_1080P30 = 8'd20;
  localparam logic [7:0] BIN_1080P25 = 8'd60;
  localparam logic [7:0] BIN_720P30 = 8'd120;
  localparam logic [7:0] BIN_720P25 = 8'd180;
  localparam logic [7:0] BIN_NTSC = 8'd249;
  localparam logic [7:0] BIN_PAL = 8'd252;

  // half-line pulses of an SD vertical interval (NTSC bin 34, PAL bin 36)
  localparam logic [7:0] BIN_HALF_LINE_LOW = 8'd33;
  localparam logic [7:0] BIN_HALF_LINE_HIGH = 8'd37;

  // held lane results
  logic [CH_PAR-1:0]       held;
  logic [CH_PAR-1:0][7:0]  held_peak_bin;
  logic [CH_PAR-1:0][15:0] held_peak_count;
  logic [CH_PAR-1:0][2:0]  held_candidate;
  logic [CH_PAR-1:0][23:0] held_score;
  logic [CH_PAR-1:0][2:0]  held_run;
  logic [CH_PAR-1:0]       held_broad;

  // selected result
  logic                    pick_valid;
  logic [1:0]              pick;
  logic [7:0]              pick_peak_bin;
  logic [15:0]             pick_peak_count;
  logic [2:0]              pick_candidate;
  logic [23:0]             pick_score;
  logic [2:0]              pick_run;
  logic                    pick_broad;
  logic [2:0]              pick_channel;

  // line class of the selected result
  logic                    peak_ok;
  logic                    class_720;
  logic                    class_1080;
  logic                    class_ntsc;
  logic                    class_pal;
  logic                    half_line;
  logic [2:0]              template_run;
  logic                    run_long;
  logic                    run_short;
  logic                    burst_unseen;
  logic                    no_decision;
  logic                    burst_ok;
  logic [3:0]              current_format;
  logic [3:0]              hypothesis;

  // hypothesis stage
  logic                    h_valid;
  logic [2:0]              h_channel;
  logic [3:0]              h_value;
  logic                    h_mon;
  logic                    h_no_decision;
  logic [7:0]              h_peak_bin;
  logic [2:0]              h_run;
  logic [2:0]              h_candidate;
  logic [3:0]              h_old_candidate;
  logic [3:0]              h_old_count;
  logic [3:0]              h_old_format;

  // channel state
  logic [3:0]              state_format [CHANNELS];
  logic [3:0]              state_candidate [CHANNELS];
  logic [3:0]              state_count [CHANNELS];
  logic                    state_locked [CHANNELS];
  logic                    state_burst [CHANNELS];
  logic [7:0]              state_peak_bin [CHANNELS];
  logic [2:0]              state_run [CHANNELS];
  logic [2:0]              state_best [CHANNELS];

  // update of the channel in the hypothesis stage
  logic [3:0]              old_candidate;
  logic [3:0]              old_count;
  logic [3:0]              old_format;
  logic [3:0]              new_candidate;
  logic [3:0]              new_count;
  logic [3:0]              new_format;
  logic                    new_locked;
  logic                    new_burst;
  logic [7:0]              channel_gclk;

  // hold each lane result until its turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_peak_bin <= '0;
      held_peak_count <= '0;
      held_candidate <= '0;
      held_score <= '0;
      held_run <= '0;
      held_broad <= '0;
    end else begin
      for (int k = 0; k < CH_PAR; k++) begin
        if (result_take[k]) begin
          held[k] <= 1'b1;
          held_peak_bin[k] <= result_peak_bin[k];
          held_peak_count[k] <= result_peak_count[k];
          held_candidate[k] <= result_candidate[k];
          held_score[k] <= result_score[k];
          held_run[k] <= result_run[k];
          held_broad[k] <= result_broad[k];
        end else if (pick_valid && pick == 2'(k)) begin
          held[k] <= 1'b0;
        end
      end
    end
  end

  // pick the lowest held lane
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int k = CH_PAR - 1; k >= 0; k--) begin
      if (held[k]) begin
        pick_valid = 1'b1;
        pick = 2'(k);
      end
    end
    pick_peak_bin = held_peak_bin[pick];
    pick_peak_count = held_peak_count[pick];
    pick_candidate = held_candidate[pick];
    pick_score = held_score[pick];
    pick_run = held_run[pick];
    pick_broad = held_broad[pick];
    pick_channel = lane_channel[pick];
  end

  // classify the line period
  assign peak_ok = pick_peak_count >= 16'(dwell_lines >> 1);
  assign class_1080 = peak_ok && ((pick_peak_bin >= BIN_1080P30 - 8'd1 && pick_peak_bin <= BIN_1080P30 + 8'd1)
                                || (pick_peak_bin >= BIN_1080P25 - 8'd1 && pick_peak_bin <= BIN_1080P25 + 8'd1));
  assign class_720 = peak_ok && ((pick_peak_bin >= BIN_720P30 - 8'd1 && pick_peak_bin <= BIN_720P30 + 8'd1)
                               || (pick_peak_bin >= BIN_720P25 - 8'd1 && pick_peak_bin <= BIN_720P25 + 8'd1));
  assign class_ntsc = peak_ok && pick_peak_bin >= BIN_NTSC - 8'd1 && pick_peak_bin <= BIN_NTSC + 8'd1;
  assign class_pal = peak_ok && pick_peak_bin >= BIN_PAL - 8'd1 && pick_peak_bin <= BIN_PAL + 8'd1;
  assign half_line = peak_ok && pick_peak_bin >= BIN_HALF_LINE_LOW && pick_peak_bin <= BIN_HALF_LINE_HIGH;
  assign burst_ok = pick_score >= 24'(burst_min);
  assign current_format = state_format[pick_channel];

  // Compare a complete vertical run with the template of the class. A dwell
  // without one, as most dwells on broadcast video are, has run 0. A shorter
  // run comes from a dwell that started inside the vertical interval. A run of
  // one counts as none, and the lines after it decide.
  assign template_run = class_ntsc ? 3'd6 : 3'd5;
  assign run_long = (pick_run > template_run);
  assign run_short = (pick_run > 3'd1) && (pick_run < template_run);
  assign no_decision = half_line || (!dwell_mon && run_short && (class_720 || class_1080 || class_ntsc || class_pal))
                       || burst_unseen;

  // Leave the decision as it stands when an HD dwell fails the burst test after a broad pulse, because the
  // broad lines of the vertical interval carry no burst and a short dwell then closes too few gates.
  assign burst_unseen = !dwell_mon && pick_broad && !run_long && (class_720 || class_1080) && !burst_ok;

  // form the hypothesis
  always_comb begin
    hypothesis = FMT_NONE;
    if (dwell_mon) begin
      if ((class_720 && (current_format == FMT_AHD720 || current_format == FMT_TVI720 || current_format == FMT_CVI720))
          || (class_1080 && (current_format == FMT_AHD1080 || current_format == FMT_TVI1080 || current_format == FMT_CVI1080))
          || (class_ntsc && current_format == FMT_NTSC)
          || (class_pal && current_format == FMT_PAL)) begin
        hypothesis = current_format;
      end
    end else if (run_long) begin
      hypothesis = FMT_NONE;
    end else if (class_720 || class_1080) begin
      if (burst_ok && pick_candidate <= 3'd5 && pick_candidate[0] == class_1080) begin
        hypothesis = 4'(pick_candidate) + 4'd1;
      end
    end else if (class_ntsc) begin
      hypothesis = FMT_NTSC;
    end else if (class_pal) begin
      hypothesis = FMT_PAL;
    end
  end

  // Register the hypothesis with the channel state, read one stage early. No
  // channel has two results in flight, because a group holds distinct
  // channels and a monitor dwell only one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_channel <= '0;
      h_value <= '0;
      h_mon <= 1'b0;
      h_no_decision <= 1'b0;
      h_peak_bin <= '0;
      h_run <= '0;
      h_candidate <= '0;
      h_old_candidate <= '0;
      h_old_count <= '0;
      h_old_format <= '0;
    end else begin
      h_valid <= pick_valid;
      h_channel <= pick_channel;
      h_value <= hypothesis;
      h_mon <= dwell_mon;
      h_no_decision <= no_decision;
      h_peak_bin <= pick_peak_bin;
      h_run <= pick_run;
      h_candidate <= pick_candidate;
      h_old_candidate <= state_candidate[pick_channel];
      h_old_count <= state_count[pick_channel];
      h_old_format <= current_format;
    end
  end

  assign busy = (held != '0) || h_valid;

  // apply hysteresis to the channel of the hypothesis
  always_comb begin
    old_candidate = h_old_candidate;
    old_count = h_old_count;
    old_format = h_old_format;
    if (h_value == old_candidate) begin
      new_count = (old_count == 4'd15) ? old_count : old_count + 4'd1;
    end else begin
      new_count = 4'd1;
    end
    new_candidate = h_value;
    new_format = (new_count >= hyst) ? new_candidate : old_format;
    new_locked = (new_format != FMT_NONE) && (new_candidate == new_format) && (new_count >= hyst);
    new_burst = new_locked && (5'(new_count) >= 5'(hyst) + 5'd1);
  end

  // Keep each channel's state behind clock gates of its own, opened in reset
  // so that a simulator that starts with the reset already low clears it. The
  // decision has a gate apart from the measurements, since a dwell that gives
  // no hypothesis leaves it as it stands and updates only the measurements.
  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    logic decision_gclk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      ((h_valid && h_channel == 3'(n)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (channel_gclk[n])
    );

    clk_gate u_decision_gate (
      .clk         (clk),
      .enable      ((h_valid && h_channel == 3'(n) && !h_no_decision) || !rst_n),
      .test_enable (scan_en),
      .gclk        (decision_gclk)
    );

    logic [3:0] format_q;
    logic [3:0] candidate_q;
    logic [3:0] count_q;
    logic       locked_q;
    logic       burst_q;
    logic [7:0] peak_bin_q;
    logic [2:0] run_q;
    logic [2:0] best_q;

    always_ff @(posedge decision_gclk or negedge rst_n) begin
      if (!rst_n) begin
        format_q <= '0;
        candidate_q <= '0;
        count_q <= '0;
        locked_q <= 1'b0;
        burst_q <= 1'b0;
      end else begin
        format_q <= new_format;
        candidate_q <= new_candidate;
        count_q <= new_count;
        locked_q <= new_locked;
        burst_q <= new_burst;
      end
    end

    always_ff @(posedge channel_gclk[n] or negedge rst_n) begin
      if (!rst_n) begin
        peak_bin_q <= '0;
        run_q <= '0;
        best_q <= '0;
      end else begin
        peak_bin_q <= h_peak_bin;
        if (!h_mon) begin
          run_q <= h_run;
          best_q <= h_candidate;
        end
      end
    end

    assign state_format[n] = format_q;
    assign state_candidate[n] = candidate_q;
    assign state_count[n] = count_q;
    assign state_locked[n] = locked_q;
    assign state_burst[n] = burst_q;
    assign state_peak_bin[n] = peak_bin_q;
    assign state_run[n] = run_q;
    assign state_best[n] = best_q;

    assign format[n] = state_format[n];
    assign locked[n] = state_locked[n];
    assign line_lock_en[n] = state_locked[n];
    assign burst_lock_en[n] = state_burst[n];
    assign status[n] = {2'b00, state_best[n], state_run[n], state_peak_bin[n], state_candidate[n],
                        state_count[n], 1'b0, state_burst[n], state_locked[n], state_locked[n], state_format[n]};
  end

endmodule
