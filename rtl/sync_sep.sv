// Sync separator

module sync_sep (
  input  logic               clk,
  input  logic               rst_n,

  // lane control and samples
  input  logic               restart,
  input  logic               dwell_end,
  input  logic               abort,
  input  logic               mon,
  input  logic               active,
  input  logic               sample_valid,
  input  logic [9:0]         sample,
  input  logic [1:0]         mark,
  input  logic               level_en,

  // level-histogram event
  output logic               level_valid,
  output logic [5:0]         level_bin,

  // sample and pulse stream, one entry per sample
  output logic               stream_valid,
  output logic [23:0]        stream_count,
  output logic signed [10:0] stream_value,
  output logic               stream_skip,
  output logic               stream_lost,
  output logic               stream_leading,
  output logic               stream_accepted,
  output logic [11:0]        stream_width,
  output logic [23:0]        stream_lead_count,
  output logic               stream_interval_lost,
  output logic               stream_restart,
  output logic               stream_mon,
  output logic               stream_end,

  // leading-edge time of the last leading edge, in sixteenths of a sample
  output logic [27:0]        lead_time
);

  localparam logic [1:0] MARK_SKIPPED = 2'd1;
  localparam logic [1:0] MARK_LOST = 2'd2;

  // Input stage

  logic       in_valid;
  logic       in_restart;
  logic       in_mon;
  logic       in_end;
  logic [9:0] in_sample;
  logic [1:0] in_mark;

  // Register the sample, the tokens and the level event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_restart <= 1'b0;
      in_mon <= 1'b0;
      in_end <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      in_valid <= sample_valid & active & ~abort;
      in_restart <= restart;
      in_mon <= mon;
      in_end <= dwell_end;
      level_valid <= sample_valid & active & level_en & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= sample;
    in_mark <= mark;
    level_bin <= sample[9:4];
  end

  // Level and slicer state

  logic [23:0] count;
  logic [9:0]  tip;
  logic [9:0]  blank;
  logic [9:0]  blank_tip;
  logic        blank_known;
  logic        blank_armed;
  logic [3:0]  blank_wait;
  logic [9:0]  previous_sample;
  logic        previous_low;
  logic        have_previous;
  logic        in_pulse;
  logic [11:0] width;
  logic [23:0] lead_count;
  logic        lost_since_accepted;
  logic        pulse_lost;
  logic        pulse_lost_after;
  logic [9:0]  lead_tip;
  logic        pulse_void;

  // Take the restart ahead of a sample in the same cycle. The count restarts at all ones, so the first
  // sample of a dwell is counted as 0.
  logic [23:0] base_count;
  logic [9:0]  base_tip;
  logic        base_known;
  logic        base_armed;
  logic        base_have_previous;
  logic        base_in_pulse;
  logic        base_lost;

  assign base_count = in_restart ? 24'hFF_FFFF : count;
  assign base_tip = in_restart ? 10'd1023 : tip;
  assign base_known = in_restart ? 1'b0 : blank_known;
  assign base_armed = in_restart ? 1'b0 : blank_armed;
  assign base_have_previous = in_restart ? 1'b0 : have_previous;
  assign base_in_pulse = in_restart ? 1'b0 : in_pulse;
  assign base_lost = in_restart ? 1'b1 : lost_since_accepted;

  // Advance the count by two over a skipped sample
  logic        skipped;
  logic        lost_now;
  logic [23:0] sample_count;

  assign skipped = (in_mark == MARK_SKIPPED);
  assign lost_now = (in_mark == MARK_LOST);
  assign sample_count = base_count + (skipped ? 24'd2 : 24'd1);

  // Form the slice level from the tip and blanking levels
  logic signed [10:0] level_span;
  logic [9:0]         half_span;
  logic [10:0]        slice;

  assign level_span = $signed({1'b0, blank}) - $signed({1'b0, base_tip});
  assign half_span = level_span[10] ? 10'd0 : 10'(level_span >>> 1);
  assign slice = {1'b0, base_tip} + (base_known ? {1'b0, half_span} : 11'd96);

  // Slice the sample and find the edges
  logic low;
  logic leading;
  logic trailing;
  logic accepted;

  assign low = ({1'b0, in_sample} < slice);
  assign leading = base_have_previous & low & ~previous_low;
  assign trailing = base_have_previous & ~low & previous_low & base_in_pulse;
  assign accepted = trailing & (width >= 12'd8) & ~pulse_void;

  // Track the sync tip
  logic [9:0] tip_next;

  always_comb begin
    if (in_sample < base_tip) begin
      tip_next = in_sample;
    end else if (sample_count[5:0] == 6'd0 && base_tip != 10'd1023) begin
      tip_next = base_tip + 10'd1;
    end else begin
      tip_next = base_tip;
    end
  end

  // Move the blanking level by an eighth of its error
  logic               blank_due;
  logic signed [10:0] blank_error;
  logic signed [10:0] blank_step;
  logic [9:0]         blank_next;

  assign blank_due = base_armed & (blank_wait <= (skipped ? 4'd2 : 4'd1));
  assign blank_error = $signed({1'b0, in_sample}) - $signed({1'b0, blank});
  assign blank_step = blank_error >>> 3;
  assign blank_next = base_known ? 10'(blank_step + $signed({1'b0, blank})) : in_sample;

  // Forget the blanking level when a sample falls more than 64 below the tip level that went with its
  // last update. The level then came from a pulse that was not a sync pulse (a dwell that starts in the
  // last cycles of a burst slices the blanking after it as one), and it is taken again from the next pulse.
  // The intervals on both sides of the pulse that holds such a sample are void, as its edges may be wrong.
  logic tip_drop;
  logic void_now;

  assign tip_drop = base_known & (({1'b0, in_sample} + 11'd64) < {1'b0, blank_tip});

  // Ignore a pulse that holds a low sample more than 64 below the tip level that its leading edge was
  // sliced with. Its leading edge was then sliced against a level that no sync tip had set (a dwell that
  // starts in a burst or in the picture), and with a dark picture the pulse runs on through the next sync
  // tip, as wide as a broad pulse. The interval across it is void.
  logic [9:0] edge_tip;
  logic       lead_drop;

  assign edge_tip = leading ? base_tip : lead_tip;
  assign lead_drop = (leading | (base_in_pulse & low)) & (({1'b0, in_sample} + 11'd64) < {1'b0, edge_tip});
  assign void_now = lost_now | tip_drop | lead_drop;

  // Count the low samples of a pulse, saturating
  logic [12:0] width_sum;
  logic [11:0] width_next;

  assign width_sum = {1'b0, width} + (skipped ? 13'd2 : 13'd1);
  assign width_next = width_sum[12] ? 12'd4095 : width_sum[11:0];

  // Update the separator state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 24'hFF_FFFF;
      tip <= 10'd1023;
      blank_known <= 1'b0;
      blank_armed <= 1'b0;
      blank_wait <= 4'd0;
      have_previous <= 1'b0;
      previous_low <= 1'b0;
      in_pulse <= 1'b0;
      width <= 12'd0;
      lost_since_accepted <= 1'b1;
      pulse_lost <= 1'b1;
      pulse_lost_after <= 1'b0;
      pulse_void <= 1'b0;
    end else if (in_valid) begin
      count <= sample_count;
      tip <= tip_next;
      have_previous <= 1'b1;
      previous_low <= low;

      blank_known <= (base_known | blank_due) & ~tip_drop;

      if (tip_drop) begin
        blank_armed <= 1'b0;
      end else if (accepted) begin
        blank_armed <= 1'b1;
        blank_wait <= 4'd8;
      end else if (blank_due) begin
        blank_armed <= 1'b0;
      end else begin
        blank_armed <= base_armed;
        blank_wait <= blank_wait - (skipped ? 4'd2 : 4'd1);
      end

      if (leading) begin
        pulse_void <= lead_drop;
      end else if (base_in_pulse) begin
        pulse_void <= pulse_void | lead_drop;
      end

      if (leading) begin
        in_pulse <= 1'b1;
        width <= 12'd1;
      end else if (trailing) begin
        in_pulse <= 1'b0;
      end else begin
        in_pulse <= base_in_pulse;
        if (base_in_pulse) begin
          width <= width_next;
        end
      end

      if (leading) begin
        pulse_lost <= base_lost | void_now;
        pulse_lost_after <= void_now;
      end else if (base_in_pulse) begin
        pulse_lost <= pulse_lost | tip_drop;
        pulse_lost_after <= pulse_lost_after | void_now;
      end

      if (accepted) begin
        lost_since_accepted <= pulse_lost_after | lost_now;
      end else begin
        lost_since_accepted <= base_lost | void_now;
      end
    end else if (in_restart) begin
      count <= 24'hFF_FFFF;
      tip <= 10'd1023;
      blank_known <= 1'b0;
      blank_armed <= 1'b0;
      have_previous <= 1'b0;
      in_pulse <= 1'b0;
      lost_since_accepted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_sample <= in_sample;
      if (blank_due) begin
        blank <= blank_next;
        blank_tip <= base_tip;
      end
      if (leading) begin
        lead_count <= sample_count;
        lead_tip <= base_tip;
      end
    end
  end

  // Stream stage

  logic [9:0]  stream_before;
  logic [9:0]  stream_after;
  logic [10:0] stream_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_restart <= 1'b0;
      stream_mon <= 1'b0;
      stream_end <= 1'b0;
      stream_leading <= 1'b0;
      stream_accepted <= 1'b0;
    end else begin
      stream_valid <= in_valid & ~abort;
      stream_restart <= in_restart;
      stream_mon <= in_mon;
      stream_end <= in_end;
      stream_leading <= in_valid & leading;
      stream_accepted <= in_valid & accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stream_count <= sample_count;
      stream_value <= $signed({1'b0, in_sample}) - $signed({1'b0, blank});
      stream_skip <= skipped;
      stream_lost <= lost_now;
      stream_width <= width;
      stream_lead_count <= lead_count;
      stream_interval_lost <= pulse_lost;
      stream_before <= previous_sample;
      stream_after <= in_sample;
      stream_slice <= slice;
    end
  end

  // Edge fraction

  logic [23:0] fraction_base;
  logic        fraction_skip;
  logic [3:0]  fraction;
  logic        fraction_valid;
  logic        fraction_busy;

  edge_fraction u_fraction (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (stream_valid & stream_leading),
    .sample_before  (stream_before),
    .sample_after   (stream_after),
    .slice          (stream_slice),
    .count          (stream_count),
    .skip           (stream_skip),
    .busy           (fraction_busy),
    .result_valid   (fraction_valid),
    .result_base    (fraction_base),
    .result_skip    (fraction_skip),
    .result_fraction(fraction)
  );

  // Add the fraction, doubled across a skipped sample
  always_ff @(posedge clk) begin
    if (fraction_valid) begin
      lead_time <= {fraction_base, 4'd0} + (fraction_skip ? {23'd0, fraction, 1'b0} : {24'd0, fraction});
    end
  end

  // Check that a pulse is never reported before its own leading-edge time is ready
  always_ff @(posedge clk) begin
    if (rst_n && stream_valid && stream_accepted) begin
      accepted_after_fraction: assert (!fraction_valid && !fraction_busy);
    end
  end

endmodule
