// Vertical-sync matcher, without clock gates
// Reference for the gating proof: rtl/vsync_match.sv of commit 63ce9d3. The unit has had its matcher
// gate since it was written. Here the counters run on the unit's clock, and the clear and pulse conditions
// that make up the gate's enable are their load enable.

module vsync_match_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [11:0] broad_min,

  // accepted pulses and tokens from the sync separator
  input  logic        stream_valid,
  input  logic        stream_accepted,
  input  logic [11:0] stream_width,
  input  logic        stream_restart,
  input  logic        stream_mon,
  input  logic        stream_end,

  // slicer event
  output logic        event_valid,
  output logic [7:0]  event_index,
  output logic [7:0]  event_byte,

  // length of the last complete run of the dwell, and whether the dwell held a broad pulse
  output logic [2:0]  run_length,
  output logic        broad_seen
);

  logic dwell_mon;
  logic pulse;
  logic clear;

  // Follow the dwell mode from its restart token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_mon <= 1'b0;
    end else if (stream_restart) begin
      dwell_mon <= stream_mon;
    end
  end

  assign pulse = stream_valid & stream_accepted & ~dwell_mon & ~stream_restart;
  assign clear = stream_restart & ~stream_mon;

  // Classify the pulse and form its event
  logic       broad;
  logic [8:0] index;
  logic       in_run;
  logic [2:0] run_count;
  logic [2:0] last_run;
  logic       any_broad;
  logic [8:0] index_used;
  logic [6:0] width_code;

  assign broad = (stream_width >= broad_min);
  assign index_used = (broad & ~in_run) ? 9'd0 : index;
  assign width_code = (stream_width[11:10] != 2'd0) ? 7'd127 : stream_width[9:3];

  // Advance the index and the run counters
  always_ff @(posedge clk) begin
    if (clear) begin
      index <= 9'd0;
      in_run <= 1'b0;
      run_count <= 3'd0;
      last_run <= 3'd0;
      any_broad <= 1'b0;
    end else if (pulse) begin
      if (!index_used[8]) begin
        index <= index_used + 9'd1;
      end else begin
        index <= index_used;
      end
      event_index <= index_used[7:0];
      event_byte <= {broad, width_code};

      if (broad) begin
        any_broad <= 1'b1;
        in_run <= 1'b1;
        if (!in_run) begin
          run_count <= 3'd1;
        end else if (run_count != 3'd7) begin
          run_count <= run_count + 3'd1;
        end
      end else if (in_run) begin
        in_run <= 1'b0;
        last_run <= run_count;
      end
    end
  end

  // Raise the event only inside the first 256 entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= pulse & ~index_used[8] & ~abort;
    end
  end

  // Hold the run length at the end of the dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 3'd0;
      broad_seen <= 1'b0;
    end else if (stream_end) begin
      run_length <= last_run;
      broad_seen <= any_broad;
    end
  end

endmodule
