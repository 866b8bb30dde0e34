// Burst correlator, without clock gates
// Reference for the gating proof: rtl/burst_corr.sv of release 1.0.1 (commit 30212f6). The unit has had its
// bank gate since it was written, so every register behind the gate loads here on the gate's enable instead,
// the multipliers' stages included (mult_2stage_ref).

module burst_corr_ref (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  // configuration
  input  logic [11:0]        broad_min,
  input  logic [10:0]        burst_start,
  input  logic [5:0][15:0]   nco_inc,

  // sample and pulse stream from the sync separator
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
  input  logic               stream_end,

  // best candidate of the dwell, held from its end
  output logic [2:0]         best_candidate,
  output logic [23:0]        best_score
);

  localparam int CANDIDATES = 6;

  // A token waits until the last product of the job before it has reached its accumulator
  localparam int TOKEN_DELAY = 7;

  // Burst gate

  logic        dwell_mon;
  logic        gate_armed;
  logic [23:0] gate_start;
  logic [23:0] gate_offset;
  logic        in_window;
  logic        window_last;
  logic        window_past;
  logic        gate_sample;
  logic        gate_close;
  logic        gate_drop;
  logic        gate_arm;

  assign gate_offset = stream_count - gate_start;
  assign in_window = (gate_offset[23:6] == 18'd0);
  assign window_last = in_window & (gate_offset[5:0] == 6'd63);
  assign window_past = ~gate_offset[23] & ~in_window;

  // Close the gate early on a new leading edge or a lost sample
  assign gate_drop = stream_valid & gate_armed & (stream_leading | stream_lost);
  assign gate_sample = stream_valid & gate_armed & ~gate_drop & in_window & ~dwell_mon;
  assign gate_close = stream_valid & gate_armed & ~gate_drop & (window_last | window_past) & ~dwell_mon;
  assign gate_arm = stream_valid & stream_accepted & (stream_width < broad_min) & ~dwell_mon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_mon <= 1'b0;
      gate_armed <= 1'b0;
    end else if (stream_restart) begin
      dwell_mon <= stream_mon;
      gate_armed <= 1'b0;
    end else if (abort) begin
      gate_armed <= 1'b0;
    end else if (gate_arm) begin
      gate_armed <= 1'b1;
    end else if (gate_drop | gate_close) begin
      gate_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_arm) begin
      gate_start <= stream_lead_count + {13'd0, burst_start};
    end
  end

  // Job stage

  logic               job_sample;
  logic               job_arm;
  logic               job_close;
  logic               job_end;
  logic               job_clear;
  logic               job_skip;
  logic signed [10:0] job_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_sample <= 1'b0;
      job_arm <= 1'b0;
      job_close <= 1'b0;
      job_end <= 1'b0;
      job_clear <= 1'b0;
    end else begin
      job_sample <= gate_sample & ~stream_restart & ~abort;
      job_arm <= gate_arm & ~stream_restart & ~abort;
      job_close <= gate_close & ~stream_restart & ~abort;
      job_end <= stream_end;
      job_clear <= stream_restart & ~stream_mon;
    end
  end

  // Pre-advance the phases over a skipped sample inside the gate
  always_ff @(posedge clk) begin
    if (gate_sample) begin
      job_value <= stream_value;
      job_skip <= stream_skip & (gate_offset[5:0] != 6'd0);
    end
  end

  // Control pipeline

  logic [2:0]             pair_step;
  logic                   table_valid;
  logic [1:0]             table_pair;
  logic                   product_valid_1;
  logic [1:0]             product_pair_1;
  logic                   product_valid_2;
  logic [1:0]             product_pair_2;
  logic [TOKEN_DELAY-1:0] close_delay;
  logic [TOKEN_DELAY-1:0] end_delay;
  logic [TOKEN_DELAY-1:0] clear_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_step <= 3'd0;
      table_valid <= 1'b0;
      table_pair <= 2'd0;
      product_valid_1 <= 1'b0;
      product_pair_1 <= 2'd0;
      product_valid_2 <= 1'b0;
      product_pair_2 <= 2'd0;
      close_delay <= '0;
      end_delay <= '0;
      clear_delay <= '0;
    end else begin
      pair_step <= {pair_step[1:0], job_sample};
      table_valid <= |pair_step;
      table_pair <= pair_step[2] ? 2'd2 : (pair_step[1] ? 2'd1 : 2'd0);
      product_valid_1 <= table_valid;
      product_pair_1 <= table_pair;
      product_valid_2 <= product_valid_1;
      product_pair_2 <= product_pair_1;
      close_delay <= {close_delay[TOKEN_DELAY-2:0], job_close};
      end_delay <= {end_delay[TOKEN_DELAY-2:0], job_end};
      clear_delay <= {clear_delay[TOKEN_DELAY-2:0], job_clear};
    end
  end

  logic close_token;
  logic end_token;
  logic clear_token;

  assign close_token = close_delay[TOKEN_DELAY-1];
  assign end_token = end_delay[TOKEN_DELAY-1];
  assign clear_token = clear_delay[TOKEN_DELAY-1];

  // Score sequence control

  logic       score_run;
  logic [2:0] score_read;
  logic       magnitude_valid;
  logic [2:0] magnitude_candidate;
  logic       sum_valid;
  logic [2:0] sum_candidate;
  logic       compare_valid;
  logic [2:0] compare_candidate;
  logic       end_pending;
  logic       clear_pending;
  logic       score_busy;
  logic       clear_now;

  assign score_busy = score_run | magnitude_valid | sum_valid | compare_valid;
  assign clear_now = clear_pending & ~score_busy & ~end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_run <= 1'b0;
      score_read <= 3'd0;
      magnitude_valid <= 1'b0;
      magnitude_candidate <= 3'd0;
      sum_valid <= 1'b0;
      sum_candidate <= 3'd0;
      compare_valid <= 1'b0;
      compare_candidate <= 3'd0;
    end else begin
      if (close_token) begin
        score_run <= 1'b1;
        score_read <= 3'd0;
      end else if (score_run) begin
        score_read <= score_read + 3'd1;
        if (score_read == 3'(CANDIDATES - 1)) begin
          score_run <= 1'b0;
        end
      end
      magnitude_valid <= score_run;
      magnitude_candidate <= score_read;
      sum_valid <= magnitude_valid;
      sum_candidate <= magnitude_candidate;
      compare_valid <= sum_valid;
      compare_candidate <= sum_candidate;
    end
  end

  // Load the datapath bank only while a job is in flight
  logic bank_enable;

  assign bank_enable = job_sample | job_arm | (|pair_step) | table_valid | product_valid_1 | product_valid_2
                     | score_busy | clear_pending;

  // Oscillators

  logic [15:0] phase [CANDIDATES];
  logic [7:0]  table_index [CANDIDATES];
  logic signed [10:0] held_value;

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (job_arm) begin
          phase[k] <= 16'd0;
        end else if (job_sample) begin
          if (job_skip) begin
            table_index[k] <= 8'((phase[k] + nco_inc[k]) >> 8);
            phase[k] <= phase[k] + {nco_inc[k][14:0], 1'b0};
          end else begin
            table_index[k] <= phase[k][15:8];
            phase[k] <= phase[k] + nco_inc[k];
          end
        end
      end
      if (job_sample) begin
        held_value <= job_value;
      end
    end
  end

  // Look up the pair of candidates for this step
  logic [7:0]         pair_index_a;
  logic [7:0]         pair_index_b;
  logic signed [7:0]  cos_a;
  logic signed [7:0]  sin_a;
  logic signed [7:0]  cos_b;
  logic signed [7:0]  sin_b;
  logic signed [7:0]  table_cos_a;
  logic signed [7:0]  table_sin_a;
  logic signed [7:0]  table_cos_b;
  logic signed [7:0]  table_sin_b;
  logic signed [10:0] table_value;

  always_comb begin
    if (pair_step[2]) begin
      pair_index_a = table_index[4];
      pair_index_b = table_index[5];
    end else if (pair_step[1]) begin
      pair_index_a = table_index[2];
      pair_index_b = table_index[3];
    end else begin
      pair_index_a = table_index[0];
      pair_index_b = table_index[1];
    end
  end

  sincos_table u_table_a (
    .phase    (pair_index_a),
    .cos_value(cos_a),
    .sin_value(sin_a)
  );

  sincos_table u_table_b (
    .phase    (pair_index_b),
    .cos_value(cos_b),
    .sin_value(sin_b)
  );

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      table_cos_a <= cos_a;
      table_sin_a <= sin_a;
      table_cos_b <= cos_b;
      table_sin_b <= sin_b;
      table_value <= held_value;
    end
  end

  // Multiply
  logic signed [18:0] product_i_a;
  logic signed [18:0] product_q_a;
  logic signed [18:0] product_i_b;
  logic signed [18:0] product_q_b;

  mult_2stage_ref u_mult_i_a (
    .clk         (clk),
    .enable      (bank_enable),
    .multiplicand(table_value),
    .multiplier  (table_cos_a),
    .product     (product_i_a)
  );

  mult_2stage_ref u_mult_q_a (
    .clk         (clk),
    .enable      (bank_enable),
    .multiplicand(table_value),
    .multiplier  (table_sin_a),
    .product     (product_q_a)
  );

  mult_2stage_ref u_mult_i_b (
    .clk         (clk),
    .enable      (bank_enable),
    .multiplicand(table_value),
    .multiplier  (table_cos_b),
    .product     (product_i_b)
  );

  mult_2stage_ref u_mult_q_b (
    .clk         (clk),
    .enable      (bank_enable),
    .multiplicand(table_value),
    .multiplier  (table_sin_b),
    .product     (product_q_b)
  );

  // Accumulate I and Q
  logic signed [23:0] accumulator_i [CANDIDATES];
  logic signed [23:0] accumulator_q [CANDIDATES];

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (job_arm) begin
          accumulator_i[k] <= 24'sd0;
          accumulator_q[k] <= 24'sd0;
        end else if (product_valid_2 && 32'(product_pair_2) == k / 2) begin
          if (k % 2 == 0) begin
            accumulator_i[k] <= accumulator_i[k] + 24'(product_i_a);
            accumulator_q[k] <= accumulator_q[k] + 24'(product_q_a);
          end else begin
            accumulator_i[k] <= accumulator_i[k] + 24'(product_i_b);
            accumulator_q[k] <= accumulator_q[k] + 24'(product_q_b);
          end
        end
      end
    end
  end

  // Scores

  logic [23:0] magnitude_i;
  logic [23:0] magnitude_q;
  logic [16:0] magnitude;
  logic [23:0] score [CANDIDATES];
  logic [23:0] new_score;
  logic [23:0] run_best_score;
  logic [2:0]  run_best_candidate;

  // Take the magnitudes of one candidate
  logic signed [23:0] read_i;
  logic signed [23:0] read_q;

  always_comb begin
    case (score_read)
      3'd0: read_i = accumulator_i[0];
      3'd1: read_i = accumulator_i[1];
      3'd2: read_i = accumulator_i[2];
      3'd3: read_i = accumulator_i[3];
      3'd4: read_i = accumulator_i[4];
      default: read_i = accumulator_i[5];
    endcase
  end

  always_comb begin
    case (score_read)
      3'd0: read_q = accumulator_q[0];
      3'd1: read_q = accumulator_q[1];
      3'd2: read_q = accumulator_q[2];
      3'd3: read_q = accumulator_q[3];
      3'd4: read_q = accumulator_q[4];
      default: read_q = accumulator_q[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      magnitude_i <= read_i[23] ? 24'(-read_i) : 24'(read_i);
      magnitude_q <= read_q[23] ? 24'(-read_q) : 24'(read_q);
    end
  end

  // Add the magnitudes
  logic [24:0] magnitude_sum;

  assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      magnitude <= 17'(magnitude_sum >> 8);
    end
  end

  // Add to the score, saturating
  logic [24:0] score_sum;
  logic [23:0] score_next;

  logic [23:0] score_read_value;

  always_comb begin
    case (sum_candidate)
      3'd0: score_read_value = score[0];
      3'd1: score_read_value = score[1];
      3'd2: score_read_value = score[2];
      3'd3: score_read_value = score[3];
      3'd4: score_read_value = score[4];
      default: score_read_value = score[5];
    endcase
  end

  assign score_sum = {1'b0, score_read_value} + {8'd0, magnitude};
  assign score_next = score_sum[24] ? 24'hFF_FFFF : score_sum[23:0];

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      if (clear_now) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          score[k] <= 24'd0;
        end
      end else if (sum_valid) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          if (32'(sum_candidate) == k) begin
            score[k] <= score_next;
          end
        end
        new_score <= score_next;
      end
    end
  end

  // Keep the best score, the lowest candidate on a tie
  always_ff @(posedge clk) begin
    if (bank_enable) begin
      if (clear_now) begin
        run_best_score <= 24'd0;
        run_best_candidate <= 3'd0;
      end else if (compare_valid) begin
        if (compare_candidate == 3'd0 || new_score > run_best_score) begin
          run_best_score <= new_score;
          run_best_candidate <= compare_candidate;
        end
      end
    end
  end

  // Hold the dwell result once the last score has settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      clear_pending <= 1'b0;
      best_candidate <= 3'd0;
      best_score <= 24'd0;
    end else begin
      if (end_token) begin
        end_pending <= 1'b1;
      end else if (end_pending & ~score_busy) begin
        end_pending <= 1'b0;
        best_candidate <= run_best_candidate;
        best_score <= run_best_score;
      end

      if (clear_token) begin
        clear_pending <= 1'b1;
      end else if (clear_now) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Check that jobs come at least three cycles apart and that no gate opens over one in flight
  always_ff @(posedge clk) begin
    if (rst_n && job_sample) begin
      job_spacing: assert (!pair_step[0] && !pair_step[1]);
    end
    if (rst_n && job_arm) begin
      arm_when_idle: assert (!(|pair_step) && !table_valid && !product_valid_1 && !product_valid_2 && !score_busy && !clear_pending);
    end
  end

endmodule
