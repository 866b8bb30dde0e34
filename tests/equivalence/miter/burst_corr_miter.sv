// Burst correlator gating miter

module burst_corr_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,
  input  logic [11:0]        broad_min,
  input  logic [10:0]        burst_start,
  input  logic [5:0][15:0]   nco_inc,
  input  logic               stream_valid,
  input  logic [23:0]        stream_count,
  input  logic signed [10:0] stream_value,
  input  logic               stream_skip,
  input  logic               stream_lost,
  input  logic               stream_leading,
  input  logic               stream_accepted,
  input  logic [11:0]        stream_width,
  input  logic [23:0]        stream_lead_count,
  input  logic               stream_restart,
  input  logic               stream_mon,
  input  logic               stream_end
);

  logic       first;
  logic       outputs_equal;
  logic       registers_equal;
  logic [5:0] candidate_equal;

  formal_initstate u_first (
    .active (first)
  );

  burst_corr_ref reference (
    .*,
    .best_candidate (),
    .best_score     ()
  );

  burst_corr gated (
    .*,
    .scan_en        (1'b0),
    .best_candidate (),
    .best_score     ()
  );

  // compare the outputs
  assign outputs_equal = reference.best_candidate == gated.best_candidate
                      && reference.best_score == gated.best_score;

  // compare every register with its twin, the candidate arrays by candidate
  for (genvar k = 0; k < 6; k++) begin : g_candidate
    assign candidate_equal[k] = reference.phase[k] == gated.phase[k]
                             && reference.table_index[k] == gated.table_index[k]
                             && reference.accumulator_i[k] == gated.accumulator_i[k]
                             && reference.accumulator_q[k] == gated.accumulator_q[k]
                             && reference.score[k] == gated.score[k];
  end

  assign registers_equal = candidate_equal == '1
                        && reference.dwell_mon == gated.dwell_mon
                        && reference.gate_armed == gated.gate_armed
                        && reference.gate_start == gated.gate_start
                        && reference.job_sample == gated.job_sample
                        && reference.job_arm == gated.job_arm
                        && reference.job_skip == gated.job_skip
                        && reference.job_value == gated.job_value
                        && reference.job_close == gated.job_close
                        && reference.job_end == gated.job_end
                        && reference.job_clear == gated.job_clear
                        && reference.close_delay == gated.close_delay
                        && reference.end_delay == gated.end_delay
                        && reference.clear_delay == gated.clear_delay
                        && reference.pair_step == gated.pair_step
                        && reference.table_valid == gated.table_valid
                        && reference.table_pair == gated.table_pair
                        && reference.product_valid_1 == gated.product_valid_1
                        && reference.product_pair_1 == gated.product_pair_1
                        && reference.product_valid_2 == gated.product_valid_2
                        && reference.product_pair_2 == gated.product_pair_2
                        && reference.score_run == gated.score_run
                        && reference.score_read == gated.score_read
                        && reference.magnitude_valid == gated.magnitude_valid
                        && reference.magnitude_candidate == gated.magnitude_candidate
                        && reference.sum_valid == gated.sum_valid
                        && reference.sum_candidate == gated.sum_candidate
                        && reference.compare_valid == gated.compare_valid
                        && reference.compare_candidate == gated.compare_candidate
                        && reference.held_value == gated.held_value
                        && reference.table_cos_a == gated.table_cos_a
                        && reference.table_sin_a == gated.table_sin_a
                        && reference.table_cos_b == gated.table_cos_b
                        && reference.table_sin_b == gated.table_sin_b
                        && reference.table_value == gated.table_value
                        && reference.u_mult_i_a.low_partial == gated.u_mult_i_a.low_partial
                        && reference.u_mult_i_a.high_partial == gated.u_mult_i_a.high_partial
                        && reference.u_mult_i_a.product == gated.u_mult_i_a.product
                        && reference.u_mult_q_a.low_partial == gated.u_mult_q_a.low_partial
                        && reference.u_mult_q_a.high_partial == gated.u_mult_q_a.high_partial
                        && reference.u_mult_q_a.product == gated.u_mult_q_a.product
                        && reference.u_mult_i_b.low_partial == gated.u_mult_i_b.low_partial
                        && reference.u_mult_i_b.high_partial == gated.u_mult_i_b.high_partial
                        && reference.u_mult_i_b.product == gated.u_mult_i_b.product
                        && reference.u_mult_q_b.low_partial == gated.u_mult_q_b.low_partial
                        && reference.u_mult_q_b.high_partial == gated.u_mult_q_b.high_partial
                        && reference.u_mult_q_b.product == gated.u_mult_q_b.product
                        && reference.magnitude_i == gated.magnitude_i
                        && reference.magnitude_q == gated.magnitude_q
                        && reference.magnitude == gated.magnitude
                        && reference.new_score == gated.new_score
                        && reference.run_best_score == gated.run_best_score
                        && reference.run_best_candidate == gated.run_best_candidate
                        && reference.end_pending == gated.end_pending
                        && reference.clear_pending == gated.clear_pending
                        && reference.best_candidate == gated.best_candidate
                        && reference.best_score == gated.best_score;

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
