// Channel scheduler gating miter

module chan_sched_miter #(
  parameter int CH_PAR = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mode_mon,
  input  logic                    enable,
  input  logic [2:0]              mon_channel_setting,
  input  logic [7:0]              dwell_lines,
  input  logic [7:0]              fifo_nonempty,
  input  logic [7:0][9:0]         fifo_data,
  input  logic [7:0][1:0]         fifo_mark,
  input  logic [CH_PAR-1:0]       lane_result_valid,
  input  logic                    arbiter_busy,
  input  logic [7:0]              hist_busy
);

  logic              first;
  logic              outputs_equal;
  logic              registers_equal;
  logic [CH_PAR-1:0] count_equal;

  formal_initstate u_first (
    .active (first)
  );

  chan_sched_ref #(
    .CH_PAR (CH_PAR)
  ) reference (
    .*,
    .config_load        (),
    .fifo_pop           (),
    .lane_restart       (),
    .lane_active        (),
    .lane_mon           (),
    .lane_dwell_end     (),
    .lane_abort         (),
    .lane_sample_valid  (),
    .lane_sample        (),
    .lane_mark          (),
    .lane_level_en      (),
    .lane_channel       (),
    .lane_route         (),
    .result_take        (),
    .line_scan_request  (),
    .line_scan_report   (),
    .level_scan_request (),
    .monitor            (),
    .dwell_running      (),
    .group              (),
    .slips              (),
    .lane_samples       (),
    .dwell_cycles       ()
  );

  chan_sched #(
    .CH_PAR (CH_PAR)
  ) gated (
    .*,
    .scan_en            (1'b0),
    .config_load        (),
    .fifo_pop           (),
    .lane_restart       (),
    .lane_active        (),
    .lane_mon           (),
    .lane_dwell_end     (),
    .lane_abort         (),
    .lane_sample_valid  (),
    .lane_sample        (),
    .lane_mark          (),
    .lane_level_en      (),
    .lane_channel       (),
    .lane_route         (),
    .result_take        (),
    .line_scan_request  (),
    .line_scan_report   (),
    .level_scan_request (),
    .monitor            (),
    .dwell_running      (),
    .group              (),
    .slips              (),
    .lane_samples       (),
    .dwell_cycles       ()
  );

  // compare the outputs
  assign outputs_equal = reference.config_load == gated.config_load
                      && reference.fifo_pop == gated.fifo_pop
                      && reference.lane_restart == gated.lane_restart
                      && reference.lane_active == gated.lane_active
                      && reference.lane_mon == gated.lane_mon
                      && reference.lane_dwell_end == gated.lane_dwell_end
                      && reference.lane_abort == gated.lane_abort
                      && reference.lane_sample_valid == gated.lane_sample_valid
                      && reference.lane_sample == gated.lane_sample
                      && reference.lane_mark == gated.lane_mark
                      && reference.lane_level_en == gated.lane_level_en
                      && reference.lane_channel == gated.lane_channel
                      && reference.lane_route == gated.lane_route
                      && reference.result_take == gated.result_take
                      && reference.line_scan_request == gated.line_scan_request
                      && reference.line_scan_report == gated.line_scan_report
                      && reference.level_scan_request == gated.level_scan_request
                      && reference.monitor == gated.monitor
                      && reference.dwell_running == gated.dwell_running
                      && reference.group == gated.group
                      && reference.slips == gated.slips
                      && reference.lane_samples == gated.lane_samples
                      && reference.dwell_cycles == gated.dwell_cycles;

  // compare every register with its twin, the lane counts by lane
  for (genvar k = 0; k < CH_PAR; k++) begin : g_count
    assign count_equal[k] = reference.lane_done[k] == gated.g_count[k].done
                         && reference.remaining[k] == gated.g_count[k].left
                         && reference.g_wait[k].left == gated.g_wait[k].left
                         && reference.starved[k] == gated.starved[k];
  end

  assign registers_equal = count_equal == '1
                        && reference.state == gated.state
                        && reference.group == gated.group
                        && reference.mon_q == gated.mon_q
                        && reference.mon_channel == gated.mon_channel
                        && reference.dwell_mon == gated.dwell_mon
                        && reference.base == gated.base
                        && reference.aborting == gated.aborting
                        && reference.drain_count == gated.drain_count
                        && reference.phase == gated.phase
                        && reference.level_toggle == gated.level_toggle
                        && reference.lane_used == gated.lane_used
                        && reference.waiting == gated.waiting
                        && reference.lines_q == gated.lines_q
                        && reference.target_lines == gated.target_lines
                        && reference.lane_active == gated.lane_active
                        && reference.lane_channel == gated.lane_channel
                        && reference.lane_level_en == gated.lane_level_en
                        && reference.lane_mark == gated.lane_mark
                        && reference.lane_route == gated.lane_route
                        && reference.lane_sample == gated.lane_sample
                        && reference.lane_sample_valid == gated.lane_sample_valid
                        && reference.pop_q == gated.pop_q
                        && reference.mark_q == gated.mark_q
                        && reference.skipped == gated.skipped
                        && reference.lost == gated.lost
                        && reference.sample_counted == gated.sample_counted
                        && reference.cycle_counted == gated.cycle_counted
                        && reference.u_lane_samples.low == gated.u_lane_samples.low
                        && reference.u_lane_samples.high == gated.u_lane_samples.high
                        && reference.u_lane_samples.low_full == gated.u_lane_samples.low_full
                        && reference.u_dwell_cycles.low == gated.u_dwell_cycles.low
                        && reference.u_dwell_cycles.high == gated.u_dwell_cycles.high
                        && reference.u_dwell_cycles.low_full == gated.u_dwell_cycles.low_full;

  // start both sides in one state with the clock low
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (registers_equal);
    end
  end

  always_comb begin
    outputs_match: assert (outputs_equal);
    registers_match: assert (registers_equal);
  end

endmodule
