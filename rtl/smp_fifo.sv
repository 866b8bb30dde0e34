// Sample FIFO with slip marks

module smp_fifo (
  input  logic       test_mode,
  input  logic       scan_en,

  // write side
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic [9:0] wr_data,
  input  logic       wr_valid,

  // read side
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_pop,
  output logic       rd_nonempty,
  output logic [9:0] rd_data,
  output logic [1:0] rd_mark
);

  localparam logic [1:0] MARK_PLAIN = 2'd0;
  localparam logic [1:0] MARK_SKIPPED = 2'd1;
  localparam logic [1:0] MARK_LOST = 2'd2;

  function automatic logic [4:0] to_gray(input logic [4:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [11:0] mem_q [16];

  // flush request and its handshake
  logic       flush_set_n;
  logic       flush_q;
  logic       ack_low_q;
  logic       ack_seen;
  logic       flush_seen;
  logic       ack_q;
  logic       wr_side_rst_n;

  // write side
  logic [9:0] data_q;
  logic       valid_q;
  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [1:0] mark_q;
  logic       skip_q;
  logic [4:0] rd_gray_seen;
  logic [4:0] fill;
  logic       full;
  logic       over_slip;
  logic       skip_now;
  logic       write_now;

  // read side
  logic [4:0] rd_bin_q;
  logic [4:0] rd_gray_q;
  logic [4:0] wr_gray_seen;
  logic [4:0] rd_bin_next;

  // Either reset sets the request at once. It is cleared in wr_clk only after
  // the read side has acknowledged this request, and an acknowledge still high
  // from an earlier request does not count until it has been seen low.
  assign flush_set_n = wr_rst_n & rd_rst_n;

  always_ff @(posedge wr_clk or negedge flush_set_n) begin
    if (!flush_set_n) begin
      flush_q <= 1'b1;
      ack_low_q <= 1'b0;
    end else begin
      if (!ack_seen) begin
        ack_low_q <= 1'b1;
      end
      if (ack_seen && ack_low_q) begin
        flush_q <= 1'b0;
      end
    end
  end

  sync_bit u_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // Hold the write side in reset with the request. Scan test takes the pin
  // reset instead, because the request flop shifts with the chain.
  assign wr_side_rst_n = test_mode ? wr_rst_n : !flush_q;

  // register the pins
  always_ff @(posedge wr_clk) begin
    data_q <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= wr_valid;
    end
  end

  // bring the read pointer into wr_clk
  for (genvar i = 0; i < 5; i++) begin : gen_rd_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_gray_q[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // compute the fill as seen here, never below the true occupancy
  assign fill = wr_bin_q - from_gray(rd_gray_seen);
  assign full = fill[4];
  assign over_slip = fill > 5'd6;
  assign skip_now = valid_q && !full && over_slip && !skip_q;
  assign write_now = valid_q && !full && !skip_now;

  // write, skip or lose each sample
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      mark_q <= MARK_LOST;
      skip_q <= 1'b0;
    end else if (valid_q) begin
      if (full) begin
        mark_q <= MARK_LOST;
        skip_q <= 1'b0;
      end else if (skip_now) begin
        skip_q <= 1'b1;
        if (mark_q != MARK_LOST) begin
          mark_q <= MARK_SKIPPED;
        end
      end else begin
        wr_bin_q <= wr_bin_q + 5'd1;
        wr_gray_q <= to_gray(wr_bin_q + 5'd1);
        mark_q <= MARK_PLAIN;
        skip_q <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic [11:0] entry_q;

    // Clock the entry only when it is written
    // The gate's enable is the entry's load enable, so the entry needs no hold multiplexer.
    clk_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write_now && wr_bin_q[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {mark_q, data_q};
    end

    assign mem_q[e] = entry_q;
  end

  // synchronize the request and the write pointer into rd_clk
  // The request takes one stage fewer than the pointer, so a pointer cleared
  // by the reset reaches the read side only after the request does.
  sync_bit u_flush_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (flush_q),
    .q     (flush_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : gen_wr_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // pop one entry at most
  assign rd_nonempty = !flush_seen && (wr_gray_seen != rd_gray_q);
  assign rd_bin_next = rd_bin_q + 5'd1;

  // Clear the pointer while the request is seen, and acknowledge once the
  // synchronized write pointer has come to zero as well.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      ack_q <= 1'b0;
    end else if (flush_seen) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      ack_q <= (wr_gray_seen == 5'd0);
    end else begin
      ack_q <= 1'b0;
      if (rd_pop && rd_nonempty) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= to_gray(rd_bin_next);
      end
    end
  end

  assign {rd_mark, rd_data} = mem_q[rd_bin_q[3:0]];

endmodule
