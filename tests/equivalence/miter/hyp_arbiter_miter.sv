// Hypothesis arbiter gating miter

module hyp_arbiter_miter #(
  parameter int CH_PAR = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CH_PAR-1:0]       result_take,
  input  logic [CH_PAR-1:0][7:0]  result_peak_bin,
  input  logic [CH_PAR-1:0][15:0] result_peak_count,
  input  logic [CH_PAR-1:0][2:0]  result_candidate,
  input  logic [CH_PAR-1:0][23:0] result_score,
  input  logic [CH_PAR-1:0][2:0]  result_run,
  input  logic [CH_PAR-1:0]       result_broad,
  input  logic [CH_PAR-1:0][2:0]  lane_channel,
  input  logic                    dwell_mon,
  input  logic [7:0]              dwell_lines,
  input  logic [3:0]              hyst,
  input  logic [15:0]             burst_min
);

  logic       first;
  logic       outputs_equal;
  logic       registers_equal;
  logic [7:0] channel_equal;

  formal_initstate u_first (
    .active (first)
  );

  hyp_arbiter_ref #(
    .CH_PAR (CH_PAR)
  ) reference (
    .*,
    .busy          (),
    .format        (),
    .locked        (),
    .line_lock_en  (),
    .burst_lock_en (),
    .status        ()
  );

  hyp_arbiter #(
    .CH_PAR (CH_PAR)
  ) gated (
    .*,
    .scan_en       (1'b0),
    .busy          (),
    .format        (),
    .locked        (),
    .line_lock_en  (),
    .burst_lock_en (),
    .status        ()
  );

  // compare the outputs
  assign outputs_equal = reference.busy == gated.busy
                      && reference.format == gated.format
                      && reference.locked == gated.locked
                      && reference.line_lock_en == gated.line_lock_en
                      && reference.burst_lock_en == gated.burst_lock_en
                      && reference.status == gated.status;

  // compare every register with its twin
  for (genvar n = 0; n < 8; n++) begin : g_channel
    assign channel_equal[n] = reference.g_channel[n].format_q == gated.g_channel[n].format_q
                           && reference.g_channel[n].candidate_q == gated.g_channel[n].candidate_q
                           && reference.g_channel[n].count_q == gated.g_channel[n].count_q
                           && reference.g_channel[n].locked_q == gated.g_channel[n].locked_q
                           && reference.g_channel[n].burst_q == gated.g_channel[n].burst_q
                           && reference.g_channel[n].peak_bin_q == gated.g_channel[n].peak_bin_q
                           && reference.g_channel[n].run_q == gated.g_channel[n].run_q
                           && reference.g_channel[n].best_q == gated.g_channel[n].best_q;
  end

  assign registers_equal = channel_equal == '1
                        && reference.held == gated.held
                        && reference.held_peak_bin == gated.held_peak_bin
                        && reference.held_peak_count == gated.held_peak_count
                        && reference.held_candidate == gated.held_candidate
                        && reference.held_score == gated.held_score
                        && reference.held_run == gated.held_run
                        && reference.held_broad == gated.held_broad
                        && reference.h_valid == gated.h_valid
                        && reference.h_channel == gated.h_channel
                        && reference.h_value == gated.h_value
                        && reference.h_mon == gated.h_mon
                        && reference.h_peak_bin == gated.h_peak_bin
                        && reference.h_run == gated.h_run
                        && reference.h_candidate == gated.h_candidate
                        && reference.h_old_candidate == gated.h_old_candidate
                        && reference.h_old_count == gated.h_old_count
                        && reference.h_old_format == gated.h_old_format
                        && reference.h_no_decision == gated.h_no_decision;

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
