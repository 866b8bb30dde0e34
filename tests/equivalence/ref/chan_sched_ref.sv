// Channel scheduler, without clock gates
// Reference for the gating proof: rtl/chan_sched.sv of release 1.0.1 (commit 30212f6),
// before release 1.1 gated its registers, with the module renamed and the lanes' stop
// counters of commit 4e6eb27 added.

module chan_sched_ref #(
  parameter int CH_PAR = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mode_mon,

  // configuration
  input  logic                    enable,
  input  logic [2:0]              mon_channel_setting,
  input  logic [7:0]              dwell_lines,
  output logic                    config_load,

  // sample FIFO read sides
  output logic [7:0]              fifo_pop,
  input  logic [7:0]              fifo_nonempty,
  input  logic [7:0][9:0]         fifo_data,
  input  logic [7:0][1:0]         fifo_mark,

  // lane control
  output logic [CH_PAR-1:0]       lane_restart,
  output logic [CH_PAR-1:0]       lane_active,
  output logic                    lane_mon,
  output logic [CH_PAR-1:0]       lane_dwell_end,
  output logic [CH_PAR-1:0]       lane_abort,
  output logic [CH_PAR-1:0]       lane_sample_valid,
  output logic [CH_PAR-1:0][9:0]  lane_sample,
  output logic [CH_PAR-1:0][1:0]  lane_mark,
  output logic [CH_PAR-1:0]       lane_level_en,
  output logic [CH_PAR-1:0][2:0]  lane_channel,
  output logic [CH_PAR-1:0]       lane_route,

  // dwell results
  input  logic [CH_PAR-1:0]       lane_result_valid,
  output logic [CH_PAR-1:0]       result_take,
  input  logic                    arbiter_busy,

  // histogram scans
  input  logic [7:0]              hist_busy,
  output logic [3:0][1:0]         line_scan_request,
  output logic                    line_scan_report,
  output logic [1:0][3:0]         level_scan_request,

  // status
  output logic                    monitor,
  output logic                    dwell_running,
  output logic [2:0]              group,
  output logic [7:0][31:0]        slips,
  output logic [31:0]             lane_samples,
  output logic [31:0]             dwell_cycles
);

  import afd_pkg::*;

  // Wait this long after a dwell ends or aborts before scanning, so that
  // every lane event of the dwell has reached its controller.
  localparam int DRAIN_CYCLES = 32;

  // slots that a lane waits for its next sample (4.85 ms at 27 MSPS)
  localparam int GAP_SLOTS = 131072;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    START,
    PREP,
    SIZE,
    LOAD,
    RUN,
    FINISH,
    ABORT,
    DRAIN,
    SCAN,
    RESULT
  } state_e;

  state_e state;

  logic                   mon_q;
  logic [2:0]             mon_channel;
  logic                   dwell_mon;
  logic [2:0]             base;
  logic                   aborting;
  logic [4:0]             drain_count;
  logic [1:0]             phase;
  logic                   level_toggle;
  logic [CH_PAR-1:0]      lane_used;
  logic [CH_PAR-1:0]      lane_done;
  logic [CH_PAR-1:0]      waiting;
  logic [CH_PAR-1:0][18:0] remaining;
  logic [CH_PAR-1:0][18:0] remaining_less_one;
  logic [CH_PAR-1:0][18:0] remaining_less_two;
  logic [CH_PAR-1:0]      finishing;
  logic [7:0]             lines_q;
  logic [12:0]            target_lines;
  logic [18:0]            target;
  logic [18:0]            slot_limit;
  logic                   slot;
  logic [CH_PAR-1:0]      starved;
  logic [2:0]             next_base;
  logic                   hist_idle;
  logic                   all_done;
  logic                   running;
  logic                   binding;

  logic [CH_PAR-1:0]      lane_take;
  logic [CH_PAR-1:0]      lane_bound;
  logic [CH_PAR-1:0]      lane_pop;
  logic [CH_PAR-1:0][9:0] lane_head;
  logic [CH_PAR-1:0][1:0] lane_head_mark;
  logic [7:0]             channel_take;
  logic [7:0]             channel_bound;

  logic [7:0]             pop_q;
  logic [7:0][1:0]        mark_q;
  logic [7:0][15:0]       skipped;
  logic [7:0][15:0]       lost;
  logic                   sample_counted;
  logic                   cycle_counted;

  assign hist_idle = (hist_busy == '0);
  assign all_done = &(lane_done | starved);
  assign running = (state == START) || (state == PREP) || (state == SIZE) || (state == LOAD) || (state == RUN);

  // Stop draining the group's FIFOs from the dwell start, so that a sample
  // waits at the first slot and the lanes keep pace with the arrivals.
  assign binding = (state == START) || (state == PREP) || (state == SIZE) || (state == LOAD);
  assign next_base = base + 3'(CH_PAR);

  // sequence the dwells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      mon_q <= 1'b0;
      mon_channel <= '0;
      dwell_mon <= 1'b0;
      base <= '0;
      group <= '0;
      aborting <= 1'b0;
      drain_count <= '0;
      lane_used <= '0;
      lane_channel <= '0;
      lane_active <= '0;
      lane_route <= '0;
      waiting <= '0;
    end else begin
      case (state)
        CLEAR: begin
          if (mode_mon != mon_q) begin
            mon_q <= mode_mon;
            if (mode_mon) begin
              mon_channel <= mon_channel_setting;
            end
          end
          if (hist_idle) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (mode_mon != mon_q) begin
            mon_q <= mode_mon;
            if (mode_mon) begin
              mon_channel <= mon_channel_setting;
            end
          end else if (enable && hist_idle) begin
            state <= START;
            dwell_mon <= mon_q;
            lane_active <= mon_q ? CH_PAR'(1) : '1;
            lane_used <= mon_q ? CH_PAR'(1) : '1;
            lane_route <= mon_q ? CH_PAR'(1) : '1;
            for (int k = 0; k < CH_PAR; k++) begin
              lane_channel[k] <= base + 3'(k);
            end
            if (mon_q) begin
              lane_channel[0] <= mon_channel;
            end
          end
        end

        START: begin
          state <= PREP;
        end

        PREP: begin
          state <= SIZE;
        end

        SIZE: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= RUN;
        end

        RUN: begin
          if (mode_mon != mon_q) begin
            state <= ABORT;
          end else if (all_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= DRAIN;
          aborting <= 1'b0;
          drain_count <= '0;
        end

        ABORT: begin
          state <= DRAIN;
          aborting <= 1'b1;
          drain_count <= '0;
          lane_active <= '0;
        end

        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          lane_route <= '0;
          if (aborting) begin
            state <= IDLE;
          end else begin
            state <= RESULT;
            waiting <= lane_used;
          end
        end

        RESULT: begin
          waiting <= waiting & ~lane_result_valid;
          if (waiting == '0 && !arbiter_busy) begin
            state <= IDLE;
            lane_active <= '0;
            if (!dwell_mon) begin
              base <= next_base;
              group <= (next_base == 3'd0) ? 3'd0 : group + 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pulse the lane controls
  assign lane_restart = (state == START) ? lane_used : '0;
  assign lane_dwell_end = (state == FINISH) ? lane_used : '0;
  assign lane_abort = (state == ABORT) ? lane_used : '0;
  assign lane_mon = dwell_mon;
  assign config_load = (state == START);
  assign result_take = (state == RESULT) ? (waiting & lane_result_valid) : '0;

  // request the scans of every channel of the dwell
  always_comb begin
    line_scan_request = '0;
    level_scan_request = '0;
    line_scan_report = !aborting;
    if (state == SCAN) begin
      for (int k = 0; k < CH_PAR; k++) begin
        if (lane_used[k]) begin
          line_scan_request[lane_channel[k][1:0]][lane_channel[k][2]] = 1'b1;
          level_scan_request[lane_channel[k][0]][lane_channel[k][2:1]] = 1'b1;
        end
      end
    end
  end

  // count the cadence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 2'd2) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // choose the lanes that take a sample in this cycle
  always_comb begin
    channel_take = '0;
    channel_bound = '0;
    for (int k = 0; k < CH_PAR; k++) begin
      lane_bound[k] = lane_used[k] && (binding || (state == RUN && !lane_done[k] && !starved[k]));
      lane_take[k] = (state == RUN) && lane_bound[k] && !finishing[k] && (dwell_mon || phase == 2'(k));
      lane_head[k] = fifo_data[lane_channel[k]];
      lane_head_mark[k] = fifo_mark[lane_channel[k]];
      lane_pop[k] = lane_take[k] && fifo_nonempty[lane_channel[k]];
      channel_take[lane_channel[k]] = channel_take[lane_channel[k]] || lane_take[k];
      channel_bound[lane_channel[k]] = channel_bound[lane_channel[k]] || lane_bound[k];
    end
  end

  // pop bound FIFOs at their slots and drain the rest
  assign fifo_pop = fifo_nonempty & (channel_take | ~channel_bound);

  // register the samples for the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample_valid <= '0;
      lane_sample <= '0;
      lane_mark <= '0;
      lane_level_en <= '0;
    end else begin
      for (int k = 0; k < CH_PAR; k++) begin
        lane_sample_valid[k] <= lane_pop[k];
        lane_sample[k] <= lane_head[k];
        lane_mark[k] <= lane_head_mark[k];
        lane_level_en[k] <= dwell_mon ? level_toggle : 1'b1;
      end
    end
  end

  // count every second monitor sample into the level histogram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_toggle <= 1'b1;
    end else if (state == START) begin
      level_toggle <= 1'b1;
    end else if (lane_pop[0]) begin
      level_toggle <= !level_toggle;
    end
  end

  // form the dwell length from the copy loaded at the start (1728 = 27 * 64)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_q <= '0;
      target_lines <= '0;
    end else begin
      lines_q <= dwell_lines;
      target_lines <= 13'(lines_q) * 13'd27;
    end
  end

  assign target = {target_lines, 6'd0};

  // Stop a lane that waits too long for a sample, so that an input that
  // delivers none cannot hold the rotation. A lane without any sample of its
  // dwell stops after 1836 slots a line (1728 + 1728 / 16), and one whose
  // samples stop after GAP_SLOTS. A slot is a cadence round in acquisition
  // and a cycle in monitor.
  assign slot_limit = target + {4'd0, target[18:4]};
  assign slot = (state == RUN) && (dwell_mon || phase == 2'd2);

  for (genvar k = 0; k < CH_PAR; k++) begin : g_wait
    logic [18:0] left;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left <= '0;
        starved[k] <= 1'b0;
      end else if (state == LOAD) begin
        left <= slot_limit;
        starved[k] <= 1'b0;
      end else if (lane_sample_valid[k]) begin
        left <= 19'(GAP_SLOTS);
      end else if (slot && !starved[k] && !lane_done[k]) begin
        left <= left - 19'd1;
        starved[k] <= (left == 19'd1);
      end
    end
  end

  // Count each sample from its register, one cycle after the pop, and stop
  // popping as soon as that sample completes the dwell.
  always_comb begin
    for (int k = 0; k < CH_PAR; k++) begin
      remaining_less_one[k] = remaining[k] - 19'd1;
      remaining_less_two[k] = remaining[k] - 19'd2;
      finishing[k] = lane_sample_valid[k] && (remaining[k] <= ((lane_mark[k] == 2'd1) ? 19'd2 : 19'd1));
    end
  end

  // count the samples of each lane down to the dwell end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= '1;
      remaining <= '0;
    end else if (state == LOAD) begin
      lane_done <= ~lane_used;
      for (int k = 0; k < CH_PAR; k++) begin
        remaining[k] <= target;
      end
    end else begin
      for (int k = 0; k < CH_PAR; k++) begin
        if (lane_sample_valid[k]) begin
          remaining[k] <= (lane_mark[k] == 2'd1) ? remaining_less_two[k] : remaining_less_one[k];
        end
        if (finishing[k]) begin
          lane_done[k] <= 1'b1;
        end
      end
    end
  end

  // count marked entries per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= '0;
      mark_q <= '0;
      skipped <= '0;
      lost <= '0;
    end else begin
      pop_q <= fifo_pop;
      mark_q <= fifo_mark;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pop_q[c] && mark_q[c] == 2'd1) begin
          skipped[c] <= skipped[c] + 1'b1;
        end
        if (pop_q[c] && mark_q[c] == 2'd2) begin
          lost[c] <= lost[c] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      slips[c] = {lost[c], skipped[c]};
    end
  end

  // count acquisition samples and sampling cycles, one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_counted <= 1'b0;
      cycle_counted <= 1'b0;
    end else begin
      sample_counted <= !dwell_mon && (lane_pop != '0);
      cycle_counted <= !dwell_mon && (state == RUN);
    end
  end

  wide_counter #(
    .WIDTH (32)
  ) u_lane_samples (
    .clk   (clk),
    .rst_n (rst_n),
    .count (sample_counted),
    .value (lane_samples)
  );

  wide_counter #(
    .WIDTH (32)
  ) u_dwell_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .count (cycle_counted),
    .value (dwell_cycles)
  );

  assign monitor = mon_q;
  assign dwell_running = running;

endmodule
