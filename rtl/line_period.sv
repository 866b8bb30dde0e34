// Line-period unit

module line_period (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // accepted pulses from the sync separator
  input  logic        stream_valid,
  input  logic        stream_accepted,
  input  logic        stream_interval_lost,
  input  logic [27:0] lead_time,

  // line-histogram event
  output logic        line_valid,
  output logic [7:0]  line_bin,

  // dwell-end scan, bins in order
  input  logic        scan_valid,
  input  logic [7:0]  scan_bin,
  input  logic [31:0] scan_count,
  input  logic        scan_last,

  // peak of the finished scan
  output logic        peak_valid,
  output logic [7:0]  peak_bin,
  output logic [15:0] peak_count
);

  // Bin 0 starts at 720 samples, less half a sample for the rounding
  localparam logic [27:0] BIN_ZERO_TIME = 28'd11512;

  logic        pulse;
  logic [27:0] previous_lead;
  logic        interval_valid;
  logic [27:0] interval;

  assign pulse = stream_valid & stream_accepted;

  // Take the interval between leading edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_valid <= 1'b0;
    end else begin
      interval_valid <= pulse & ~stream_interval_lost & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (pulse) begin
      previous_lead <= lead_time;
      interval <= lead_time - previous_lead;
    end
  end

  // Round, offset and limit the interval to a bin
  logic [28:0] offset;
  logic [7:0]  bin;

  assign offset = {1'b0, interval} - {1'b0, BIN_ZERO_TIME};

  always_comb begin
    if (offset[28]) begin
      bin = 8'd0;
    end else if (offset[27:14] != 14'd0) begin
      bin = 8'd255;
    end else begin
      bin = 8'(offset >> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= interval_valid & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    line_bin <= bin;
  end

  // Peak search over the scan

  logic        scan_first;
  logic [31:0] best_count;
  logic [7:0]  best_bin;
  logic        take;

  assign take = scan_first | (scan_count > best_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_first <= 1'b1;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= scan_valid & scan_last;
      if (scan_valid) begin
        scan_first <= scan_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid & take) begin
      best_count <= scan_count;
      best_bin <= scan_bin;
    end
  end

  // Report the peak with its count saturated to 16 bits
  always_comb begin
    peak_bin = best_bin;
    if (best_count[31:16] != 16'd0) begin
      peak_count = 16'hFFFF;
    end else begin
      peak_count = best_count[15:0];
    end
  end

endmodule
